# LAYER ADJUSTMENTS
# The spine's cells need M2 and M3 for pin access, so those keep the most room
# for the detailed router. The long buses across the spine and over the
# partitions run on M4 to M7, where few pins break the tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# CLOCK LAYERS
# The drawn trunk and the tree's inner nets go on M6 and M7 only. Below M6
# the partitions and the SRAMs block every track, so on M4 and M5 the router
# took the arms and legs round them through the crowded side channels, up to
# 174 um for a 100 um leg. The leaf nets keep M2 to M7 for pin access.
set_routing_layers -clock M6-M7
