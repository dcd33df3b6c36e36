# LAYER CAPACITY
# Over the lanes only M6 and M7 are free, and they carry the pass-through
# bus and the supply straps. The platform's 25% reduction is meant for pin
# access on the lower layers, and on M6 it left 22 gcells over lane 2 one
# track short for the bus's jogs toward station 1.
set_global_routing_layer_adjustment M6-M7 0.0

# SETUP MARGIN
# Sign-off after routing read 57 ps less setup slack than repair at global
# route had left on the long wires into station 1 and the token slices
# (top_13: -1.3 ps at global route; top_14, same route: -58.2 ps at SS).
# Repair at global route aims 40 ps past zero.
set ::env(SETUP_SLACK_MARGIN) 40
