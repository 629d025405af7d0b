# Every supply pin on a net, and each grid joined from its pins or straps to
# every cell on it; the stage stops otherwise.
global_connect
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    utl::error FLW 960 "[llength $open] supply pins are on no net, such as [lindex $open 0]."
}
foreach net {VDD VSS VDDA VSSA} {
    check_power_grid -net $net
}
