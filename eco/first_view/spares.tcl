# FIRST VIEW FLAG ON SPARE CELLS
# The patched netlist differs from release 4.0's by one register in u_seq and
# the logic of beat 0 bit 63, mapped here onto cluster g06, which lies among
# u_seq's result registers. The spare flop holds first_view itself, so its QN
# gives the inverse:
#   first_view_next = !(rst_n & (view_done | !first_view))
#   out_data[63] D  = old D | !(!update_valid | second_beat | !first_view)
# While out_data loads beat 0 the old D is 0, and otherwise the new term is 0.
# Each existing net that the fix loads is routed again whole, so the nets are
# chosen among those with no wiring above M4 where one exists: update_valid
# is taken inverted from its register, and second_beat from rebuffer3154.
# view_done and the reset have no such net near the cluster, and their
# wiring on M5 is routed again below it.

# EXISTING NETS
# The leaf is ungated and clocks 13 of u_seq's out_data registers. The reset
# net is the branch of the core reset tree that already resets update_valid.
set leaf [pin_net clkbuf_leaf_148_core_clk Y]
set reset [pin_net rebuffer3025 Y]
set view_done_n [pin_net {u_seq.view_done$_DFF_P_} QN]
set second_beat [pin_net rebuffer3154 Y]
set update_valid_n [pin_net {u_seq.update_valid$_DFF_P_} QN]
set bit63_old [pin_net {u_seq.out_data[63]$_DFFE_PP_} D]

fix_clock spare_g06_dff_0 $leaf
fix_reset $reset

# REGISTER
fix_pin spare_g06_dff_0 CLK $leaf
fix_pin spare_g06_dff_0 D first_view_next
fix_pin spare_g06_dff_0 QN first_view_n
fix_pin spare_g06_inv_0 A $view_done_n
fix_pin spare_g06_inv_0 Y first_view_done
fix_pin spare_g06_oai22_0 A1 first_view_done
fix_pin spare_g06_oai22_0 A2 first_view_n
fix_pin spare_g06_oai22_0 B1 $reset
fix_pin spare_g06_oai22_0 B2 $reset
fix_pin spare_g06_oai22_0 Y first_view_next

# BEAT 0 BIT 63
fix_pin spare_g06_nor2_0 A $second_beat
fix_pin spare_g06_nor2_0 B first_view_n
fix_pin spare_g06_nor2_0 Y first_view_ready
fix_pin spare_g06_inv2_0 A first_view_ready
fix_pin spare_g06_inv2_0 Y first_view_busy
fix_pin spare_g06_nor2_1 A $update_valid_n
fix_pin spare_g06_nor2_1 B first_view_busy
fix_pin spare_g06_nor2_1 Y first_view_load
fix_pin spare_g06_or2_0 A $bit63_old
fix_pin spare_g06_or2_0 B first_view_load
fix_pin spare_g06_or2_0 Y first_view_bit
fix_pin {u_seq.out_data[63]$_DFFE_PP_} D first_view_bit
