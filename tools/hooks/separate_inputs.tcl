# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer times them. By default
# they are timed as switching together, and the model writer does so even where one follows the other by
# tens of picoseconds.
set_joint_inputs 0
