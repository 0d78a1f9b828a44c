# Global routing adjustments

# Give Metal4 more room
# The vertical channel between the parity macros overflowed by one track on
# Metal4 at the floorplan's adjustment of 0.15.
set_global_routing_layer_adjustment Metal4 0.10
