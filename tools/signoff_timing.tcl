# The router's timer counts a gate whose inputs carry one signal as switching
# them together, which sign-off does not. On the routed block that read the
# AO33 on the m_axis_res_tready path 9.5 ps slower at SS. The timing models
# are written with inputs timed one by one, so that they match sign-off.
set_joint_inputs 0
