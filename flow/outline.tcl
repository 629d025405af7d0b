source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(FLOW_DIR)/area.tcl

# The die is the smallest on the row and site grid, 1.25 times as wide as
# high, whose free area (die less macros, halos as drawn and the PHY
# keep-out) holds the standard cells at 52%. It must also hold the field with
# strips of FP_STRIP_MIN and leave the field's lower row clear of the keep-out.
set block [ord::get_db_block]
set cell_area [start_cell_area $block]
set needed [expr {$cell_area / $::env(FP_UTILIZATION)}]
set aspect $::env(FP_ASPECT)

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { break }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set response [[ord::get_db] findMaster fakeram7_256x256]
set column_width [ord::dbu_to_microns [$response getWidth]]
set column_height [ord::dbu_to_microns [$response getHeight]]
set keepout_top [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster serdes_rx_phy] getHeight]] + $::env(FP_KEEPOUT)}]

proc trial {rows} {
    global aspect site_width row_height
    set height [expr {$rows * $row_height}]
    set width [expr {round($aspect * $height / $site_width) * $site_width}]
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
        -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)
    foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} { $inst setPlacementStatus UNPLACED }
    }
    source $::env(FLOW_DIR)/macros.tcl
    return [list $width $height]
}

proc field_bottom {} {
    set bottom ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
            if {$bottom eq "" || $y < $bottom} { set bottom $y }
        }
    }
    return $bottom
}

# First trial from the estimate, then row by row from just below it.
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set floor_height [expr {max(sqrt(($needed + $macro_area) / $aspect), \
    (8 * $column_width + 4 * $::env(FP_STRIP_MIN)) / $aspect, 2 * $column_height + $keepout_top)}]
trial [expr {int($floor_height / $row_height)}]
set blocked [blocked_area [ord::get_db_block]]
set rows [expr {int(sqrt(($needed + $blocked) / $aspect) / $row_height) - 8}]
set rows [expr {max($rows, int($floor_height / $row_height) - 8)}]

set binding none
while {1} {
    lassign [trial $rows] width height
    set blocked [blocked_area [ord::get_db_block]]
    set free [expr {$width * $height - $blocked}]
    set strip [expr {($width - 8 * $column_width) / 4}]
    set reasons {}
    if {$free < $needed} { lappend reasons utilization }
    if {$strip < $::env(FP_STRIP_MIN)} { lappend reasons "field width" }
    if {[field_bottom] < $keepout_top} { lappend reasons "band height" }
    if {![llength $reasons]} { break }
    set binding $reasons
    incr rows
}

set utilization [expr {100.0 * $cell_area / $free}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "blocked_area_um2 [format %.1f $blocked]"
puts $report "die_um [format %.3f $width] x [format %.3f $height]"
puts $report "free_area_um2 [format %.1f $free]"
puts $report "utilization_pct [format %.2f $utilization]"
puts $report "strip_um [format %.3f $strip]"
puts $report "band_um [format %.3f [field_bottom]]"
puts $report "bound_by [join $binding {, }]"
close $report

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline "# Written by flow/outline.tcl from [format %.1f $cell_area] um2 of cells."
puts $outline "export DIE_AREA = 0 0 [format %.3f $width] [format %.3f $height]"
# The core, and with it the rows and their rails, stops one row short of the
# die's south and north edges: a rail on the die edge is cut to half its
# width and its via stacks hang over the edge. The free area above is taken
# over the die, as the 52% rule states it.
puts $outline "export CORE_AREA = 0 [format %.3f $row_height] [format %.3f $width] [format %.3f [expr {$height - $row_height}]]"
close $outline
utl::info FLW 930 "Die [format %.3f $width] x [format %.3f $height] um, [format %.1f $utilization]% of the free area, bound by [join $binding {, }]."
