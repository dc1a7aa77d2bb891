# Global routing capacity by layer
# The memory pin channels (Metal3, Metal5) and the middle of the die
# (Metal4, Metal5) are the tightest spots. With a reserve of 0.1 a full
# route still left one or two gcell edges over capacity, and detailed
# routing closed either way, so the upper layers keep a small reserve. The
# placer has already used the flat adjustment of the floorplan.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3-Metal5 0.05
