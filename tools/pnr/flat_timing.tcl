# Flat timing takes the inputs of a gate one by one, as sign-off's timer does
# at each level and as the views are written. With joint inputs the four hubs'
# sum_valid, one signal into an OR4x1 of the center, made that gate 11.5 ps
# faster at FF for the earliest of the four, whose partners come 28 to 36 ps
# after it at the earliest, and hold into key_used read 2.7 ps short
# (record_1_2).
set_joint_inputs 0
