# Compare points at which release 1.3's metal change differs from the 1.2 netlist, as the equivalence proof names them
axi_arcache[0]
axi_arcache[1]
axi_arcache[2]
axi_arcache[3]
axi_arprot[0]
axi_arprot[1]
axi_arprot[2]
u_ring_node.snapshot[0]$_DFFE_PP_:data
