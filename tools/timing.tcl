# Timing of the repair sessions

# Time the inputs of a gate that share one net one at a time, as sign-off does
# The router's default takes them as switching together, which reads some hold
# paths through an AO32 or a full adder up to 6 ps short.
set_joint_inputs 0
