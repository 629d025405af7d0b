# PORT REGISTERS
# The registers that drive a result stream or AXI output, and those that take
# an AXI input straight from its port, are fixed at the nearest free sites to
# their port before global placement. In release 2.0 the placer left some
# result registers up to 90 um from the east edge, whose port wires then added
# about 100 ps to the clock-to-output arcs of the timing models.
set block [ord::get_db_block]
set port_halo [ord::microns_to_dbu $::env(FP_HALO)]
set port_reach [ord::microns_to_dbu $::env(PORT_REGISTER_REACH)]

proc port_is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Registers behind an output port, through at most two gates.
proc port_drivers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        if {[port_is_register $inst]} {
            lappend found $inst
        } elseif {$depth < 2} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[port_drivers [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Registers that an input port reaches directly or through one buffer.
proc port_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        if {[port_is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {$depth < 1 && [regexp {^(BUF|HB)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[port_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set port_obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $port_halo : 0}]
    lappend port_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc port_site_free {x0 y0 x1 y1} {
    foreach box $::port_obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
    }
    return 1
}

# The free site nearest to the pin, by distance from the pin to the cell's centre.
proc port_site {inst pin_x pin_y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $pin_y) > $::port_reach} { continue }
        set site [[$row getSite] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        foreach step [list $site [expr {-$site}]] {
            set at $x
            while {$at >= [$box xMin] && $at + $width <= [$box xMax]} {
                set distance [expr {abs($at + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
                if {$distance > $::port_reach || ($best ne "" && $distance >= [lindex $best 3])} { break }
                if {[port_site_free $at [$box yMin] [expr {$at + $width}] [$box yMax]]} {
                    set best [list $at [$box yMin] [$row getOrient] $distance]
                    break
                }
                incr at $step
            }
        }
    }
    return $best
}

set report [open $::env(REPORTS_DIR)/port_registers.txt w]
set fixed 0
set left 0
set done {}
foreach pattern {m_axis_res_t* s_axil_*} {
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {![string match $pattern [$bterm getName]]} { continue }
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set registers [port_drivers $net 0]
        } else {
            set registers [port_loads $net 0]
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [$pin_box xCenter]
        set pin_y [$pin_box yCenter]
        foreach inst [lsort -unique $registers] {
            if {[dict exists $done [$inst getName]] || [$inst isFixed]} { continue }
            dict set done [$inst getName] 1
            set spot [port_site $inst $pin_x $pin_y]
            if {$spot eq ""} {
                puts $report [format "%s %s: no free site within %s um, left to the placer" [$bterm getName] [$inst getName] $::env(PORT_REGISTER_REACH)]
                incr left
                continue
            }
            lassign $spot x y orient distance
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            lappend port_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $report [format "%s %s at %.3f %.3f, %.2f um from the pin" [$bterm getName] [$inst getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
            incr fixed
        }
    }
}

# The reset synchronizers stand beside their reset ports, each flop whose
# asynchronous clear the raw reset drives, so that the spare clusters placed
# beside them after this placement stay beside them.
set synchronizers 0
foreach port {core_rst_n axi_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 948 "No net on the reset port $port." }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "RESETN" || ![[$inst getMaster] isSequential] || [$inst isFixed]} { continue }
        set spot [port_site $inst [$pin_box xCenter] [$pin_box yCenter]]
        if {$spot eq ""} { utl::error FLW 949 "No free site within $::env(PORT_REGISTER_REACH) um of $port for [$inst getName]." }
        lassign $spot x y orient distance
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend port_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $report [format "%s %s at %.3f %.3f, %.2f um from the pin" $port [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
        incr synchronizers
    }
}
if {$synchronizers != 4} { utl::error FLW 942 "Fixed $synchronizers reset synchronizer flops beside their ports; 4 expected." }

close $report
if {$fixed < 66} { utl::error FLW 946 "Fixed $fixed port registers; the result stream alone has 66." }
utl::info FLW 947 "Fixed $fixed port registers and $synchronizers reset synchronizer flops beside their ports, $left left to the placer."
