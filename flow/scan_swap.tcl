source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(FLOW_DIR)/area.tcl

# Each plain flop becomes the scan flop of the same drive, with its scan
# enable on scan_en and its scan input left for the stitch after the first
# placement. The reset synchronizers' flops have an asynchronous reset, which
# no scan flop of the kit has, so they stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} { continue }
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[$master getType] eq "CORE" && [$master isSequential]} { dict incr kept [$master getName] }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

utl::info FLW 940 "Swapped $swapped flops for scan flops."
dict for {master count} $kept {
    utl::info FLW 941 "Kept $count $master out of the chains."
}
orfs_write_db $::env(RESULTS_DIR)/2_5_scan_swap.odb
