[vars]
variant = "base"

[files]
synth = "build/synth/harissa_bde.v"
def = "build/flow/results/asap7/harissa_bde/$variant/6_final.def"
gds = "build/flow/results/asap7/harissa_bde/$variant/6_final.gds"

[[timing.analog_port]]
name = ["phy_refclk", "phy_rxp", "phy_rxn"]
reason = "the PHY's reference clock and serial pair reach its own pins unbuffered, each by a straight wire from a port on the south edge directly below the pin"

# POWER
# The M9 bump sites, 40 um apart on each rail (on every other strap), as the
# pin stage of the flow lists them in its bump_sites.toml report; the layout
# check fails where the two differ.
[power]
sources.VDD = [["M9", 59.000, 20.0], ["M9", 59.000, 60.0], ["M9", 59.000, 100.0], ["M9", 59.000, 140.0], ["M9", 59.000, 180.0], ["M9", 59.000, 220.0], ["M9", 99.000, 20.0], ["M9", 99.000, 60.0], ["M9", 99.000, 100.0], ["M9", 99.000, 140.0], ["M9", 99.000, 180.0], ["M9", 99.000, 220.0], ["M9", 139.000, 20.0], ["M9", 139.000, 60.0], ["M9", 139.000, 100.0], ["M9", 139.000, 140.0], ["M9", 139.000, 180.0], ["M9", 139.000, 220.0], ["M9", 179.000, 20.0], ["M9", 179.000, 60.0], ["M9", 179.000, 100.0], ["M9", 179.000, 140.0], ["M9", 179.000, 180.0], ["M9", 179.000, 220.0], ["M9", 219.000, 20.0], ["M9", 219.000, 60.0], ["M9", 219.000, 100.0], ["M9", 219.000, 140.0], ["M9", 219.000, 180.0], ["M9", 219.000, 220.0], ["M9", 259.000, 20.0], ["M9", 259.000, 60.0], ["M9", 259.000, 100.0], ["M9", 259.000, 140.0], ["M9", 259.000, 180.0], ["M9", 259.000, 220.0], ["M9", 299.000, 20.0], ["M9", 299.000, 60.0], ["M9", 299.000, 100.0], ["M9", 299.000, 140.0], ["M9", 299.000, 180.0], ["M9", 299.000, 220.0]]
sources.VSS = [["M9", 49.000, 20.0], ["M9", 49.000, 60.0], ["M9", 49.000, 100.0], ["M9", 49.000, 140.0], ["M9", 49.000, 180.0], ["M9", 49.000, 220.0], ["M9", 89.000, 20.0], ["M9", 89.000, 60.0], ["M9", 89.000, 100.0], ["M9", 89.000, 140.0], ["M9", 89.000, 180.0], ["M9", 89.000, 220.0], ["M9", 129.000, 20.0], ["M9", 129.000, 60.0], ["M9", 129.000, 100.0], ["M9", 129.000, 140.0], ["M9", 129.000, 180.0], ["M9", 129.000, 220.0], ["M9", 169.000, 20.0], ["M9", 169.000, 60.0], ["M9", 169.000, 100.0], ["M9", 169.000, 140.0], ["M9", 169.000, 180.0], ["M9", 169.000, 220.0], ["M9", 209.000, 20.0], ["M9", 209.000, 60.0], ["M9", 209.000, 100.0], ["M9", 209.000, 140.0], ["M9", 209.000, 180.0], ["M9", 209.000, 220.0], ["M9", 249.000, 20.0], ["M9", 249.000, 60.0], ["M9", 249.000, 100.0], ["M9", 249.000, 140.0], ["M9", 249.000, 180.0], ["M9", 249.000, 220.0], ["M9", 289.000, 20.0], ["M9", 289.000, 60.0], ["M9", 289.000, 100.0], ["M9", 289.000, 140.0], ["M9", 289.000, 180.0], ["M9", 289.000, 220.0]]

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
[[fault]]
patch = "tests/faults/late_update.patch"
fails = "bench"

# RAY_FLAGS read with its two fields swapped.
[[fault]]
patch = "tests/faults/ray_flags_swap.patch"
fails = "bench"

# Entry 5 of the exponential table's slope one unit steeper.
[[fault]]
patch = "tests/faults/exp_slope.patch"
fails = "bench"

# HAND-OFF VIEWS
# The committed abstract and timing models against those that make views writes
# from the routed design.
[[rebuilt]]
committed = "views/harissa_bde.lef"
built = "build/views/harissa_bde.lef"

[[rebuilt]]
committed = "views/harissa_bde_ss.lib"
built = "build/views/harissa_bde_ss.lib"

[[rebuilt]]
committed = "views/harissa_bde_tt.lib"
built = "build/views/harissa_bde_tt.lib"

[[rebuilt]]
committed = "views/harissa_bde_ff.lib"
built = "build/views/harissa_bde_ff.lib"
