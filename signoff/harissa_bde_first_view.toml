include = ["signoff/harissa_bde.limits.toml", "signoff/first_view.toml"]
name = "harissa_bde-first_view"
design = "build/eco/first_view/design.json"
related_clocks = [["axi_clk", "core_clk"]]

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
