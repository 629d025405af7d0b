set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc edge_context {} {
    uplevel 1 {
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set die [$block getDieArea]
        set pin_depth [ord::microns_to_dbu 0.5]
    }
}

# A track is free where no supply strap or macro obstruction of its layer
# comes within a spacing of the pin.
proc free_tracks {layer_name edge low high} {
    edge_context
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    switch $edge {
        west { set reach [list [$die xMin] [expr {[$die xMin] + $pin_depth}]] }
        east { set reach [list [expr {[$die xMax] - $pin_depth}] [$die xMax]] }
        south { set reach [list [$die yMin] [expr {[$die yMin] + $pin_depth}]] }
    }

    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} { continue }
                lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} { continue }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                set box [$inst getBBox]
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < [ord::microns_to_dbu $low] || $track > [ord::microns_to_dbu $high]} { continue }
        if {$edge in {west east}} {
            set pin [list [lindex $reach 0] [expr {$track - $half}] [lindex $reach 1] [expr {$track + $half}]]
        } else {
            set pin [list [expr {$track - $half}] [lindex $reach 0] [expr {$track + $half}] [lindex $reach 1]]
        }
        set clear 1
        foreach box $blocked {
            if {[lindex $box 0] < [lindex $pin 2] && [lindex $box 2] > [lindex $pin 0] &&
                [lindex $box 1] < [lindex $pin 3] && [lindex $box 3] > [lindex $pin 1]} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# The pin placer keeps pins clear of the rails and may move one a track off
# the one asked for, so the track it landed on is returned.
proc place_port {name layer_name edge track} {
    edge_context
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set depth [ord::dbu_to_microns $pin_depth]
    set along [ord::dbu_to_microns $track]
    switch $edge {
        west { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $depth $width] }
        east { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $depth $width] }
        south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Ports go up an edge in order on every fourth free slot. A pin that lands
# below its range or within two tracks of the one before takes the next slot.
proc place_along {ports edge slots low high} {
    set slot 0
    set last [dict create]
    foreach name $ports {
        while {1} {
            lassign [lindex $slots $slot] layer track
            if {$layer eq ""} { utl::error FLW 920 "The $edge edge has no free track left for $name." }
            incr slot
            set landed [place_port $name $layer $edge $track]
            set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
            set previous [expr {[dict exists $last $layer] ? [dict get $last $layer] : $low - 2 * $pitch}]
            if {$landed >= $low && $landed <= $high && $landed >= $previous + 2 * $pitch} { break }
        }
        dict set last $layer $landed
        incr slot 3
    }
}

# Ports in bus order, bits ascending.
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set keepout_top [expr {60 + $::env(FP_KEEPOUT)}]
set field_bottom [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set field_bottom [expr {min($field_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}

# WEST: AXI4-LITE
# Above the moat the west edge is the back of the first macro column, so the
# AXI ports take M4 only below the field and M6 over it. Clock and reset come
# first, nearest the band.
set west_ports [ports_like {axi_clk axi_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set west_slots {}
foreach track [free_tracks M4 west $keepout_top $field_bottom] { lappend west_slots [list M4 $track] }
foreach track [free_tracks M6 west $field_bottom [ord::dbu_to_microns [$die yMax]]] { lappend west_slots [list M6 $track] }
place_along $west_ports west $west_slots [ord::microns_to_dbu $keepout_top] [$die yMax]

# EAST: RESULT STREAM
# Below the field the east edge is free on M4, beside the result FIFO.
set east_ports [ports_like {m_axis_res_tvalid m_axis_res_tlast m_axis_res_tready m_axis_res_tdata*}]
set east_slots {}
foreach track [free_tracks M4 east 4 $field_bottom] { lappend east_slots [list M4 $track] }
place_along $east_ports east $east_slots [ord::microns_to_dbu 4] [ord::microns_to_dbu $field_bottom]

# SOUTH: PHY PASS-THROUGH
# The PHY's analog pins stand back from the south edge. Each port goes on the
# edge directly below its pin, on the pin's layer, so that the router draws one
# straight wire up to it. The nets are kept free of buffers.
set phy [$block findInst u_phy]
foreach {port pin} {phy_refclk refclk phy_rxp rxp phy_rxn rxn} {
    set iterm [$phy findITerm $pin]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set landed [place_port $port [[$shape getTechLayer] getName] south $centre]
    if {$landed != $centre} {
        utl::error FLW 921 "$port landed at [ord::dbu_to_microns $landed], not below u_phy/$pin at [ord::dbu_to_microns $centre]."
    }
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}

# SOUTH: CLOCK, RESET AND SCAN
# The core clock and reset enter beside the PHY. Scan control follows east of
# them, and chain i has its input and output in the i-th of SCAN_CHAINS equal
# parts of the edge, matching the chains stitched west to east by location.
set phy_east [ord::dbu_to_microns [[$phy getBBox] xMax]]
set ::south_tracks [free_tracks M5 south 0 [ord::dbu_to_microns [$die xMax]]]

proc nearest_free {near} {
    set target [ord::microns_to_dbu $near]
    set best ""
    foreach track $::south_tracks {
        if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
    }
    set index [lsearch -exact $::south_tracks $best]
    set ::south_tracks [lreplace $::south_tracks [expr {max(0, $index - 3)}] [expr {$index + 3}]]
    return $best
}

place_port core_rst_n M5 south [nearest_free [expr {$phy_east + 4}]]
place_port core_clk M5 south [nearest_free [expr {$phy_east + 6}]]
place_port scan_mode M5 south [nearest_free [expr {$phy_east + $::env(FP_KEEPOUT) + 2}]]
place_port scan_en M5 south [nearest_free [expr {$phy_east + $::env(FP_KEEPOUT) + 4}]]
set chain_start [expr {$phy_east + $::env(FP_KEEPOUT) + 8}]
set chains $::env(SCAN_CHAINS)
set chain_pitch [expr {([ord::dbu_to_microns [$die xMax]] - $chain_start) / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {$chain_start + ($chain + 0.5) * $chain_pitch}]
    place_port "scan_in\[$chain\]" M5 south [nearest_free [expr {$middle - 1}]]
    place_port "scan_out\[$chain\]" M5 south [nearest_free [expr {$middle + 1}]]
}

# PHY KEEP-OUT
# The M8 straps that cross the PHY's own M7 supply pins, with their vias onto
# those pins, are the one part of the core grid in the PHY and its keep-out.
# Every other M8 strap there is cut back to the keep-out's east edge, and the
# vias to M8 on the part cut away go with it.
proc overlaps {shape box} {
    lassign $box x0 y0 x1 y1
    return [expr {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0}]
}

proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set keepout [ord::microns_to_dbu $::env(FP_KEEPOUT)]
set phy_box [$phy getBBox]
set keepout_east [expr {[$phy_box xMax] + $keepout}]
set keepout_box [list [$phy_box xMin] [$phy_box yMin] $keepout_east [expr {[$phy_box yMax] + $keepout}]]
lassign [$phy getLocation] phy_x phy_y
foreach name {VDD VSS} {
    set pins {}
    foreach mpin [[[$phy findITerm $name] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend pins [list [expr {$phy_x + [$shape xMin]}] [expr {$phy_y + [$shape yMin]}] \
                              [expr {$phy_x + [$shape xMax]}] [expr {$phy_y + [$shape yMax]}]]
        }
    }
    set cut {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || ![overlaps $shape $keepout_box]} { continue }
            set feeds 0
            foreach pin $pins { if {[overlaps $shape $pin]} { set feeds 1 } }
            if {$feeds} { continue }
            lappend cut [list [$shape xMin] [$shape yMin] $keepout_east [$shape yMax]]
            if {[$shape xMax] > $keepout_east} {
                odb::dbSBox_create $wire [$shape getTechLayer] $keepout_east [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]
            }
            odb::dbSBox_destroy $shape
        }
    }
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] || "M8" ni [via_layers $shape]} { continue }
            foreach box $cut {
                if {[overlaps $shape $box]} {
                    odb::dbSBox_destroy $shape
                    break
                }
            }
        }
    }
    utl::info FLW 922 "$name M8 straps cut back to x = [ord::dbu_to_microns $keepout_east] um, clear of the PHY's keep-out: [llength $cut]."
}

