# Compare points at which release 1.2's metal change differs from the 1.1 netlist, as the equivalence proof names them
u_ring_cdc.axi_attr[5]$_DFFE_PP_:data
u_ring_node.axi_attr[5]$_DFFE_PP_:data
u_ring_node.snapshot[0]$_DFFE_PP_:data
u_ring_node.snapshot[1]$_DFFE_PP_:data
