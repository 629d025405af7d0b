set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

proc find_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "[llength $found] instances of $master match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc set_halo {inst left bottom right top} {
    set old [$inst getHalo]
    if {$old ne "NULL"} { odb::dbBox_destroy $old }
    odb::dbBox_create $inst $left $bottom $right $top
}

# A macro's pins must lie on the M4 tracks. We place the macro at the target,
# lower it to the first spot where its pins fall on a track (less than one
# track below), and check where it landed. The macros stand outside the core,
# which stops one row short of the die's edges, so they are placed through
# the database rather than the macro placer, which keeps to the core. The
# halo covers both sides of a macro: at the field's back-to-back columns and
# at the die edge the back side falls on a neighbour or outside the die, so
# only the pin side counts there.
proc place_on_track {inst x y orient} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    if {$grid eq "NULL"} { utl::error FLW 903 "No M4 tracks." }
    lassign [$grid getGridY] origin next
    set step [expr {$next - $origin}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        set box [$iterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    if {$pin_y eq ""} { utl::error FLW 904 "[$inst getName] has no signal pin." }
    set drop [expr {($pin_y - $origin) % $step}]
    $inst setLocation $x [expr {$y - $drop}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] != $x || [$box yMin] > $y || [$box yMin] <= $y - $step || [$box yMin] < [$die yMin]} {
        utl::error FLW 902 "[$inst getName] landed at [$box xMin] [$box yMin], not near $x $y"
    }
    set halo [ord::microns_to_dbu $::env(FP_HALO)]
    set_halo $inst $halo 0 $halo 0
    return [$box yMin]
}

# PHY AND ITS KEEP-OUT
set phy [find_instance serdes_rx_phy {^u_phy$}]
$phy setOrient R0
$phy setLocation 0 0
$phy setPlacementStatus FIRM
set keepout [ord::microns_to_dbu $::env(FP_KEEPOUT)]
set_halo $phy 0 0 $keepout $keepout
set phy_box [$phy getBBox]
create_blockage -region [list 0 0 \
    [ord::dbu_to_microns [expr {[$phy_box xMax] + $keepout}]] \
    [ord::dbu_to_microns [expr {[$phy_box yMax] + $keepout}]]]

# CALIBRATION FIELD
# Channel c is column pair c, west to east. Its west column (MY, pins east)
# holds energy group c, its east column (R0, pins west) group c+4. Pixel half 0
# is the lower row. The upper row is mirrored in y, so every clock and address
# pin faces the field's mid-line.
set response [[ord::get_db] findMaster fakeram7_256x256]
set column_width [$response getWidth]
set column_height [$response getHeight]
set strip [expr {($die_width - 8 * $column_width) / 4}]
set upper_y [expr {$die_height - $column_height}]
set first_row [lindex [$block getRows] 0]
set rows_y [[$first_row getBBox] yMin]
set field_row_height [[$first_row getSite] getHeight]
# half the rail's 18 nm, the 18 nm spacing of M1 and M2, and as much again
set rail_clearance [ord::microns_to_dbu 0.036]
for {set channel 0} {$channel < 4} {incr channel} {
    set west_x [expr {$channel * (2 * $column_width + $strip)}]
    set east_x [expr {$channel == 3 ? $die_width - $column_width : $west_x + $column_width + $strip}]
    set bank "u_cal_bank$channel\\W"
    set upper_y [place_on_track [find_instance fakeram7_256x256 "${bank}u_sram_lo_h1\\W"] $west_x $upper_y R180]
    set upper_y [place_on_track [find_instance fakeram7_256x256 "${bank}u_sram_hi_h1\\W"] $east_x $upper_y MX]
    # The lower row goes a track further down while its lower edge would sit
    # just above a row boundary, whose M1 and M2 rail runs under the field's
    # edge and would come within spacing of its obstructions.
    set lower_y [expr {$upper_y - $column_height - [ord::microns_to_dbu $::env(FP_FIELD_GAP)]}]
    set lo_h0 [find_instance fakeram7_256x256 "${bank}u_sram_lo_h0\\W"]
    while {1} {
        set lower_y [place_on_track $lo_h0 $west_x $lower_y MY]
        if {($lower_y - $rows_y) % $field_row_height >= $rail_clearance} { break }
        incr lower_y -1
    }
    place_on_track [find_instance fakeram7_256x256 "${bank}u_sram_hi_h0\\W"] $east_x $lower_y R0
}

# BAND MACROS
# Facing pairs on the south edge: the west macro MY, the east one R0, with a
# tapped channel between them for their drivers and read registers.
set band [[ord::get_db] findMaster fakeram_256x64]
set band_width [$band getWidth]
set channel_width [ord::microns_to_dbu $::env(FP_BAND_CHANNEL)]
set pair_width [expr {2 * $band_width + $channel_width}]

proc place_pair {west east x} {
    place_on_track $west $x 0 MY
    set channel [ord::microns_to_dbu $::env(FP_BAND_CHANNEL)]
    place_on_track $east [expr {$x + [[$west getMaster] getWidth] + $channel}] 0 R0
}

# The count buffers stand back to back beyond the frame receiver, the two
# pixel halves of each buffer facing each other.
set count_x [ord::microns_to_dbu $::env(FP_COUNT_WEST)]
place_pair [find_instance fakeram_256x64 {u_count\Wu_sram_b0h0\W}] \
    [find_instance fakeram_256x64 {u_count\Wu_sram_b0h1\W}] $count_x
place_pair [find_instance fakeram_256x64 {u_count\Wu_sram_b1h0\W}] \
    [find_instance fakeram_256x64 {u_count\Wu_sram_b1h1\W}] [expr {$count_x + $pair_width}]

# The previous results sit under the loop datapath and leave the east end of
# the band to the result FIFO and its port registers.
set prev_x [expr {$die_width - [ord::microns_to_dbu $::env(FP_PREV_EAST)] - $pair_width}]
place_pair [find_instance fakeram_256x64 {u_prev\Wu_sram_h0\W}] \
    [find_instance fakeram_256x64 {u_prev\Wu_sram_h1\W}] $prev_x
