include = ["signoff/harissa_bde-1g.limits.toml", "signoff/first_view.toml"]
name = "harissa_bde-1g-first_view"
design = "build/eco/first_view/design_1g.json"
related_clocks = [["axi_clk", "core_clk"]]

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]
