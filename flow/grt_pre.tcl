# Global route, before routing

# Keep tie cells off their neighbours, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
