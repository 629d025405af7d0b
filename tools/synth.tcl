# gatesyn tools/synth.tcl -top TOP -out DIR -sdc FILE -lib FILE.. [-parameter NAME=VALUE].. [-threads N] -- FILES..

set top ""
set out ""
set sdc ""
set parameters {}
set libraries {}
set threads 1
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -lib { set argv [lassign $argv library]; lappend libraries $library }
        -parameter { set argv [lassign $argv parameter]; lappend parameters $parameter }
        -threads { set argv [lassign $argv threads] }
        -- { break }
        default { error "unknown word $word" }
    }
}
set sources $argv
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $libraries] || ![llength $sources]} { error "top, out, sdc, libraries and sources are needed" }
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The first file gives the units (ps, fF), so the macros' views in ns come last.
read_liberty {*}$libraries

# The platform's weak cells, and DFFHQx4, which has no scan twin for the scan swap after floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x64.lef views/serdes_rx_phy.lef
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and value, so the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options [list -top $top -blackbox serdes_rx_phy]
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 -digits 1 > $out/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/endpoints.txt

# Cells by threshold; macros and the PHY are counted apart.
set counts [dict create R 0 L 0 SL 0 macro 0]
set areas [dict create R 0.0 L 0.0 SL 0.0 macro 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { set flavour macro }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [get_property $cell area]}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "area_um2 [format %.1f [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]]"
foreach {flavour name} {L lvt R rvt SL slvt} {
    set count [dict get $counts $flavour]
    puts $summary "${name}_cells $count [format %.1f [expr {100.0 * $count / max(1, $cells)}]]%"
}
puts $summary "macros [dict get $counts macro]"
puts $summary "setup_slack_ps [format %.1f [worst_slack -max]]"

# Depth in cells of the ten worst paths, the worst first.
set channel [open $out/paths.txt]
set depths {}
foreach line [split [read $channel] "\n"] {
    if {[string match "Endpoint *" $line]} { lappend depths 0 }
    if {[llength $depths] && [string match "*->*(*)*" $line]} { lset depths end [expr {[lindex $depths end] + 1}] }
}
close $channel
set deepest 0
foreach depth $depths { set deepest [expr {max($deepest, $depth)}] }
puts $summary "path_depth_cells [lindex $depths 0] (deepest of ten $deepest)"
close $summary

write_netlist $out/$top.v
