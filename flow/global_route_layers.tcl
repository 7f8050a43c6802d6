# Global routing capacity by layer
# The first global route of the scan-stitched design (run m2a) ended with 18
# overflows, all in the gcells at the pin faces of the two stream buffers beside the
# middle north channel (M4 8, M6 9, M7 1), while M6 and M7 were 11% and 7% used.
# The stock 25% reserve stays on M2 and M3, where cell pins sit, and is lowered above.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
