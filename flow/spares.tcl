# SPARE CELLS
# Clusters of tied-off LVT cells for a later metal-only fix: a grid over the
# band and the field's channels, so that every register lies within
# SPARE_REACH of a cluster, and one cluster beside each group of port
# registers and each reset synchronizer. Every spare is fixed, and the gates
# and tie cells are kept from repair and buffer removal. The flops are left
# free, because the tree builder stops on a flop that it may not touch.
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set halo [ord::microns_to_dbu $::env(FP_HALO)]
set keepout [ord::microns_to_dbu $::env(FP_KEEPOUT)]

foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} { utl::error FLW 974 "The design holds spares already." }
}

# CLUSTER CONTENTS
# Each entry is a type, its master and how many a cluster holds. Inputs go to
# the cluster's low tie cell, the clear and set of the asynchronous flop to
# its high one; outputs stay open.
set grid_mix {
    inv INVx1 1  inv2 INVx2 1  buf BUFx2 1  buf4 BUFx4f 1
    nand2 NAND2xp5 2  nor2 NOR2xp33 2  and2 AND2x2 1  or2 OR2x2 1  xor2 XOR2xp5 1
    aoi22 AOI22xp5 1  oai22 OAI22xp5 1  dff DFFHQNx1 2
}
set port_mix [concat $grid_mix {dffasr DFFASRHQNx1 1}]
set high_pins {SETN RESETN}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} { utl::error FLW 975 "No master ${name}_ASAP7_75t_L." }
    return $master
}

# OBSTACLES
# Macros with their halos, the PHY with its keep-out, every fixed cell, and
# the via columns under the M5 straps, which join them to the rails.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set margin 0
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {[$inst getName] eq "u_phy" ? $keepout : $halo}]
    }
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set columns {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} { continue }
            if {[[$shape getTechLayer] getName] ne "M5"} { continue }
            lappend columns [list [$shape xMin] [$shape xMax]]
        }
    }
}
set columns [lsort -unique $columns]
if {[llength $columns] == 0} { utl::error FLW 976 "No M5 straps found." }
set column_margin [ord::microns_to_dbu 0.054]

proc segment_free {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
    }
    foreach column $::columns {
        lassign $column a0 a1
        if {$x0 < $a1 + $::column_margin && $a0 - $::column_margin < $x1} { return 0 }
    }
    return 1
}

# PACKING
# A cluster fills rows upwards from an anchor row, left to right from the
# anchor x, within the gap between two via columns, and takes at most four
# rows. It returns the placement of each cell, or nothing where it cannot fit.
# Rows at one height are cut at the macros, so each height keeps its pieces.
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows {}
foreach y [lsort -integer [dict keys $row_pieces]] {
    lappend rows [list $y [dict get $row_pieces $y]]
}

