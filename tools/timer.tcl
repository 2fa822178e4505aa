# ==============================================================================
# timer.tcl  layout timer settings that sign-off shares
# ==============================================================================

# Gate inputs timed one by one
# Timed as switching together, inputs from one cone read up to 34 ps later
# than at sign-off on the lanes' accumulate paths (tools/README.rst).
set_joint_inputs 0
