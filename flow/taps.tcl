# Rows are cut at each macro and its drawn halo; the PHY's halo is its keep-out.
set tap_distance 25
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0 \
    -halo_width_y 0

# NARROW ROWS
# The tap command leaves rows under 14 um beside a macro empty, which covers
# the field's strips and the channels of the band pairs. Each row gets taps of
# its own until every site of it lies within the tap distance of one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [ord::microns_to_dbu $tap_distance]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set start [$box xMin]
    set end [$box xMax]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    if {$end - $start < 2 * $tap_width} {
        odb::dbRow_destroy $row
        continue
    }
    set taps {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $start && $x < $end} { lappend taps $x }
        }
    }
    set covered $start
    foreach next [concat [lsort -integer $taps] [expr {$end + $reach}]] {
        while {$covered < min($next - $reach, $end)} {
            set spot [expr {min($covered + $reach, $end - $tap_width, $next - $tap_width)}]
            set spot [expr {$start + ($spot - $start) / $site * $site}]
            set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $spot $y
            $tap setPlacementStatus LOCKED
            incr added
            set covered [expr {$spot + $tap_width + $reach}]
        }
        set covered [expr {max($covered, $next + $tap_width + $reach)}]
    }
}
utl::info FLW 910 "Added $added taps to rows the tap command left uncovered."
