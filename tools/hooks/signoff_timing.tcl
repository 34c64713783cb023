# Gate inputs for sign-off timing

# time the inputs of a gate that carry one signal one at a time, as
# sign-off's timer does, not as switching together
set_joint_inputs 0
