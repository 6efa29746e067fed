# Release 1.3 on the 1.2 layout: ARCACHE and ARPROT taken with the read's address.
# connect INSTANCE PIN NET puts a pin on another net, and spare MODULE ROLE PIN=NET... a free cell
# of that role in a spare module. A net new:NAME is made as eco_NAME.

# ID reads revision 3: bit 0 back on the address decode, as in 1.1
connect _48239_ B _11600_

# issue and main reset, buffered once for the seven registers
# net2931 is the walker's issue inverted (from _10728_) and net4967 a copy of the main reset.
spare spare_8 invx2 A=net2931 Y=new:read_issue
spare spare_8 invx2 A=new:read_issue Y=new:read_issue_n
spare spare_17 invx2 A=net4967 Y=new:read_reset_n
spare spare_17 invx2 A=new:read_reset_n Y=new:read_reset

# ARCACHE[0]: AXI_ATTR bit 0 (the inverter's output net2767) on issue, reset to 1
spare spare_9 ao22x1 A1=new:read_issue A2=net2767 B1=new:read_issue_n B2=new:read_attr_0 Y=new:read_attr_0_next
spare spare_9 nor2x1 A=new:read_attr_0_next B=new:read_reset Y=new:read_attr_0_d
spare spare_9 dffasrhqnx1 D=new:read_attr_0_d QN=new:read_attr_0
connect rebuffer2767 A new:read_attr_0

# ARCACHE[1]: AXI_ATTR bit 1 (the inverter's output net2768) on issue, reset to 1
spare spare_10 ao22x1 A1=new:read_issue A2=net2768 B1=new:read_issue_n B2=new:read_attr_1 Y=new:read_attr_1_next
spare spare_10 nor2x1 A=new:read_attr_1_next B=new:read_reset Y=new:read_attr_1_d
spare spare_10 dffasrhqnx1 D=new:read_attr_1_d QN=new:read_attr_1
connect rebuffer2768 A new:read_attr_1

# ARCACHE[2]: AXI_ATTR bit 2 (the inverter's output net2769) on issue, reset to 0
spare spare_17 ao22x1 A1=new:read_issue A2=net2769 B1=new:read_issue_n B2=new:read_attr_2 Y=new:read_attr_2_next
spare spare_17 nand2x1 A=new:read_attr_2_next B=new:read_reset_n Y=new:read_attr_2_d
spare spare_17 dffasrhqnx1 D=new:read_attr_2_d QN=new:read_attr_2
connect rebuffer2769 A new:read_attr_2

# ARCACHE[3]: AXI_ATTR bit 3 (the inverter's output net2770) on issue, reset to 0
spare spare_8 ao22x1 A1=new:read_issue A2=net2770 B1=new:read_issue_n B2=new:read_attr_3 Y=new:read_attr_3_next
spare spare_8 nand2x1 A=new:read_attr_3_next B=new:read_reset_n Y=new:read_attr_3_d
spare spare_8 dffasrhqnx1 D=new:read_attr_3_d QN=new:read_attr_3
connect rebuffer2770 A new:read_attr_3

# ARPROT[0]: AXI_ATTR bit 4 (the inverter's output net2771) on issue, reset to 0
spare spare_2 ao22x1 A1=new:read_issue A2=net2771 B1=new:read_issue_n B2=new:read_attr_4 Y=new:read_attr_4_next
spare spare_2 nand2x1 A=new:read_attr_4_next B=new:read_reset_n Y=new:read_attr_4_d
spare spare_2 dffasrhqnx1 D=new:read_attr_4_d QN=new:read_attr_4
connect rebuffer2771 A new:read_attr_4

# ARPROT[1]: AXI_ATTR bit 5 (the inverter's output net2772) on issue, reset to 1
spare spare_18 ao22x1 A1=new:read_issue A2=net2772 B1=new:read_issue_n B2=new:read_attr_5 Y=new:read_attr_5_next
spare spare_18 nor2x1 A=new:read_attr_5_next B=new:read_reset Y=new:read_attr_5_d
spare spare_18 dffasrhqnx1 D=new:read_attr_5_d QN=new:read_attr_5
connect rebuffer2772 A new:read_attr_5

# ARPROT[2]: AXI_ATTR bit 6 (the inverter's output net2773) on issue, reset to 0
spare spare_3 ao22x1 A1=new:read_issue A2=net2773 B1=new:read_issue_n B2=new:read_attr_6 Y=new:read_attr_6_next
spare spare_3 nand2x1 A=new:read_attr_6_next B=new:read_reset_n Y=new:read_attr_6_d
spare spare_3 dffasrhqnx1 D=new:read_attr_6_d QN=new:read_attr_6
connect rebuffer2773 A new:read_attr_6
