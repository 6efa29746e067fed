# Spare flops of release 1.3 and the RTL registers that they stand for, as synthesis names them;
# the equivalence proof takes a copy of the netlist renamed so as a hint
spare_9_dffasrhqnx1_10 u_walker.read_attr[0]$_DFFE_PP_
spare_10_dffasrhqnx1_10 u_walker.read_attr[1]$_DFFE_PP_
spare_8_dffasrhqnx1_10 u_walker.read_attr[2]$_DFFE_PP_
spare_2_dffasrhqnx1_10 u_walker.read_attr[3]$_DFFE_PP_
spare_18_dffasrhqnx1_10 u_walker.read_attr[4]$_DFFE_PP_
spare_3_dffasrhqnx1_10 u_walker.read_attr[5]$_DFFE_PP_
spare_16_dffasrhqnx1_10 u_walker.read_attr[6]$_DFFE_PP_
