include = "signoff/harissa_bde.limits.toml"
design = "design.json"
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/synth/harissa_bde.v"
def = "build/flow/results/asap7/harissa_bde/base/6_final.def"
gds = "build/flow/results/asap7/harissa_bde/base/6_final.gds"

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
