# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_phy$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_phy$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and memories alike, and
# M8 and M9 from the bump sites down. M9 straps start east of the PHY's
# keep-out: the PHY's analog pair has M9 pins of its own, and nothing there
# needs a core strap. M6 and M8 run parallel, and vias stacked from M5 alone
# left 9% of drop, so sparse M7 straps join them. West of the first M9 strap
# the field, the PHY and the band's west end draw through M8 alone: at 1.6 um
# every 10 um that left 5.5% of drop at the PHY (runs/004), so M8 and M9 are
# 1.8 um wide (under the two-cut width of 1.805 um, with the 1 um spacing of
# wide metal) and M8 runs every 6 um, M9 every 20 um. The bump sites stay 40 um
# apart on each rail, on every other strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$::env(PDN_M7_PITCH) / 2 - 0.544}] \
    -pitch $::env(PDN_M7_PITCH) -offset 2
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing [expr {$::env(PDN_M8_PITCH) / 2 - 1.8}] \
    -pitch $::env(PDN_M8_PITCH) -offset 2

# The first M9 strap is centred on the first whole micrometre that keeps its
# west edge out of the keep-out.
set core [[ord::get_db_block] getCoreArea]
set phy_box [[[ord::get_db_block] findInst u_phy] getBBox]
set keepout_east [expr {[ord::dbu_to_microns [$phy_box xMax]] + $::env(FP_KEEPOUT)}]
set m9_offset [expr {ceil($keepout_east + 1.8 / 2) - [ord::dbu_to_microns [$core xMin]]}]
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing [expr {$::env(PDN_M9_PITCH) / 2 - 1.8}] \
    -pitch $::env(PDN_M9_PITCH) -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Their supply pins are M4 bars across the macro, taken up by the M5 straps.
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# PHY
# Its VDD and VSS are M7 straps, reached from the M8 straps above them.
define_pdn_grid -name phy -macro -instances u_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M7 M8}
