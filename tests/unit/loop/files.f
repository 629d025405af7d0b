rtl/bde_mac.sv
rtl/bde_recip.sv
rtl/bde_loop_mul.sv
rtl/bde_bin.sv
rtl/bde_solver.sv
tests/unit/loop/tb_loop.sv
