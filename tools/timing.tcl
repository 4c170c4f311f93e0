# Timing of the repair sessions

# Time the inputs of a gate that share one net one at a time, as sign-off does
# The router's default takes them as switching together, which reads some hold
# paths through an AO32 or a full adder up to 6 ps short.
set_joint_inputs 0

# Repair only the hold ends that miss their margin, where a step asks for it
# The router's hold repair otherwise pads ends that meet hold narrowly.
set ::hold_repair_missed_only {-hold_missed_only}
