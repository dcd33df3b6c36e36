# LAYER CAPACITY
# Over the lanes only M6 and M7 are free, and they carry the pass-through
# bus and the supply straps. The platform's 25% reduction is meant for pin
# access on the lower layers, and on M6 it left 22 gcells over lane 2 one
# track short for the bus's jogs toward station 1.
set_global_routing_layer_adjustment M6-M7 0.0
