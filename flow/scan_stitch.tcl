source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_spares.odb 2_floorplan.sdc

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 10]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# A chain never ends on a synchronizer's first stage, whose output may be
# metastable when the tester reads it.
proc first_stage {inst} {
    return [regexp {sync_stage1} [$inst getName]]
}

# Flops west to east, cut into one run a chain; runs differ by one flop at most.
# Spare flops never join a chain: their clocks are tied.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} { continue }
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} { continue }
    lappend flops [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} { utl::error FLW 950 "Only $count scan flops for $chains chains." }

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} { utl::error FLW 954 "No AND2x2_ASAP7_75t_R master." }
set port_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} { utl::error FLW 956 "No BUFx2_ASAP7_75t_R master." }

# A buffer beside a port, at its pin.
proc port_buffer {name port} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] + [ord::microns_to_dbu 2]}]
    $buffer setPlacementStatus PLACED
    lappend ::port_buffers $buffer
    return $buffer
}

# scan_mode reaches its loads, the output gates below among them, through a
# buffer at its port: the resizer passes its net by, as case analysis holds it.
set mode_port [$block findBTerm scan_mode]
set port_net [$mode_port getNet]
if {$port_net eq "NULL"} { utl::error FLW 955 "scan_mode has no net." }
set mode_net [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $mode_net
}
set mode_buffer [port_buffer scan_mode_buffer $mode_port]
[$mode_buffer findITerm A] connect $port_net
[$mode_buffer findITerm Y] connect $mode_net

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set run [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # Each run goes north on its west half and comes back on its east half, in
    # bands of 10 um crossed alternately, so both ends are at the south edge
    # beside the chain's ports.
    set half [expr {[llength $run] / 2}]
    set order {}
    foreach {part direction} [list [lrange $run 0 [expr {$half - 1}]] increasing [lrange $run $half end] decreasing] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        foreach flop [lsort -integer -index 1 -$direction $keyed] { lappend order [lindex $flop 0] }
    }

    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
    if {$last < 0} { utl::error FLW 951 "Chain $chain holds only synchronizer first stages." }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { utl::error FLW 952 "scan_in\[$chain\] has no net." }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN]]
    }

    # The chain's output replaces the tie that held scan_out low, through an
    # AND with scan_mode: in functional mode scan_out stays low as the RTL
    # has it, rather than showing a flop that no reset sets.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    # and a buffer between the gate and the port, as at every output
    set buffer [port_buffer "scan_out_buffer_$chain" $port]
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $buffered
    $port connect $buffered
    set pin [$port getBBox]
    $gate setLocation [$pin xMin] [expr {[$pin yMin] + [ord::microns_to_dbu 2]}]
    $gate setPlacementStatus PLACED
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach output [$driver getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set loaded 1 }
            }
            if {!$loaded} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $tied
    }
    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report

# Ties left without loads go too.
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set output $iterm }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

# Placement removes buffers first and buffers ports after, but passes by a
# net that case analysis holds, so the buffers above stay as drawn.
foreach buffer $port_buffers { $buffer setDoNotTouch 1 }

utl::info FLW 953 "Stitched $count scan flops into $chains chains."
orfs_write_db $::env(RESULTS_DIR)/3_2_place_stitch.odb
