# TIMING MODEL SESSION
# laypnr's default, set_joint_inputs 1, lets a gate whose inputs carry one signal switch them
# together on the early side. At u_input._330_ (a221oi) those inputs are a select and its
# inverse, which never switch alike, and the model's hold at s_axis_tvalid came out 49 ps
# (slow) and 23 ps (fast) above the block's. Each arc is timed on its own, as sign-off does.
set_joint_inputs 0
