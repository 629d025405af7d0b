# PLACE AND ROUTE
# The flow's stages run in laypnr, which takes OpenROAD's command line and Tcl.
LAYOUT_EXE = /usr/local/bin/laypnr

# Commands that make the router's timer read a design as sign-off does, for the
# timing models of make views.
LAYOUT_SIGNOFF_TIMING = $(CURDIR)/tools/signoff_timing.tcl

# By default laypnr's hold repair also pads ends that already meet the hold
# margin, at every repair; the flow's hold repairs take this option so that
# only the ends that miss the margin get hold cells.
export LAYOUT_HOLD_REPAIR_ARGS = -hold_missed_only
