# Global-route layer adjustments

# Reserve more of met1 and met2, where the cell pins and the rails take tracks, and little of met3 and met4.
# A flat sky130hd block with six SRAMs routed globally with these figures, where the stock 0.2 on every layer
# left the lower layers crowded. They are set before global routing only, because the placer reads them too
# and then inflates cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
