# openroad -exit scripts/check_layout.tcl, with CHECK_LEFS, CHECK_START_DEF (the
# floorplan), CHECK_DEF (the placed or routed design), CHECK_SPARES_DEF (the
# placed design, whose spares CHECK_DEF must hold), CHECK_CONFIG
# (flow/config.mk), CHECK_SOURCES (the sign-off configuration that holds the
# feed points) and CHECK_BUMP_SITES (the pin stage's bump_sites.toml).

set failures 0
set results {}

proc judge {name passed detail} {
    global failures results
    if {!$passed} { incr failures }
    lappend results [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc spare {name} { return [string match "$::spare_prefix*" $name] }

proc note {text} {
    global results
    lappend results "     $text"
}

proc inside {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc within {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
}

# Buffers and inverters that repair puts on scan nets are passed through.
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc drives_memory_clock {inst} {
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "clk"} { return 1 }
    }
    return 0
}

# Scan inputs and output ports reached from a net through repeaters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[dict exists $::fix_used [$inst getName]]} {
                continue
            } elseif {[spare [$inst getName]]} {
                lappend found [list spare $inst [[$iterm getMTerm] getName]]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[repeater $inst]} {
                lappend nets [[output_of $inst] getNet]
            } elseif {[regexp {^scan_out_gate_\d+$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                # the stitcher's AND with scan_mode ahead of each scan_out
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

# A spare met on a chain's nets is a fault of that chain and is not followed.
proc chain_loads {net chain} {
    global chain_faults
    set loads {}
    foreach load [scan_loads $net] {
        lassign $load kind inst pin
        if {$kind eq "spare"} {
            lappend chain_faults "chain $chain reaches spare [$inst getName]/$pin"
        } else {
            lappend loads $load
        }
    }
    return $loads
}

# Spare components of a DEF by name: master, placement status and place.
proc def_spares {path} {
    set found [dict create]
    set channel [open $path]
    set listing 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set listing 1; continue }
        if {!$listing} { continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {![regexp {^\s*-\s+(\S+)\s} $line -> name] || ![spare $name]} { continue }
        if {![regexp {^\s*-\s+\S+\s+(\S+)\s.*\+\s*(FIXED|PLACED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?} $line -> master status x y orient]} {
            close $channel
            error "unread component line \"[string trim $line]\" in $path"
        }
        dict set found $name [list $master $status $x $y $orient]
    }
    close $channel
    if {!$listing} { error "no COMPONENTS section in $path" }
    return $found
}

proc spare_place {entry} {
    lassign $entry master status x y orient
    if {$x eq ""} { return "$master $status" }
    return [format "%s %s at %.3f %.3f %s" $master $status [um $x] [um $y] $orient]
}

# The largest distance from a register to the nearest of the points, with
# that register's name and place.
proc farthest {registers points} {
    set worst [list -1 "" 0 0]
    foreach register $registers {
        lassign $register name x y
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $name $x $y] }
    }
    return $worst
}

# Feed points by net, each as layer, x and y in um, from the lines
# sources.NET = [[LAYER, X, Y], ...] of a sign-off configuration or of the pin
# stage's list.
proc read_sites {path} {
    set sites [dict create]
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> name points]} { continue }
        foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]} $points] {
            dict lappend sites $name [list $layer [format %.3f $x] [format %.3f $y]]
        }
    }
    close $channel
    if {![dict size $sites]} { error "no feed points in $path" }
    return $sites
}

# The layer and box of a PHY pin.
proc phy_pin {phy pin} {
    set iterm [$phy findITerm $pin]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [list [[$shape getTechLayer] getName] [$iterm getBBox]]
}

# The points of one routed statement of the DEF. Anything else in it, such as
# a via or a patch, is an error.
proc route_points {body} {
    set points {}
    set x ""
    set y ""
    while {[regexp {^\s*\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)(.*)$} $body -> along_x along_y body]} {
        if {$along_x ne "*"} { set x $along_x }
        if {$along_y ne "*"} { set y $along_y }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} { error "unread point ( $along_x $along_y )" }
        lappend points [list $x $y]
    }
    set rest [string trim [string trimright [string trim $body] ";"]]
    if {$rest ne ""} { error "unread \"$rest\"" }
    return $points
}

