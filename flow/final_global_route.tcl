# M6 is the only horizontal layer over the north macros, where a tenth of its nine tracks a gcell rounds to a
# whole track, and M4 carries the pins of the FIFO memories, at whose faces the rest of the overflow lay, so the
# final revision's global route keeps no reserve on either
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M6 0
