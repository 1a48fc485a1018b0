# ============================================================================
# model_options.tcl
# laypnr settings of the timing model sessions
# ============================================================================

# Inputs of one gate that carry one signal are timed one at a time, as
# sign-off's timer (OpenSTA) times them. By default laypnr takes them as
# switching together, which shortens early delays. On release 1.5 that made
# the slow model's out_ready hold 40.5 ps worse than flat timing, 33 ps of it
# at one sg13g2_a22oi_1 whose A1 and B2 come from one net.
set_joint_inputs 0
