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
