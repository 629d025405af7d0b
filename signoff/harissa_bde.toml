include = "signoff/harissa_bde.limits.toml"
design = "design.json"

[files]
synth = "build/synth/harissa_bde.v"
def = "build/flow/results/asap7/harissa_bde/base/6_final.def"
gds = "build/flow/results/asap7/harissa_bde/base/6_final.gds"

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

# FAULTS
[[fault]]
patch = "tests/faults/late_update.patch"
fails = "bench"
