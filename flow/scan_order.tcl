# SCAN ORDER BY LEAF
# The chains keep the flops and ends that the stitch gave them at placement.
# Inside each chain, the flops of one clock leaf are brought together, leaf
# after leaf in the order in which the chain first reached them, so that a
# hop crosses from one leaf to another only once per leaf. Hops within a leaf
# see almost no skew and need no hold cells.
set block [ord::get_db_block]

proc is_scan_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKBUF|CKINV)} $master] || [string match clkbuf_* [$inst getName]]} { return 0 }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    return [expr {$inputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# The scan input reached from a net through buffers, or the chain's output gate.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} { continue }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match scan_out_gate_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[is_scan_repeater $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set orphans {}
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    # TRACE
    set flops {}
    set sinks [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {1} {
        if {[llength $sinks] != 1} { utl::error FLW 931 "Chain $chain forks or breaks after [llength $flops] flops." }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        if {[[$sink getMTerm] getName] ne "SI"} { break }
        if {[llength $flops] > 2000} { utl::error FLW 932 "Chain $chain does not end." }
        lappend flops $inst
        set sinks [next_in_chain [[$inst findITerm QN] getNet]]
    }
    set count [llength $flops]
    if {$count < 3} { utl::error FLW 933 "Chain $chain has $count flops." }

    # ORDER
    set rank {}
    set keyed {}
    set index 0
    set previous ""
    foreach inst [lrange $flops 1 end-1] {
        set leaf [leaf_of $inst]
        if {![dict exists $rank $leaf]} { dict set rank $leaf [dict size $rank] }
        if {$leaf ne $previous} { incr crossings_before }
        set previous $leaf
        lappend keyed [list $inst [dict get $rank $leaf] $index]
        incr index
    }
    set middle [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
    set order [concat [list [lindex $flops 0]] $middle [list [lindex $flops end]]]
    set previous ""
    foreach inst $middle {
        set leaf [leaf_of $inst]
        if {$leaf ne $previous} { incr crossings_after }
        set previous $leaf
    }

    # STITCH
    for {set position 1} {$position < $count} {incr position} {
        set scan_in [[lindex $order $position] findITerm SI]
        set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
        if {[$scan_in getNet] eq $source} { continue }
        lappend orphans [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect $source
    }
    puts $report "chain $chain length $count leaves [dict size $rank] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

# Buffers and inverters that drove only scan inputs now moved go too.
set removed 0
while {[llength $orphans]} {
    set orphans [lassign $orphans net]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} { continue }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![is_scan_repeater $inst]} { continue }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend orphans [$iterm getNet] }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts $report "leaf crossings inside the chains: $crossings_before before, $crossings_after after; $removed buffers removed"
close $report
utl::info FLW 934 "Scan chains ordered by leaf: $crossings_before leaf crossings before, $crossings_after after, $removed buffers removed."
