# openroad -exit scripts/setup_groups.tcl, with GROUPS_DB (a routed database), GROUPS_SPEF, GROUPS_LIBS, GROUPS_SDC and
# GROUPS_LABEL. Prints the worst setup path of each group of endpoints: register to register, the memories' inputs
# and outputs, each port group of the interface and the raw resets. Fails on a group that has no timed path.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {GROUPS_DB GROUPS_SPEF GROUPS_LIBS GROUPS_SDC GROUPS_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(GROUPS_DB) $::env(GROUPS_SPEF) $::env(GROUPS_LIBS) $::env(GROUPS_SDC)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# DESIGN
foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
}
read_db $::env(GROUPS_DB)
read_spef $::env(GROUPS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(GROUPS_SDC) {
    source $sdc
}

# GROUPS
set registers [all_registers -edge_triggered]
set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {![llength $memories]} { fail "no memory macro" }
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set register_data [all_registers -edge_triggered -data_pins]

set groups [list \
    "register to register" [list -from $registers -to $register_data] \
    "memory outputs" [list -from $memory_outputs] \
    "memory inputs" [list -to $memory_inputs] \
    "AXI inputs" [list -from [get_ports s_axil_* -filter "direction == input"]] \
    "AXI outputs" [list -from $registers -to [get_ports s_axil_* -filter "direction == output"]] \
    "stream input" [list -from [get_ports m_axis_res_tready]] \
    "stream outputs" [list -from $registers -to [get_ports m_axis_res_t* -filter "direction == output"]] \
    "raw resets" [list -from [get_ports {core_rst_n axi_rst_n}]] \
]

puts "SETUP $::env(GROUPS_LABEL)"
foreach {label arguments} $groups {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $ends]} { fail "no timed path for $label" }
    set end [lindex $ends 0]
    set pins [[$end path] pins]
    set first [get_full_name [lindex $pins end]]
    set last [get_full_name [lindex $pins 0]]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} { set first [get_full_name $pin] }
    }
    if {[get_full_name [$end pin]] ne $last} { set last [get_full_name [$end pin]] }
    puts [format "  %-22s %8.1f ps  %s to %s" $label [expr {[$end slack] * 1e12}] $first $last]
}
