# A view is written as sign-off times the routed level: by the Liberty tables on
# the extracted wires, without the aim that the stages keep in the database, and
# with the inputs of a gate timed one by one. With the aim, the tile's
# clock-to-output arcs at SS came out up to 64.8 ps later than sign-off's timer
# reads the routed tile. With joint inputs, paths through gates that take one
# signal on two inputs (OA331, AO33) read up to 9.1 ps slower at the top.
set_signoff_aim -off
set_joint_inputs 0