proc pack {masters anchor x_start x_end} {
    set spots {}
    set pending $masters
    for {set r $anchor} {$r < [llength $::rows] && $r < $anchor + 4 && [llength $pending] > 0} {incr r} {
        lassign [lindex $::rows $r] y pieces
        set height [[lindex $pending 0 0] getHeight]
        foreach piece $pieces {
            lassign $piece row_x0 row_x1 orient site
            set end [expr {min($x_end, $row_x1)}]
            if {$end <= $x_start || $row_x0 >= $end} { continue }
            set cursor [expr {max($x_start, $row_x0)}]
            set cursor [expr {$row_x0 + (($cursor - $row_x0 + $site - 1) / $site) * $site}]
            set left {}
            foreach item $pending {
                set width [[lindex $item 0] getWidth]
                set x $cursor
                while {$x + $width <= $end && ![segment_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    incr x $site
                }
                if {$x + $width <= $end} {
                    lappend spots [list {*}$item $x $y $orient]
                    set cursor [expr {$x + $width}]
                } else {
                    lappend left $item
                }
            }
            set pending $left
        }
    }
    if {[llength $pending] > 0} { return {} }
    return $spots
}

# The gaps between the via columns, at least 2 um wide.
set gaps {}
set previous [[$block getCoreArea] xMin]
foreach column [lsort -integer -index 0 $columns] {
    lassign $column a0 a1
    if {$a0 - $column_margin - $previous >= [ord::microns_to_dbu 2]} {
        lappend gaps [list $previous [expr {$a0 - $column_margin}]]
    }
    set previous [expr {max($previous, $a1 + $column_margin)}]
}

# The placement nearest to the target, searched over rows and gaps outward.
proc cluster_spots {masters target_x target_y} {
    set best {}
    set best_distance ""
    set search [ord::microns_to_dbu 40]
    for {set r 0} {$r < [llength $::rows]} {incr r} {
        set dy [expr {abs([lindex $::rows $r 0] - $target_y)}]
        if {$dy > $search} { continue }
        foreach gap $::gaps {
            lassign $gap low high
            set distance [expr {hypot(($low + $high) / 2.0 - $target_x, $dy)}]
            if {$distance > $search || ($best_distance ne "" && $distance >= $best_distance)} { continue }
            set spots [pack $masters $r $low $high]
            if {[llength $spots] == 0} { continue }
            set best $spots
            set best_distance $distance
        }
    }
    return $best
}

# TARGETS
# The band runs below the field across the core; each channel of the field
# runs between two of its columns up to the core's top. Each region is cut
# into tiles no larger than the reach times the square root of two on a side,
# so that no point of a tile lies farther than the reach from its centre.
set core [$block getCoreArea]
set field_bottom [$core yMax]
set field_columns {}
foreach inst [$block getInsts] {
    if {![regexp {^u_cal_bank} [$inst getName]] || ![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set field_bottom [expr {min($field_bottom, [$box yMin])}]
    lappend field_columns [list [$box xMin] [$box xMax]]
}
set field_columns [lsort -unique -integer -index 0 $field_columns]
set regions [list [list band [$core xMin] [$core yMin] [$core xMax] $field_bottom]]
set previous_end [$core xMin]
set channel 0
foreach column $field_columns {
    lassign $column x0 x1
    if {$x0 - $previous_end > 2 * $halo} {
        lappend regions [list channel$channel $previous_end $field_bottom $x0 [$core yMax]]
        incr channel
    }
    set previous_end [expr {max($previous_end, $x1)}]
}
if {[$core xMax] - $previous_end > 2 * $halo} {
    lappend regions [list channel$channel $previous_end $field_bottom [$core xMax] [$core yMax]]
}

# A tile's cluster aims at the point of the tile, of those that no macro,
# halo or keep-out covers, that lies nearest to the farthest of them, and a
# tile that is nearly all covered gets none.
proc blocked_point {x y} {
    foreach box $::block_obstacles {
        lassign $box a0 b0 a1 b1
        if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} { return 1 }
    }
    return 0
}
set block_obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set margin [expr {[$inst getName] eq "u_phy" ? $keepout : $halo}]
    lappend block_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set tile [expr {sqrt(2.0) * $reach}]
set samples 12
set targets {}
foreach region $regions {
    lassign $region label x0 y0 x1 y1
    set columns_count [expr {int(ceil(($x1 - $x0) / $tile))}]
    set rows_count [expr {int(ceil(($y1 - $y0) / $tile))}]
    set width [expr {double($x1 - $x0) / $columns_count}]
    set height [expr {double($y1 - $y0) / $rows_count}]
    for {set j 0} {$j < $rows_count} {incr j} {
        for {set i 0} {$i < $columns_count} {incr i} {
            set points {}
            for {set a 0} {$a < $samples} {incr a} {
                for {set b 0} {$b < $samples} {incr b} {
                    set x [expr {$x0 + ($i + ($a + 0.5) / $samples) * $width}]
                    set y [expr {$y0 + ($j + ($b + 0.5) / $samples) * $height}]
                    if {![blocked_point $x $y]} { lappend points [list $x $y] }
                }
            }
            if {[llength $points] < 0.1 * $samples * $samples} { continue }
            set best ""
            foreach point $points {
                lassign $point px py
                set farthest 0.0
                foreach other $points {
                    lassign $other qx qy
                    set farthest [expr {max($farthest, hypot($px - $qx, $py - $qy))}]
                }
                if {$best eq "" || $farthest < [lindex $best 2]} { set best [list $px $py $farthest] }
            }
            lappend targets [list grid [expr {int([lindex $best 0])}] [expr {int([lindex $best 1])}] $label]
        }
    }
}

# Beside the port registers and the reset synchronizers: at the mean place of
# each group, as the first placement left it.
proc group_centre {pattern} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
        if {![$inst isPlaced]} { continue }
        set box [$inst getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
        incr count
    }
    if {$count == 0} { utl::error FLW 977 "No placed register matches $pattern." }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set port_groups {
    axi {^u_axil\.(arready|awready|wready|bvalid|bresp|rvalid|rresp|rdata)_q}
    result {^u_out\.port_}
    axi_reset {^u_axi_rst_sync\.}
    core_reset {^u_core_rst_sync\.}
}
foreach {label pattern} $port_groups {
    lassign [group_centre $pattern] x y
    lappend targets [list port $x $y $label]
}

# INSERTION
set low_master [spare_master TIELOx1]
set high_master [spare_master TIEHIx1]
set report [open $::env(REPORTS_DIR)/spares.txt w]
set area 0.0
set count 0
set number 0
foreach target $targets {
    lassign $target kind target_x target_y label
    set mix [expr {$kind eq "port" ? $port_mix : $grid_mix}]
    set masters {}
    foreach {type name copies} $mix {
        for {set k 0} {$k < $copies} {incr k} {
            lappend masters [list [spare_master $name] ${type}_$k]
        }
    }
    lappend masters [list $low_master tielo]
    if {$kind eq "port"} { lappend masters [list $high_master tiehi] }

    set spots [cluster_spots $masters $target_x $target_y]
    if {[llength $spots] == 0} {
        utl::error FLW 978 [format "No room for the %s cluster near %.1f %.1f um." $label \
            [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
    }
    set cluster [format "%s%s%02d" $prefix [string index $kind 0] $number]
    incr number

    set low_net [odb::dbNet_create $block ${cluster}_low]
    set high_net ""
    if {$kind eq "port"} { set high_net [odb::dbNet_create $block ${cluster}_high] }
    set cluster_x0 ""
    foreach spot $spots {
        lassign $spot master type x y orient
        set inst [odb::dbInst_create $block $master ${cluster}_$type]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$type eq "tielo"} { $iterm connect $low_net }
                if {$type eq "tiehi"} { $iterm connect $high_net }
            } elseif {$pin in $high_pins} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$cluster_x0 eq ""} { set cluster_x0 [list $x $y] }
    }
    $low_net setDoNotTouch 1
    if {$high_net ne ""} { $high_net setDoNotTouch 1 }
    lassign $cluster_x0 x y
    puts $report [format "%s %s %s %d cells at %.3f %.3f um, target %.1f %.1f um" $cluster $kind $label [llength $spots] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
}
close $report
global_connect
utl::info FLW 979 [format "Placed %d spare cells in %d clusters, %.2f um2." $count $number $area]
