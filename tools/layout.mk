# PLACE AND ROUTE
# The flow's stages run in laypnr, which takes OpenROAD's command line and Tcl.
LAYOUT_EXE = /usr/local/bin/laypnr
