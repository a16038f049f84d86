# Global-route layer adjustments

# Set from the track trial (runs/tracks_01.rst). A 543 um stretch of band H1 routed clean in detail with no
# adjustment and with these figures, and in its densest tiles the router used 67% to 76% of the met1 tracks,
# 62% to 65% of met2 and 90% of met3, against the 67%, 87% and 94% that global route counts as free.
# Band B globally routed clean with no adjustment still had 10,961 violations after five detailed rounds, and
# with these figures its global route overflows instead. Met4 carried too little traffic in the bands to be
# measured, so its figure stays. They are set before global routing only, because the placer reads them too and
# then inflates cells.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
