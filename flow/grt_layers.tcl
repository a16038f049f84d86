# Global-route layer adjustments

# Reserve a quarter of met1 and a fifth of met2 for pin access and the rails, and a tenth of met3 and met4.
# On place 09's database the first five rounds left 51,270 of overflow with 0.45 and 0.35 on met1 and met2,
# 56,314 after thirty rounds, 28,593 with the kit's 0.2 on every layer and 25,154 with these figures (place 11).
# They are set before global routing only, because the placer reads them too and then inflates cells.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
