# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
# met5 carries only the grid. The adjustments are set here and not in FASTROUTE_TCL, because the
# placer reads those too and inflates the cells of a flat block. met3 and met4 keep every track,
# since a routing cell holds only a few of them between the met4 straps and any adjustment takes
# a whole track away.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0
