# Tie cell padding

# Keep conb_1 and and2_0 one site away from their neighbours, since some
# cells beside them (o21ai_0 among them) break the npc.2 spacing rule.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
