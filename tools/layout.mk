# PLACE AND ROUTE
# The flow's stages run in laypnr, which takes OpenROAD's command line and Tcl.
LAYOUT_EXE = /usr/local/bin/laypnr

# Commands that make the router's timer read a design as sign-off does, for the
# timing models of make views.
LAYOUT_SIGNOFF_TIMING = $(CURDIR)/tools/signoff_timing.tcl
