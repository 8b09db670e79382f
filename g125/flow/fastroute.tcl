# Global routing layers, 125 MHz speed grade

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Reserve most of Metal2 for pin access and part of Metal3, because detailed
# routing slows down sharply once Metal2 is crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
