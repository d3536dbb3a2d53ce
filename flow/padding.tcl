# Tie cell padding

# Keep conb_1 one site away from its neighbours, since some cells beside it
# break the npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
