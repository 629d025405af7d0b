# Before the resize step of placement: the stitcher's port buffers at scan_mode
# and the scan outputs were kept from the buffer removal of global placement;
# from here on repair may size them and buffer their nets like any other.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(scan_mode_buffer|scan_out_buffer_\d+)$} [$inst getName]]} {
        $inst setDoNotTouch 0
        incr released
    }
}
if {$released != 17} { utl::error FLW 957 "Released $released port buffers, 17 expected." }
utl::info FLW 958 "Released $released port buffers to repair."

# The field's regions served global placement alone. Without them, repair,
# the clock tree and the ECO rounds may put buffers wherever their nets run.
set block [ord::get_db_block]
set regions 0
foreach region [$block getRegions] {
    if {![string match field_channel_* [$region getName]]} { continue }
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
    incr regions
}
if {$regions != 4} { utl::error FLW 963 "Removed $regions field regions, 4 expected." }

# INPUT PORT BUFFERS
# Port buffering left m_axis_res_tready straight on two gates in revision 2.0
# (sign-off electrical, runs/012), so every switching input that still meets
# logic without a buffer gets one at its pin. The clocks, the PHY's analog
# pins and the scan enable, held by case analysis in each mode, are passed by.
set passed_by {core_clk axi_clk phy_refclk phy_rxp phy_rxn scan_en}
set buffered 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $passed_by} { continue }
    set net [$port getNet]
    if {$net eq "NULL"} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set name [string map {[ _ ] _} [$port getName]]
    set pin [$port getBBox]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name input_buffer_$name \
        -net_name input_buffered_$name -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]]
    incr buffered
}
if {$buffered > 4} { utl::error FLW 944 "$buffered input ports met logic without a buffer; port buffering has failed." }
utl::info FLW 945 "Buffered $buffered input ports that met logic bare."