if {[catch {
    foreach name {CHECK_LEFS CHECK_START_DEF CHECK_DEF CHECK_SPARES_DEF CHECK_CONFIG CHECK_SOURCES CHECK_BUMP_SITES} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    source [file join [file dirname [file normalize [info script]]] .. flow area.tcl]

    set settings [dict create]
    set channel [open $::env(CHECK_CONFIG)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*=\s*([^$]*?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $channel
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FP_UTILIZATION FP_ASPECT FP_STRIP_MIN FP_KEEPOUT SPARE_PREFIX SPARE_REACH} {
        if {![dict exists $settings $name] || [dict get $settings $name] eq ""} { error "the flow settings lack $name" }
    }
    set spare_prefix [dict get $settings SPARE_PREFIX]

    # Spares that a metal-only fix uses, as its report (CHECK_FIX_REPORT,
    # optional) names them. They carry functional logic and may share nets
    # with scan hops, which do not follow them.
    set fix_used {}
    if {[info exists ::env(CHECK_FIX_REPORT)] && $::env(CHECK_FIX_REPORT) ne ""} {
        set file [open $::env(CHECK_FIX_REPORT)]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^used \S+ \S+ (\S+) } $line -> name]} { dict set fix_used $name 0 }
        }
        close $file
    }

    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    set db [ord::get_db]

    # Cells at the start, from the floorplan's component list. Spares are
    # counted from the checked design, whichever stage inserted them.
    set start_area 0.0
    set start_cells 0
    set channel [open $::env(CHECK_START_DEF)]
    set listing 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "COMPONENTS *" $line]} { set listing 1; continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {$listing && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name] && ![spare $name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "the floorplan names $master_name, which no LEF defines" }
            if {[$master getType] ne "CORE"} { continue }
            set twin [scan_twin $master_name]
            if {$twin ne ""} { set master [$db findMaster $twin] }
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr start_cells
        }
    }
    close $channel
    if {!$start_cells} { error "the floorplan has no standard cells" }

    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]

    set spares {}
    foreach inst [$block getInsts] {
        if {[spare [$inst getName]]} { lappend spares $inst }
    }
    set checked_spares [def_spares $::env(CHECK_DEF)]
    set placed_spares [def_spares $::env(CHECK_SPARES_DEF)]
    set configured_sites [read_sites $::env(CHECK_SOURCES)]
    set listed_sites [read_sites $::env(CHECK_BUMP_SITES)]
} message]} {
    puts "FAIL cannot read the inputs: $message"
    exit 2
}

