# Global routing keeps more spare capacity on Metal2 and Metal3, where pin access
# crowds, than the placer was told. The placer would inflate cells by as much.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
