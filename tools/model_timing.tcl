# Timing models as the sign-off's timer times them: each input of a gate alone
set_joint_inputs 0