if {[catch {
    # MACROS
    set phy [$block findInst u_phy]
    set field {}
    set band {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} { continue }
        switch [[$inst getMaster] getName] {
            fakeram7_256x256 { lappend field $inst }
            fakeram_256x64 { lappend band $inst }
        }
    }
    judge "macro count" [expr {$phy ne "NULL" && [llength $field] == 16 && [llength $band] == 6}] \
        "PHY [expr {$phy ne "NULL"}], [llength $field] response and [llength $band] count or result macros"

    # OUTLINE AND UTILIZATION
    set blocked [blocked_area $block]
    set free [expr {$width * $height - $blocked}]
    set spare_area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set bare_utilization [expr {$start_area / $free}]
    set utilization [expr {($start_area + $spare_area) / $free}]
    set target [dict get $settings FP_UTILIZATION]
    set field_bottom $height
    foreach inst $field { set field_bottom [expr {min($field_bottom, [um [[$inst getBBox] yMin]])}] }
    set keepout [dict get $settings FP_KEEPOUT]
    set phy_box [$phy getBBox]
    set keepout_region [list [$phy_box xMin] [$phy_box yMin] \
        [expr {[$phy_box xMax] + [ord::microns_to_dbu $keepout]}] [expr {[$phy_box yMax] + [ord::microns_to_dbu $keepout]}]]
    set strip [expr {($width - 8 * 33.25) / 4}]
    set by_field [expr {$strip < [dict get $settings FP_STRIP_MIN] + 0.5}]
    set by_band [expr {$field_bottom - [um [lindex $keepout_region 3]] < 1.0}]
    # The outline is drawn from the synthesized cells, and the floorplan's
    # first sizing moves their area by some tenths of a percent, hence the
    # half point either way. The spares count in the start figure, and a tenth
    # of a point stays free below the bound for such a move.
    set bound [expr {abs($utilization - $target) <= 0.005 ? "the 52% rule" : $by_field ? "the field's width" : $by_band ? "the band's height" : "nothing"}]
    judge "utilization" [expr {$utilization <= $target + 0.005 && $bound ne "nothing"}] \
        [format "%.2f%% at the start with spares, %.2f%% without: %.1f um2 of cells and %.1f um2 of spares over %.1f um2 free (die %.1f less %.1f blocked), bound by %s" \
            [expr {100 * $utilization}] [expr {100 * $bare_utilization}] $start_area $spare_area $free [expr {$width * $height}] $blocked $bound]
    set headroom [expr {$target + 0.005 - $utilization}]
    judge "utilization margin" [expr {$headroom >= 0.001}] \
        [format "%.2f%% of the free area (%.1f um2) below the bound of %.1f%% with spares, at least 0.10%% (%.1f um2)" \
            [expr {100 * $headroom}] [expr {$headroom * $free}] [expr {100 * ($target + 0.005)}] [expr {0.001 * $free}]]
    judge "aspect" [expr {abs($width / $height - [dict get $settings FP_ASPECT]) < 0.002}] \
        [format "%.3f x %.3f um, %.4f to 1" $width $height [expr {$width / $height}]]

    # KEEP-OUT
    set intruders {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} { continue }
        if {[inside [$inst getBBox] $keepout_region]} { lappend intruders [$inst getName] }
    }
    judge "keep-out cells" [expr {![llength $intruders]}] \
        "[llength $intruders] cells within [format %g $keepout] um of the PHY's inner sides [lrange $intruders 0 2]"
    # Every supply shape in the PHY and its keep-out counts, on every layer,
    # but an M8 strap that carries a via onto one of the PHY's own M7 supply
    # pins of its net, and those vias. They join the PHY to VDD and VSS.
    lassign [$phy getLocation] phy_x phy_y
    set phy_pins [dict create]
    foreach iterm [$phy getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M7"} { continue }
                dict lappend phy_pins [[$iterm getNet] getName] [list [expr {$phy_x + [$box xMin]}] [expr {$phy_y + [$box yMin]}] \
                                                                     [expr {$phy_x + [$box xMax]}] [expr {$phy_y + [$box yMax]}]]
            }
        }
    }
    set grid_layers [dict create]
    set grid_examples {}
    set feeding [dict create]
    set feeding_vias 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        set name [$net getName]
        set pins [expr {[dict exists $phy_pins $name] ? [dict get $phy_pins $name] : {}}]
        set straps {}
        set vias {}
        set others {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![inside $shape $keepout_region]} { continue }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
                        lappend vias $shape
                    } else {
                        lappend others [list [regsub {^M} $bottom V] $shape]
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M8"} {
                    lappend straps $shape
                } else {
                    lappend others [list [[$shape getTechLayer] getName] $shape]
                }
            }
        }
        set fed {}
        foreach via $vias {
            set strap ""
            foreach pin $pins {
                if {![within $via $pin]} { continue }
                foreach candidate $straps {
                    if {[within $via [list [$candidate xMin] [$candidate yMin] [$candidate xMax] [$candidate yMax]]]} { set strap $candidate }
                }
            }
            if {$strap eq ""} {
                lappend others [list V7 $via]
            } else {
                incr feeding_vias
                if {$strap ni $fed} { lappend fed $strap }
            }
        }
        foreach strap $straps {
            if {$strap in $fed} {
                dict incr feeding $name
            } else {
                lappend others [list M8 $strap]
            }
        }
        foreach other $others {
            lassign $other layer shape
            dict incr grid_layers "$name $layer"
            lappend grid_examples [format "%s %s at %.3f %.3f to %.3f %.3f" $name $layer \
                [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
    }
    set unfed {}
    foreach name {VDD VSS} {
        if {![dict exists $feeding $name]} { lappend unfed $name }
    }
    set grid_shapes [llength $grid_examples]
    set strap_count [tcl::mathop::+ 0 {*}[dict values $feeding]]
    set by_net [join [lmap {name count} $feeding {string cat "$name $count"}] {, }]
    if {$grid_shapes} {
        set layer_counts [join [lmap key [lsort -dictionary [dict keys $grid_layers]] {string cat "$key [dict get $grid_layers $key]"}] {, }]
        set grid_text "$grid_shapes supply shapes in the PHY and its keep-out besides the M8 straps that feed its own pins: $layer_counts; such as [join [lrange $grid_examples 0 2] {; }]"
    } elseif {[llength $unfed]} {
        set grid_text "no M8 strap feeds the PHY's own [join $unfed { and }] pins"
    } else {
        set grid_text "no supply shape in the PHY and its keep-out on M1 to M9 but the $strap_count M8 straps that feed the PHY's own M7 pins ($by_net) and their $feeding_vias vias onto them"
    }
    judge "keep-out grid" [expr {!$grid_shapes && ![llength $unfed]}] $grid_text

    # BUMP SITES
    # The sign-off configuration feeds VDD and VSS where the pin stage lists
    # its bump sites, each on an M9 strap of its own rail and clear of the PHY
    # and its keep-out.
    set sources_name [file tail $::env(CHECK_SOURCES)]
    set site_faults {}
    set site_counts {}
    foreach name [lsort -unique [concat [dict keys $configured_sites] [dict keys $listed_sites]]] {
        set configured [expr {[dict exists $configured_sites $name] ? [dict get $configured_sites $name] : {}}]
        set listed [expr {[dict exists $listed_sites $name] ? [dict get $listed_sites $name] : {}}]
        foreach site $configured {
            if {$site ni $listed} { lappend site_faults "$name [join $site] not in the pin stage's list" }
        }
        foreach site $listed {
            if {$site ni $configured} { lappend site_faults "$name [join $site] missing from $sources_name" }
        }
        set net [$block findNet $name]
        set columns {}
        foreach site $configured {
            lassign $site layer x y
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            set on_strap 0
            if {$net ne "NULL"} {
                foreach wire [$net getSWires] {
                    foreach shape [$wire getWires] {
                        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} { continue }
                        if {[$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} { set on_strap 1 }
                    }
                }
            }
            if {!$on_strap} { lappend site_faults "$name [join $site] on no $layer strap of $name" }
            lassign $keepout_region x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend site_faults "$name [join $site] in the PHY or its keep-out" }
            lappend columns [lindex $site 1]
        }
        if {[llength $columns]} {
            lappend site_counts [format "%s %d at x = %g to %g um" $name [llength $configured] \
                [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns]]
        }
    }
    judge "bump sites" [expr {![llength $site_faults]}] [expr {[llength $site_faults] ? [join [lrange $site_faults 0 3] {; }] :
        "[join $site_counts {, }], in $sources_name as the pin stage lists them, each on an M9 strap of its own rail outside the PHY and its keep-out"}]

    # ROUTED WIRES
    # Signal wires as the DEF's NETS section gives them, layer by layer, and
    # each statement of the PHY pass-through nets whole.
    set min_layer [[[ord::get_db_tech] findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
    set max_layer [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
    set wire_faults {}
    set phy_routes [dict create phy_refclk {} phy_rxp {} phy_rxn {}]
    set channel [open $::env(CHECK_DEF)]
    set listing 0
    set net_name ""
    set wired 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} { set listing 1; continue }
        if {!$listing} { continue }
        if {[regexp {^END NETS} $line]} { break }
        regexp {^\s*-\s+(\S+)} $line -> net_name
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
            incr wired
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                lappend wire_faults "$net_name on unknown layer $layer"
            } elseif {[$tech_layer getRoutingLevel] > $max_layer} {
                lappend wire_faults "$net_name on $layer"
            }
        }
        if {[dict exists $phy_routes $net_name] && [regexp {(?:ROUTED|NEW)\s+(\w+)(.*)$} $line -> layer body]} {
            dict lappend phy_routes $net_name [list $layer $body]
        }
    }
    close $channel

    # PHY SUPPLY AND PASS-THROUGH
    set isolation {}
    foreach name {VDDA VSSA} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { lappend isolation "no $name"; continue }
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        if {$pins ne [list u_phy/$name] || [llength [$net getBTerms]] != 1} { lappend isolation "$name joins $pins" }
    }
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" && [$shape xMin] < [$phy_box xMax]} {
                    lappend isolation "$name M9 strap over the PHY at [um [$shape xMin]]"
                }
            }
        }
    }
    # On a routed design each pass-through net is one straight wire on the PHY
    # pin's layer, inside the pin's column from the port up to the pin.
    set lengths {}
    foreach {port pin} {phy_refclk refclk phy_rxp rxp phy_rxn rxn} {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        if {$pins ne [list u_phy/$pin]} { lappend isolation "$port reaches $pins" }
        if {!$wired} { continue }
        lassign [phy_pin $phy $pin] pin_layer pin_box
        set port_top [$die yMax]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { set port_top [expr {min($port_top, [$box yMax])}] }
        }
        set length 0
        set bottom [$die yMax]
        set top [$die yMin]
        foreach statement [dict get $phy_routes $port] {
            lassign $statement layer body
            if {[catch {route_points $body} points]} {
                lappend isolation "$port wire with $points"
                continue
            }
            if {$layer ne $pin_layer} { lappend isolation "$port wire on $layer" }
            set previous ""
            foreach point $points {
                lassign $point x y
                if {$x < [$pin_box xMin] || $x > [$pin_box xMax] || $y < [$die yMin] || $y > [$pin_box yMax]} {
                    lappend isolation "$port wire at [um $x] [um $y], outside the column below u_phy/$pin"
                }
                if {$previous ne ""} {
                    set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                }
                set bottom [expr {min($bottom, $y)}]
                set top [expr {max($top, $y)}]
                set previous $point
            }
        }
        if {$bottom > $port_top || $top < [$pin_box yMin]} { lappend isolation "$port has no wire from its port to u_phy/$pin" }
        lappend lengths "$pin [format %.3f [um $length]]"
    }
    set wires [expr {$wired ? ", each by a straight wire below its pin ([join $lengths {, }] um)" : ", unrouted"}]
    judge "PHY isolation" [expr {![llength $isolation]}] [expr {[llength $isolation] ? [join [lrange $isolation 0 3] {; }] : "VDDA and VSSA join only the PHY, no M9 core strap over it, its analog inputs unbuffered$wires"}]

    # MACRO ORIENTATION
    set wrong {}
    set field_order {}
    foreach inst $field {
        if {![regexp {u_cal_bank(\d)\W+u_sram_(lo|hi)_h(\d)\W} [$inst getName] -> channel group half]} {
            lappend wrong "[$inst getName] unnamed"
            continue
        }
        set expected [dict get {lo0 MY lo1 R180 hi0 R0 hi1 MX} $group$half]
        if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient] for $expected" }
        set column [expr {2 * $channel + ($group eq "hi")}]
        dict set field_order $column $half [$inst getBBox]
    }
    for {set column 0} {$column < 8} {incr column} {
        if {![dict exists $field_order $column 0] || ![dict exists $field_order $column 1]} {
            lappend wrong "column $column incomplete"
            continue
        }
        set lower [dict get $field_order $column 0]
        set upper [dict get $field_order $column 1]
        if {[$lower xMin] != [$upper xMin] || [$lower yMax] > [$upper yMin]} { lappend wrong "column $column rows out of line" }
        if {$column > 0 && [dict exists $field_order [expr {$column - 1}] 0]} {
            set west [dict get $field_order [expr {$column - 1}] 0]
            set gap [expr {[$lower xMin] - [$west xMax]}]
            if {$column % 2 == 0 && $gap != 0} { lappend wrong "columns [expr {$column - 1}] and $column do not abut" }
            if {$column % 2 == 1 && $gap < [ord::microns_to_dbu [dict get $settings FP_STRIP_MIN]]} { lappend wrong "strip $column too narrow" }
        }
    }
    if {[dict exists $field_order 0 1]} {
        set first [dict get $field_order 0 1]
        set last [expr {[dict exists $field_order 7 1] ? [dict get $field_order 7 1] : $first}]
        if {[$first xMin] != [$die xMin] || [$last xMax] != [$die xMax] || [$die yMax] - [$first yMax] > [ord::microns_to_dbu 0.048]} {
            lappend wrong "field not flush with the west, east and north edges"
        }
    }
    foreach inst $band {
        set box [$inst getBBox]
        if {[$box yMin] != [$die yMin]} { lappend wrong "[$inst getName] off the south edge" }
        if {[$inst getOrient] ni {MY R0}} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    foreach {pattern} {{u_count\Wu_sram_b0h} {u_count\Wu_sram_b1h} {u_prev\Wu_sram_h}} {
        set pair {}
        foreach inst $band { if {[regexp $pattern [$inst getName]]} { lappend pair $inst } }
        set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
        if {[llength $pair] != 2 || [[lindex $pair 0] getOrient] ne "MY" || [[lindex $pair 1] getOrient] ne "R0"} {
            lappend wrong "pair $pattern not facing"
        }
    }
    if {[$phy getOrient] ne "R0" || [$phy_box xMin] != [$die xMin] || [$phy_box yMin] != [$die yMin]} {
        lappend wrong "PHY [$phy getOrient] at [um [$phy_box xMin]] [um [$phy_box yMin]]"
    }
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [$inst getOrient] ni {R0 MY MX R180}} { lappend wrong "[$inst getName] turned [$inst getOrient]" }
    }
    judge "macro orientation" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 3] {; }] : "PHY R0 at the origin, field MY R0 / R180 MX by channel, band pairs MY R0"}]

    # PIN SIDES
    set phy_east [um [$phy_box xMax]]
    set misplaced {}
    set signal_layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} { lappend misplaced "$name unplaced"; continue }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
        if {$name in {VDD VSS VDDA VSSA}} {
            if {$layer ne "M9"} { lappend misplaced "$name on $layer" }
            continue
        }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $min_layer || $level > $max_layer} { lappend misplaced "$name on $layer" }
        if {[string match s_axil_* $name] || $name in {axi_clk axi_rst_n}} {
            set ok [expr {$side eq "west" && $y >= [um [lindex $keepout_region 3]] &&
                          ($layer eq "M6" || ($layer eq "M4" && $y <= $field_bottom))}]
        } elseif {[string match m_axis_res_* $name]} {
            set ok [expr {$side eq "east"}]
        } elseif {$name in {core_clk core_rst_n}} {
            set ok [expr {$side eq "south" && $x >= $phy_east && $x <= $phy_east + $keepout}]
        } elseif {[regexp {^phy_(refclk|rxp|rxn)$} $name -> pin]} {
            lassign [phy_pin $phy $pin] pin_layer pin_box
            set ok [expr {$side eq "south" && $layer eq $pin_layer && [$box xMin] >= [$pin_box xMin] &&
                          [$box xMax] <= [$pin_box xMax] && [$box yMax] <= [$pin_box yMin]}]
        } elseif {[string match scan_* $name]} {
            set clock_x [um [[lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0] xMax]]
            set ok [expr {($side eq "south" && $x > $clock_x) || ($side eq "west" && $y >= [um [lindex $keepout_region 3]])}]
        } else {
            set ok 0
        }
        if {!$ok} { lappend misplaced "$name $side $layer [format {%.2f %.2f} $x $y]" }
    }
    judge "pin sides" [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] {; }] : "[llength [$block getBTerms]] ports on their edges and layers"}]

    # ROUTING LAYERS
    set layer_faults {}
    if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} { lappend layer_faults "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER]" }
    if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { lappend layer_faults "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]" }
    lappend layer_faults {*}$wire_faults
    judge "routing layers" [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] {; }] : "signals M2 to M7 in the settings, none above M7 in $wired routed segments"}]

    # SCAN CHAINS
    # Spare flops are neither chain members nor unchained flops, and a chain
    # that reaches any spare pin fails.
    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && ![spare [$inst getName]]} { dict set scan_flops [$inst getName] 0 }
    }
    set spare_flops 0
    foreach inst $spares {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { incr spare_flops }
    }
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { lappend chain_faults "no scan_in\[$chain\]"; continue }
        set loads [chain_loads [$port getNet] $chain]
        set length 0
        set last ""
        while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
            set last [lindex $loads 0 1]
            if {[dict get $scan_flops [$last getName]]} { lappend chain_faults "chain $chain loops at [$last getName]"; break }
            dict set scan_flops [$last getName] 1
            incr length
            set loads [chain_loads [[$last findITerm QN] getNet] $chain]
        }
        if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        }
        if {$last ne "" && [regexp {sync_stage1} [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
        lappend lengths $length
    }
    set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
    if {$unchained} { lappend chain_faults "$unchained scan flops on no chain" }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || $longest > 1.1 * $shortest} { lappend chain_faults "lengths $shortest to $longest" }
    judge "scan chains" [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "16 chains of $shortest to $longest flops, $spare_flops spare flops outside them"}]

    # The scan enable reaches every scan flop through a buffer tree, and the
    # test enable of each memory's clock gate, which holds the gate open in
    # shift mode.
    set enable_net [[$block findBTerm scan_en] getNet]
    set reached 0
    set memory_gates 0
    set strays {}
    set widest 0
    set repeaters 0
    set nets [list $enable_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            incr fanout
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SE" && [dict exists $scan_flops [$inst getName]]} {
                incr reached
            } elseif {$pin eq "SE" && [string match ICG* [[$inst getMaster] getName]] && [drives_memory_clock $inst]} {
                incr memory_gates
            } elseif {[repeater $inst]} {
                incr repeaters
                lappend nets [[output_of $inst] getNet]
            } else {
                lappend strays "[$inst getName]/$pin"
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    judge "scan enable tree" [expr {$reached == [dict size $scan_flops] && $memory_gates == 22 && ![llength $strays]
                                    && $repeaters > 0 && $widest <= 64}] \
        "$reached of [dict size $scan_flops] scan enables and $memory_gates of 22 memory clock gates through $repeaters repeaters, widest fanout $widest[expr {[llength $strays] ? ", also [llength $strays] other pins such as [lindex $strays 0]" : ""}]"

    # SPARE CELLS
    # Each type with the master it must have. Grid clusters hold every type
    # but the asynchronous flop and the high tie; port clusters hold all.
    set spare_masters {
        inv INVx inv2 INVx buf BUFx buf4 BUFx nand2 NAND2x nor2 NOR2x and2 AND2x or2 OR2x xor2 XOR2x
        aoi22 AOI22x oai22 OAI22x dff DFFHQNx dffasr DFFASRHQNx tielo TIELOx tiehi TIEHIx
    }
    set port_only {dffasr tiehi}
    set spare_faults {}
    set clusters [dict create]
    set by_type [dict create]
    set type_area [dict create]
    foreach inst $spares {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^([gp])(\d+)_(tielo|tiehi|([a-z0-9]+)_\d+)$} [string range $name [string length $spare_prefix] end] -> kind number whole type]} {
            lappend spare_faults "$name unnamed"
            continue
        }
        if {$type eq ""} { set type $whole }
        set cluster $spare_prefix$kind$number
        if {![dict exists $spare_masters $type]} {
            lappend spare_faults "$name of unknown type"
        } elseif {![string match "[dict get $spare_masters $type]*" $master]} {
            lappend spare_faults "$name is $master"
        }
        if {![string match "*_ASAP7_75t_L" $master]} { lappend spare_faults "$name not LVT" }
        if {![$inst isFixed]} { lappend spare_faults "$name [$inst getPlacementStatus]" }
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend clusters $cluster [list $inst $type $x $y]
        dict incr by_type $type
        if {![dict exists $type_area $type]} { dict set type_area $type 0.0 }
        dict set type_area $type [expr {[dict get $type_area $type] + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set grid_clusters 0
    foreach cluster [dict keys $clusters] {
        set kind [string index $cluster [string length $spare_prefix]]
        if {$kind eq "g"} { incr grid_clusters }
        set types [lsort -unique [lmap member [dict get $clusters $cluster] {lindex $member 1}]]
        set expected {}
        foreach {type master} $spare_masters {
            if {$kind eq "p" || $type ni $port_only} { lappend expected $type }
        }
        set expected [lsort $expected]
        set missing {}
        foreach type $expected { if {$type ni $types} { lappend missing $type } }
        set extra {}
        foreach type $types { if {$type ni $expected} { lappend extra $type } }
        if {[llength $missing]} { lappend spare_faults "$cluster lacks [join $missing {, }]" }
        if {[llength $extra]} { lappend spare_faults "$cluster holds [join $extra {, }]" }
    }
    if {![llength $spares]} { lappend spare_faults "no spares" }
    judge "spares" [expr {![llength $spare_faults]}] [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 3] {; }] :
        [format "%d spares, %.1f um2, in %d clusters (%d grid, %d port), each with its full mix, every one fixed and LVT" \
            [llength $spares] $spare_area [dict size $clusters] $grid_clusters [expr {[dict size $clusters] - $grid_clusters}]]}]
    if {[dict size $by_type]} { note [format "%-8s %6s %8s" type cells um2] }
    foreach {type master} $spare_masters {
        if {[dict exists $by_type $type]} { note [format "%-8s %6d %8.2f" $type [dict get $by_type $type] [dict get $type_area $type]] }
    }

    # Every spare input, clock pins included, on its own cluster's tie nets,
    # every output open but the tie cells', and the tie nets holding nothing
    # else, so that no spare touches a functional or scan net.
    # A metal-only fix's report (CHECK_FIX_REPORT, optional) names the spares
    # that the fix uses: each of those has every input off the tie nets and
    # its output on a net, and every other spare stays tied.
    set tie_faults [dict create]
    set open_clocks 0
    set tied 0
    if {[info exists ::env(CHECK_FIX_REPORT)] && $::env(CHECK_FIX_REPORT) ne "" && ![dict size $fix_used]} {
        dict lappend tie_faults "fix report names no used spare" $::env(CHECK_FIX_REPORT)
    }
    foreach cluster [dict keys $clusters] {
        set ties [list ${cluster}_low ${cluster}_high]
        foreach member [dict get $clusters $cluster] {
            lassign $member inst type
            if {[dict exists $fix_used [$inst getName]]} {
                dict set fix_used [$inst getName] 1
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
                    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        dict lappend tie_faults "used spare pins open" $pin
                    } elseif {[$iterm isInputSignal] && [$net getName] in $ties} {
                        dict lappend tie_faults "used spare inputs still tied" $pin
                    }
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                set sig_type [[$iterm getMTerm] getSigType]
                if {$sig_type in {POWER GROUND}} { continue }
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {[$iterm isOutputSignal]} {
                    set wanted [expr {$type eq "tielo" ? "${cluster}_low" : $type eq "tiehi" ? "${cluster}_high" : ""}]
                    if {$net_name ne $wanted} { dict lappend tie_faults "outputs not as tied" "$pin drives [expr {$net_name eq "" ? "nothing" : $net_name}]" }
                } elseif {$net_name eq ""} {
                    if {$sig_type eq "CLOCK"} { incr open_clocks }
                    dict lappend tie_faults "inputs open" $pin
                } elseif {$net_name ni $ties} {
                    dict lappend tie_faults "inputs on other nets" "$pin on $net_name"
                } else {
                    incr tied
                }
            }
        }
        foreach net_name $ties {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { continue }
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![string match ${cluster}_* $inst_name]} { dict lappend tie_faults "other pins on tie nets" "$net_name reaches $inst_name/[[$iterm getMTerm] getName]" }
            }
            foreach bterm [$net getBTerms] { dict lappend tie_faults "other pins on tie nets" "$net_name reaches port [$bterm getName]" }
        }
    }
    set tie_lines {}
    dict for {fault pins} $tie_faults {
        set clocks [expr {$fault eq "inputs open" && $open_clocks ? " ($open_clocks clock pins)" : ""}]
        lappend tie_lines "$fault: [llength $pins]$clocks, such as [lindex $pins 0]"
    }
    dict for {name found} $fix_used {
        if {!$found} { lappend tie_lines "the fix names $name, which is no spare" }
    }
    if {![llength $spares]} { lappend tie_lines "no spares" }
    set used_text [expr {[dict size $fix_used] ? ", [dict size $fix_used] spares used by the fix as its report names them" : ""}]
    judge "spare ties" [expr {![llength $tie_lines]}] [expr {[llength $tie_lines] ? [join $tie_lines {; }] :
        "$tied spare inputs on their clusters' tie nets, clock pins included, outputs open, tie nets holding only their clusters$used_text"}]

    # The spares as the placed design holds them: a spare removed, added,
    # changed or moved after placement fails.
    set moved {}
    dict for {name placed} $placed_spares {
        if {![dict exists $checked_spares $name]} {
            lappend moved "$name removed"
        } elseif {[dict get $checked_spares $name] ne $placed} {
            lappend moved "$name [spare_place [dict get $checked_spares $name]], placed [spare_place $placed]"
        }
    }
    dict for {name checked} $checked_spares {
        if {![dict exists $placed_spares $name]} { lappend moved "$name added" }
    }
    if {![dict size $placed_spares]} { set moved [list "no spares in $::env(CHECK_SPARES_DEF)"] }
    set more [expr {[llength $moved] > 4 ? ", [expr {[llength $moved] - 4}] more" : ""}]
    judge "spares as placed" [expr {![llength $moved]}] [expr {[llength $moved] ? "[join [lrange $moved 0 3] {; }]$more" :
        "[dict size $checked_spares] spares by type, master and place as in $::env(CHECK_SPARES_DEF)"}]

    # SPARE REACH
    # The straight-line distance from every register, wherever it stands, to
    # the nearest cluster's centre and to the nearest spare of each type. The
    # clusters aim at tiles sized for the reach but stand up to some
    # micrometres off their aim where via columns and macros are in the way,
    # so the judge allows a fifth over the reach.
    set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)}
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [spare [$inst getName]] || ![regexp $sequential [[$inst getMaster] getName]]} { continue }
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set centres {}
    set points [dict create]
    dict for {cluster members} $clusters {
        set xs [lmap member $members {lindex $member 2}]
        set ys [lmap member $members {lindex $member 3}]
        lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                             [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        foreach member $members { dict lappend points [lindex $member 1] [lrange $member 2 3] }
    }
    set reach [dict get $settings SPARE_REACH]
    set limit [expr {1.2 * $reach}]
    if {[llength $centres] && [llength $registers]} {
        lassign [farthest $registers $centres] worst worst_name worst_x worst_y
        judge "spare reach" [expr {$worst <= $limit}] \
            [format "%d registers, the farthest %.1f um from a cluster (reach %g um, judged at %.1f um): %s at %.1f %.1f um" \
                [llength $registers] $worst $reach $limit $worst_name $worst_x $worst_y]
        note [format "%-8s %8s  %s" type um "farthest register from the nearest spare of the type"]
        foreach {type master} $spare_masters {
            if {![dict exists $points $type]} { continue }
            lassign [farthest $registers [dict get $points $type]] distance name x y
            note [format "%-8s %8.1f  %s at %.1f %.1f um" $type $distance $name $x $y]
        }
    } else {
        judge "spare reach" 0 [expr {[llength $centres] ? "no registers" : "no spares"}]
    }

    # SLVT SHARE
    # Fill, taps and decaps are left out of the count; their flavor is free.
    # Spares count as cells. Tie cells, spare or not, are of another class and
    # are left out.
    set logic_cells 0
    set slvt_cells 0
    set counted_spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} { continue }
        incr logic_cells
        if {[spare [$inst getName]]} { incr counted_spares }
        if {[string match "*_SL" [$master getName]]} { incr slvt_cells }
    }
    set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
    judge "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= 25.0}] \
        [format "%d of %d cells (%.1f%%, limit 25%%), %d spares among them" $slvt_cells $logic_cells $slvt_share $counted_spares]
} message]} {
    judge "check" 0 "stopped: $message"
}

foreach line $results { puts $line }
puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
