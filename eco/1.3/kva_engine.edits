# Release 1.3 on the 1.2 layout: ARCACHE and ARPROT taken with the read's address.
# connect INSTANCE PIN NET puts a pin on another net, and spare MODULE ROLE PIN=NET... a free cell
# of that role in a spare module. A net new:NAME is made as eco_NAME.

# ID reads revision 3: bit 0 back on the address decode, as in 1.1
connect _48239_ B _11600_

# issue in three branches, each buffered beside the registers that it feeds
# net2931 is the walker's issue inverted (from _10728_). One inverter pair drove all seven
# registers at first, and its nets broke the slew limit at the slow corner (0.36 ns at 0.32).
spare spare_7 invx2 A=net2931 Y=new:read_issue_south
spare spare_7 invx2 A=new:read_issue_south Y=new:read_issue_n_south
spare spare_53 invx2 A=net2931 Y=new:read_issue_west
spare spare_53 invx2 A=new:read_issue_west Y=new:read_issue_n_west
spare spare_17 invx2 A=new:read_issue_south Y=new:read_issue_n_north
spare spare_17 invx2 A=new:read_issue_n_north Y=new:read_issue_north

# main reset, from net4967, a copy of it
spare spare_1 invx2 A=net4967 Y=new:read_reset_n
spare spare_1 invx2 A=new:read_reset_n Y=new:read_reset

# Each register holds its bit as the RTL does: the hold mux works on the complements, from the
# main copy's QN and the spare flop's QN, and a spare inverter drives the port's buffer.

# ARCACHE[0]: AXI_ATTR bit 0, reset to 1
spare spare_9 ao22x1 A1=new:read_issue_north A2=_06946_ B1=new:read_issue_n_north B2=new:read_attr_0_n Y=new:read_attr_0_next_n
spare spare_9 nand2x1 A=new:read_attr_0_next_n B=new:read_reset_n Y=new:read_attr_0_d
spare spare_9 dffasrhqnx1 D=new:read_attr_0_d QN=new:read_attr_0_n
spare spare_9 invx2 A=new:read_attr_0_n Y=new:read_attr_0
connect rebuffer2767 A new:read_attr_0

# ARCACHE[1]: AXI_ATTR bit 1, reset to 1
# This module's inverters serve release 1.2, so a NOR2 with its other input low drives the port.
spare spare_10 ao22x1 A1=new:read_issue_north A2=_06947_ B1=new:read_issue_n_north B2=new:read_attr_1_n Y=new:read_attr_1_next_n
spare spare_10 nand2x1 A=new:read_attr_1_next_n B=new:read_reset_n Y=new:read_attr_1_d
spare spare_10 dffasrhqnx1 D=new:read_attr_1_d QN=new:read_attr_1_n
spare spare_10 nor2x1 A=new:read_attr_1_n B=spare_10_tie_low Y=new:read_attr_1
connect rebuffer2768 A new:read_attr_1

# ARCACHE[2]: AXI_ATTR bit 2, reset to 0
spare spare_8 ao22x1 A1=new:read_issue_south A2=_06948_ B1=new:read_issue_n_south B2=new:read_attr_2_n Y=new:read_attr_2_next_n
spare spare_8 nor2x1 A=new:read_attr_2_next_n B=new:read_reset Y=new:read_attr_2_d
spare spare_8 dffasrhqnx1 D=new:read_attr_2_d QN=new:read_attr_2_n
spare spare_8 invx2 A=new:read_attr_2_n Y=new:read_attr_2
connect rebuffer2769 A new:read_attr_2

# ARCACHE[3]: AXI_ATTR bit 3, reset to 0
spare spare_2 ao22x1 A1=new:read_issue_west A2=_06949_ B1=new:read_issue_n_west B2=new:read_attr_3_n Y=new:read_attr_3_next_n
spare spare_2 nor2x1 A=new:read_attr_3_next_n B=new:read_reset Y=new:read_attr_3_d
spare spare_2 dffasrhqnx1 D=new:read_attr_3_d QN=new:read_attr_3_n
spare spare_2 invx2 A=new:read_attr_3_n Y=new:read_attr_3
connect rebuffer2770 A new:read_attr_3

# ARPROT[0]: AXI_ATTR bit 4, reset to 0
spare spare_18 ao22x1 A1=new:read_issue_north A2=_06950_ B1=new:read_issue_n_north B2=new:read_attr_4_n Y=new:read_attr_4_next_n
spare spare_18 nor2x1 A=new:read_attr_4_next_n B=new:read_reset Y=new:read_attr_4_d
spare spare_18 dffasrhqnx1 D=new:read_attr_4_d QN=new:read_attr_4_n
spare spare_18 invx2 A=new:read_attr_4_n Y=new:read_attr_4
connect rebuffer2771 A new:read_attr_4

# ARPROT[1]: AXI_ATTR bit 5, reset to 1
spare spare_3 ao22x1 A1=new:read_issue_west A2=_06951_ B1=new:read_issue_n_west B2=new:read_attr_5_n Y=new:read_attr_5_next_n
spare spare_3 nand2x1 A=new:read_attr_5_next_n B=new:read_reset_n Y=new:read_attr_5_d
spare spare_3 dffasrhqnx1 D=new:read_attr_5_d QN=new:read_attr_5_n
spare spare_3 invx2 A=new:read_attr_5_n Y=new:read_attr_5
connect rebuffer2772 A new:read_attr_5

# ARPROT[2]: AXI_ATTR bit 6, reset to 0
spare spare_16 ao22x1 A1=new:read_issue_south A2=_06952_ B1=new:read_issue_n_south B2=new:read_attr_6_n Y=new:read_attr_6_next_n
spare spare_16 nor2x1 A=new:read_attr_6_next_n B=new:read_reset Y=new:read_attr_6_d
spare spare_16 dffasrhqnx1 D=new:read_attr_6_d QN=new:read_attr_6_n
spare spare_16 invx2 A=new:read_attr_6_n Y=new:read_attr_6
connect rebuffer2773 A new:read_attr_6
