# Inputs of one gate that carry one signal are timed one by one, as sign-off's timer does. laypnr's default
# times them as switching together, an input and its inverse too, which made the earliest delays of the
# views shorter than sign-off's (record Hand-off timing model).
set_joint_inputs 0
