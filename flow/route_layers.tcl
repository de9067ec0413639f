source [file join [file dirname [info script]] tree_sdc.tcl]

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# capacity
# M2 and M3 also carry the cells' pin access, so they keep more of their tracks in reserve.
# The overflow of grt 14 lay over the count macros, where only M5 to M7 cross, so the upper
# layers keep less in reserve than the stock 0.2 (grt 14 had 0.35, 0.3 and 0.2).
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
