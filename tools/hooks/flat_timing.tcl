# Flat timing settings

# Time each input of a gate alone, as sign-off's timer does. The layout tool
# otherwise takes inputs that carry one signal as switching together. In
# functional mode it did so at the full adders fed by the check's stage 8
# registers whose D is tied low, and on t27 with p13 it read their path to
# chk_flag 28.1 ps later than sign-off's timer on the same parasitics.
set_joint_inputs 0
