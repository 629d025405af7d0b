# FIRST VIEW FLAG, A METAL-ONLY FIX OF RELEASE 4.0
# The patched copy's netlist and the layout of the fix's stages, made from
# release 4.0's routed database by reconnecting spare cells (make fix-gds
# ECO=first_view).
[files]
synth = "build/eco/first_view/synth/harissa_bde.v"
def = "build/flow/results/asap7/harissa_bde/first_view/6_final.def"
gds = "build/flow/results/asap7/harissa_bde/first_view/6_final.gds"

# FROZEN
# Against release 4.0's routed database, whose digest the fix's first stage
# compares with the record run's. The fix routes its nets on M2 to M4. Two of
# the existing nets that it loads, view_done's and the reset branch's, had
# wiring on M5, which goes with their new route, so M5 and V4 change too;
# every layer from M6 up stays as it was. M1 changes by the vias onto the
# spares' pins.
[frozen]
start = "build/flow/results/asap7/harissa_bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_g06_dff_0"]
reason = "spare_g06_dff_0 holds first_view and is the one new sink of the tree, on the ungated leaf clknet_leaf_148_core_clk that clocks 13 of u_seq's out_data registers; the spare was placed and tied in release 4.0 and only its pins were connected"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[timing.analog_port]]
name = ["phy_refclk", "phy_rxp", "phy_rxn"]
reason = "the PHY's reference clock and serial pair reach its own pins unbuffered, each by a straight wire from a port on the south edge directly below the pin"

# POWER
# The M9 bump sites, 40 um apart on each rail (on every other strap), as the
# pin stage of the flow lists them in its bump_sites.toml report.
[power]
sources.VDD = [["M9", 54.000, 20.0], ["M9", 54.000, 60.0], ["M9", 54.000, 100.0], ["M9", 54.000, 140.0], ["M9", 54.000, 180.0], ["M9", 54.000, 220.0], ["M9", 94.000, 20.0], ["M9", 94.000, 60.0], ["M9", 94.000, 100.0], ["M9", 94.000, 140.0], ["M9", 94.000, 180.0], ["M9", 94.000, 220.0], ["M9", 134.000, 20.0], ["M9", 134.000, 60.0], ["M9", 134.000, 100.0], ["M9", 134.000, 140.0], ["M9", 134.000, 180.0], ["M9", 134.000, 220.0], ["M9", 174.000, 20.0], ["M9", 174.000, 60.0], ["M9", 174.000, 100.0], ["M9", 174.000, 140.0], ["M9", 174.000, 180.0], ["M9", 174.000, 220.0], ["M9", 214.000, 20.0], ["M9", 214.000, 60.0], ["M9", 214.000, 100.0], ["M9", 214.000, 140.0], ["M9", 214.000, 180.0], ["M9", 214.000, 220.0], ["M9", 254.000, 20.0], ["M9", 254.000, 60.0], ["M9", 254.000, 100.0], ["M9", 254.000, 140.0], ["M9", 254.000, 180.0], ["M9", 254.000, 220.0], ["M9", 294.000, 20.0], ["M9", 294.000, 60.0], ["M9", 294.000, 100.0], ["M9", 294.000, 140.0], ["M9", 294.000, 180.0], ["M9", 294.000, 220.0]]
sources.VSS = [["M9", 44.000, 20.0], ["M9", 44.000, 60.0], ["M9", 44.000, 100.0], ["M9", 44.000, 140.0], ["M9", 44.000, 180.0], ["M9", 44.000, 220.0], ["M9", 84.000, 20.0], ["M9", 84.000, 60.0], ["M9", 84.000, 100.0], ["M9", 84.000, 140.0], ["M9", 84.000, 180.0], ["M9", 84.000, 220.0], ["M9", 124.000, 20.0], ["M9", 124.000, 60.0], ["M9", 124.000, 100.0], ["M9", 124.000, 140.0], ["M9", 124.000, 180.0], ["M9", 124.000, 220.0], ["M9", 164.000, 20.0], ["M9", 164.000, 60.0], ["M9", 164.000, 100.0], ["M9", 164.000, 140.0], ["M9", 164.000, 180.0], ["M9", 164.000, 220.0], ["M9", 204.000, 20.0], ["M9", 204.000, 60.0], ["M9", 204.000, 100.0], ["M9", 204.000, 140.0], ["M9", 204.000, 180.0], ["M9", 204.000, 220.0], ["M9", 244.000, 20.0], ["M9", 244.000, 60.0], ["M9", 244.000, 100.0], ["M9", 244.000, 140.0], ["M9", 244.000, 180.0], ["M9", 244.000, 220.0], ["M9", 284.000, 20.0], ["M9", 284.000, 60.0], ["M9", 284.000, 100.0], ["M9", 284.000, 140.0], ["M9", 284.000, 180.0], ["M9", 284.000, 220.0]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register and store word is 32 bits wide at a word-aligned byte address: an access selects its word by address bits 17:2 and its bytes by s_axil_wstrb, so the two low address bits carry nothing (interface description, address map)"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "serdes_rx_phy"
lef = "views/serdes_rx_phy.lef"
lib = { slow = "views/serdes_rx_phy_ss.lib", typical = "views/serdes_rx_phy_tt.lib", fast = "views/serdes_rx_phy_ff.lib" }
model = ["views/serdes_rx_phy_model.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously outside the block and released through the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_axil.link_run", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the receiver domain is reset by link_run and the core reset through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy/rx_lock", "u_phy/status*"]
reason = "the PHY's lock and status change with no relation to any clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_count.write_gray", "u_count.rx_release"]
reason = "the FIFO's Gray-coded write pointer and the receiver's ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_count.fifo_entry"]
to = ["u_count.entry"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"

# FAULTS
# The flag's planted faults, patches of the change's RTL patch, from which
# make eco-copy writes the copy again.
[[fault]]
patch = "eco/first_view/faults/first_view_second_view.patch"
build = "make eco-copy ECO=first_view"
fails = "bench"

[[fault]]
patch = "eco/first_view/faults/first_view_no_reset.patch"
build = "make eco-copy ECO=first_view"
fails = "bench"

[[fault]]
patch = "eco/first_view/faults/first_view_beat1.patch"
build = "make eco-copy ECO=first_view"
fails = "bench"

# HAND-OFF VIEWS
# The committed abstract is release 4.0's and must come out byte-identical;
# the timing models are the fix's, written by make fix-views.
[[rebuilt]]
committed = "views/harissa_bde.lef"
built = "build/eco/first_view/views/harissa_bde.lef"

[[rebuilt]]
committed = "views/first_view/harissa_bde_ss.lib"
built = "build/eco/first_view/views/harissa_bde_ss.lib"

[[rebuilt]]
committed = "views/first_view/harissa_bde_tt.lib"
built = "build/eco/first_view/views/harissa_bde_tt.lib"

[[rebuilt]]
committed = "views/first_view/harissa_bde_ff.lib"
built = "build/eco/first_view/views/harissa_bde_ff.lib"
