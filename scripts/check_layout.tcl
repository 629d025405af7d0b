# openroad -exit scripts/check_layout.tcl, with CHECK_LEFS, CHECK_START_DEF (the
# floorplan), CHECK_DEF (the placed design) and CHECK_CONFIG (flow/config.mk).

set failures 0
set results {}

proc judge {name passed detail} {
    global failures results
    if {!$passed} { incr failures }
    lappend results [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc inside {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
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
            if {[[$iterm getMTerm] getName] eq "SI"} {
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
    foreach name {CHECK_LEFS CHECK_START_DEF CHECK_DEF CHECK_CONFIG} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    source [file join [file dirname [file normalize [info script]]] .. flow area.tcl]

    set settings [dict create]
    set channel [open $::env(CHECK_CONFIG)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*=\s*([^$]*?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $channel
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FP_UTILIZATION FP_ASPECT FP_STRIP_MIN FP_KEEPOUT} {
        if {![dict exists $settings $name]} { error "the flow settings lack $name" }
    }

    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    set db [ord::get_db]

    # Cells at the start, from the floorplan's component list.
    set start_area 0.0
    set start_cells 0
    set channel [open $::env(CHECK_START_DEF)]
    set listing 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "COMPONENTS *" $line]} { set listing 1; continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {$listing && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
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
    set utilization [expr {$start_area / $free}]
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
    # half point either way.
    set bound [expr {abs($utilization - $target) <= 0.005 ? "the 52% rule" : $by_field ? "the field's width" : $by_band ? "the band's height" : "nothing"}]
    judge "utilization" [expr {$utilization <= $target + 0.005 && $bound ne "nothing"}] \
        [format "%.2f%% at the start: %.1f um2 of cells over %.1f um2 free (die %.1f less %.1f blocked), bound by %s" \
            [expr {100 * $utilization}] $start_area $free [expr {$width * $height}] $blocked $bound]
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
    set grid_shapes 0
    set lower_layers {M1 M2 M3 M4 M5 M6 M7}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![inside $shape $keepout_region]} { continue }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    set bottom [[$via getBottomLayer] getName]
                    # Only the M8 straps' vias onto the PHY's own M7 pins may stand here.
                    if {$bottom ne "M7" && $bottom in $lower_layers} { incr grid_shapes }
                    if {$bottom eq "M7" && ![inside $shape [list [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]]]} { incr grid_shapes }
                } elseif {[[$shape getTechLayer] getName] in $lower_layers} {
                    incr grid_shapes
                }
            }
        }
    }
    judge "keep-out grid" [expr {$grid_shapes == 0}] "$grid_shapes supply shapes on M1 to M7 in the PHY and its keep-out"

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
    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
    }
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { lappend chain_faults "no scan_in\[$chain\]"; continue }
        set loads [scan_loads [$port getNet]]
        set length 0
        set last ""
        while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
            set last [lindex $loads 0 1]
            if {[dict get $scan_flops [$last getName]]} { lappend chain_faults "chain $chain loops at [$last getName]"; break }
            dict set scan_flops [$last getName] 1
            incr length
            set loads [scan_loads [[$last findITerm QN] getNet]]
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
    judge "scan chains" [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "16 chains of $shortest to $longest flops"}]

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

    # SLVT SHARE
    # Fill, taps and decaps are left out of the count; their flavor is free.
    set logic_cells 0
    set slvt_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} { continue }
        incr logic_cells
        if {[string match "*_SL" [$master getName]]} { incr slvt_cells }
    }
    set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
    judge "SLVT share" [expr {$logic_cells > 0 && $slvt_share <= 25.0}] \
        [format "%d of %d cells (%.1f%%, limit 25%%)" $slvt_cells $logic_cells $slvt_share]
} message]} {
    judge "check" 0 "stopped: $message"
}

foreach line $results { puts $line }
puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
