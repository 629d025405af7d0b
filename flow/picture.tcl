foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, the PHY and the cells; supply and signal wiring would grey the whole
# die at this size, unless PICTURE_ROUTING asks for the signal wires.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
# A routed design may show its signal wires (PICTURE_ROUTING 1) or its clock
# nets alone (clock), the supplies still hidden.
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING) eq "clock"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
} elseif {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
}
gui::set_display_controls "Misc/Detailed view" visible true

# Each cluster of instances whose names match PICTURE_MARK_PATTERN, such as
# the spare cells, gets a mark at its first cell: the instances themselves are
# too small to see at this size. Clusters are named by the part of the name
# before the last underscore and the word before it.
if {[info exists ::env(PICTURE_MARK_PATTERN)] && $::env(PICTURE_MARK_PATTERN) ne ""} {
    gui::set_display_controls "Misc/Labels" visible true
    set marked [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $::env(PICTURE_MARK_PATTERN) $name]} { continue }
        set cluster [join [lrange [split $name _] 0 1] _]
        if {[dict exists $marked $cluster]} { continue }
        dict set marked $cluster 1
        set box [$inst getBBox]
        gui::add_label [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] "+" center yellow
    }
}

set die [[ord::get_db_block] getDieArea]
save_image -width $::env(PICTURE_WIDTH) -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(PICTURE_PNG)
exit
