source [file join [file dirname [info script]] modes.tcl]

# LAYERS
# Detailed routing slows down most where Metal2 is crowded, so global routes leave the lower layers
# the most room. The placement kept the flat adjustment of the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