# BUMP SITES
# VDD and VSS are fed on every other M9 strap of their own, so the sites are
# 40 um apart on each rail, in rows every 40 um from 20 um up. The list is in
# the form of sign-off's power sources.
set sites [open $::env(REPORTS_DIR)/bump_sites.toml w]
foreach name {VDD VSS} {
    set points {}
    set columns {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} { continue }
            lappend columns [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    foreach x [lsort -integer -unique $columns] index [lsearch -all [lsort -integer -unique $columns] *] {
        if {$index % 2} { continue }
        for {set y 20} {$y < [ord::dbu_to_microns [$die yMax]]} {incr y 40} {
            lappend points [format {["M9", %.3f, %.1f]} [ord::dbu_to_microns $x] $y]
        }
    }
    puts $sites "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
}
close $sites

# ANALOG SUPPLY PINS
# VDDA and VSSA are block pins drawn on the PHY's own M9 pins and joined to
# nothing else. The PHY stands at the origin in R0, so its pin shapes need
# only its location added.
foreach name {VDDA VSSA} {
    set net [$block findNet $name]
    $net setSpecial
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach mpin [[[$phy findITerm $name] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$shape getTechLayer] \
                [expr {$phy_x + [$shape xMin]}] [expr {$phy_y + [$shape yMin]}] \
                [expr {$phy_x + [$shape xMax]}] [expr {$phy_y + [$shape yMax]}]
            $bpin setPlacementStatus FIRM
        }
    }
}

# CORE SUPPLY PINS
# VDD and VSS are taken at the M9 bump sites only, so the grid's pins on lower
# layers go. The M9 straps overshoot the die by a few nanometres and are cut
# back to it, pins included.
proc clip {box} {
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                 [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set status [$bpin getPlacementStatus]
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { lappend kept [list [$box getTechLayer] [clip $box]] }
            }
            odb::dbBPin_destroy $bpin
            foreach box $kept {
                lassign $box layer rect
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$rect
                $bpin setPlacementStatus $status
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} { continue }
            set rect [clip $shape]
            if {$rect eq [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { continue }
            odb::dbSBox_create $wire [$shape getTechLayer] {*}$rect [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
        }
    }
}

# SUPPLY CHECK
source $::env(FLOW_DIR)/supply.tcl
