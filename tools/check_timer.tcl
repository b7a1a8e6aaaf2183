# timer settings of the router for the project's own timing checks
# The sign-off timer takes the inputs of a gate that share one net one at a time, where the router
# by default lets them switch together and adds up to 5 ps to such a gate.
set_joint_inputs 0
