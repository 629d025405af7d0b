# ROUTING OF A METAL-ONLY FIX
# A scratch session from the fix's DEF. Every net that the fix leaves alone is
# made special, its wiring turned into special wires, so that the router
# treats it as fixed metal. The router otherwise moves neighbouring nets and
# clock trunks, whatever their wire type or dont_touch. Only the nets in
# FIX_NETS are routed, on FIX_BOTTOM_LAYER to FIX_TOP_LAYER, and the DEF
# written here serves only to take their wiring from.
foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set fix_nets {}
set file [open $::env(FIX_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    dict set fix_nets $name 1
}
close $file

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
dict for {name value} $fix_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        utl::error FLW 1017 "Fix net $name is missing, special or still wired."
    }
}
utl::info FLW 1018 "$held nets held as special wiring, [dict size $fix_nets] to route."

# ROUTING
set_routing_layers -signal $::env(FIX_BOTTOM_LAYER)-$::env(FIX_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(FIX_BOTTOM_LAYER) -top_routing_layer $::env(FIX_TOP_LAYER) \
    -output_drc $::env(FIX_DRC_REPORT) -verbose 1

set markers 0
if {[file exists $::env(FIX_DRC_REPORT)]} {
    set file [open $::env(FIX_DRC_REPORT)]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" [string trim $line]]} { incr markers }
    }
    close $file
}
foreach name [dict keys $fix_nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} { utl::error FLW 1019 "Fix net $name was not routed." }
}
utl::info FLW 1020 "Detailed routing left $markers markers."
if {$markers > 0} { utl::error FLW 1021 "The fix's routing is not clean." }
write_def $::env(FIX_ROUTED_DEF)
