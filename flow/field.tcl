# Exclusive regions over the field's channels for global placement. Channel c
# holds the cells of calibration bank c: its registers, and every gate whose
# loads, up to the next register, macro or port, all lie in that bank. Other
# logic stays in the band, so that no net but the banks' shared inputs crosses
# the field, where horizontal wires have only M6 over the memories.
proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc mark_cone {iterm label} {
    upvar reaches reaches
    set stack [list $iterm]
    while {[llength $stack]} {
        set stack [lassign $stack sink]
        set net [$sink getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} { continue }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register $master]} { continue }
            set key [$inst getName]
            if {[info exists reaches($key)] && $label in $reaches($key)} { continue }
            lappend reaches($key) $label
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend stack $input }
            }
        }
    }
}

set block [ord::get_db_block]
array set reaches {}
set bank_insts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set label other
    if {[regexp {^u_cal_bank(\d)\W} [$inst getName] -> bank]} {
        set label $bank
        dict lappend bank_insts $bank $inst
    } elseif {![$master isBlock] && ![is_register $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { mark_cone $iterm $label }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { mark_cone $iterm other }
    }
}
foreach key [array names reaches] {
    if {[llength $reaches($key)] == 1 && $reaches($key) ne "other"} {
        dict lappend bank_insts $reaches($key) [$block findInst $key]
    }
}

set halo [ord::microns_to_dbu $::env(FP_HALO)]
set core [$block getCoreArea]
foreach bank [lsort [dict keys $bank_insts]] {
    set members [dict get $bank_insts $bank]
    set west_edge ""
    set east_edge ""
    set bottom ""
    foreach inst $members {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
        if {[$inst getOrient] in {MY R180}} {
            set west_edge [$box xMax]
        } else {
            set east_edge [$box xMin]
        }
    }
    if {$west_edge eq "" || $east_edge eq ""} { utl::error FLW 961 "Bank $bank has no macro column on one side." }
    set region [odb::dbRegion_create $block field_channel_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {$west_edge + $halo}] $bottom [expr {$east_edge - $halo}] [$core yMax]
    set group [odb::dbGroup_create $region field_bank_$bank]
    set cells 0
    foreach inst $members {
        if {[[$inst getMaster] isBlock]} { continue }
        $group addInst $inst
        incr cells
    }
    utl::info FLW 962 "Channel of bank $bank: x [ord::dbu_to_microns [expr {$west_edge + $halo}]] to [ord::dbu_to_microns [expr {$east_edge - $halo}]] um, $cells cells."
}
