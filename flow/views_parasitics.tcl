# Parasitics of the routed design, extracted from its DEF as sign-off does.
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# set_layer_rc takes its units from a Liberty library. Of the layer values
# only those of the vias count here: wires take theirs from the rules file.
read_liberty [lindex $::env(VIEWS_LIBS) 0]
source $::env(VIEWS_LAYER_RC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
