# Global routing: signals on Metal2 to Metal5, Metal1 for pin access only
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
