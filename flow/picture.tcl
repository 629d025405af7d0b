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

set die [[ord::get_db_block] getDieArea]
save_image -width $::env(PICTURE_WIDTH) -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(PICTURE_PNG)
exit
