# Top, before global routing: a layer adjustment of 16% in place of the
# platform's 25%, over the same layers as the platform's fastroute.tcl. With
# 25%, the tree of commit 33bd91b left 4 tracks of overflow at the west edge
# after 60 extra iterations; with 16% its global route ended with none in 7.5
# minutes (runs/top-closure.rst). Set here, so that placement keeps the
# platform's figure.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.16
