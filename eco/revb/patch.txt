# Revision B as gates on the spare cells of the cluster, against the eco database of either product.
#
#   net NAME INSTANCE/PIN     a net of the database, found by a pin on it; the nets are each
#                             product's own (nets_PRODUCT.txt), read ahead of this list
#   gate KIND PIN=NET ... [near=NET] [register=NAME]
#                             a spare of that kind (the role in its name) with its pins on these nets,
#                             taken nearest to the pins of the near net where one is named; a net not
#                             named by a net line is new, and a flip-flop's Q keeps its chain net,
#                             which the patch then names; a flip-flop's register is the patched RTL's
#                             register that it stands for, by which the proof pairs them
#   rewire INSTANCE/PIN NET   a pin of the database moved onto a net of the patch
#
# A pin left out keeps the group's low tie; high names the group's high tie. An o21ai with B1 high is
# a NOR2, and a mux2 with A0 low an AND2.
#
# The gates follow the patched RTL of u_registers: the read decodes and the OR into the read-data
# register's D pins, the write decode of CAND_STATUS, and the next state of NEW and MISSED. The
# decodes stand at the register port's registers and the rest at the read-data register. Where the
# two lie apart (the derivative's register port is at the south edge, 500 um away), the four nets
# between them are driven by buffers.

# address decodes at the register port
gate o21ai A1=address_7 A2=address_6 B1=high Y=upper_zero_a near=address_0
gate o21ai A1=address_5 A2=address_4 B1=high Y=upper_zero_b near=address_0
gate nand2 A=upper_zero_a B=upper_zero_b Y=upper_nonzero near=address_0
gate nor2 A=address_2 B=upper_nonzero Y=base_a near=address_0
gate nand2 A=base_a B=address_3 Y=base_n near=address_0

# reads of CAND_STATUS and REVISION
gate nor2 A=base_n B=write Y=read_base near=address_0
gate nand2 A=read_base B=address_0 Y=read_status_n near=address_0
gate nor2 A=read_status_n B=address_1 Y=read_status near=address_0
gate nand2 A=read_base B=address_1 Y=read_revision_n near=address_0
gate nor2 A=read_revision_n B=address_0 Y=read_revision near=address_0

# writes of CAND_STATUS with a bit set
gate inv A=write Y=write_n near=address_0
gate nor2 A=base_n B=write_n Y=write_base near=address_0
gate nand2 A=write_base B=address_0 Y=write_status_n near=address_0
gate nor2 A=write_status_n B=address_1 Y=write_status near=address_0
gate mux2 S=write_status A1=wdata_0 X=write_clear_0 near=address_0
gate mux2 S=write_status A1=wdata_1 X=write_clear_1 near=address_0

# the four nets to the read-data register
gate buf4 A=read_status X=read_status_far near=address_0
gate buf4 A=read_revision X=read_revision_far near=address_0
gate buf4 A=write_clear_0 X=write_clear_0_far near=address_0
gate buf A=write_clear_1 X=write_clear_1_far near=address_0

# read data
gate a21oi A1=read_status_far A2=new B1=read_revision_far Y=status_0_n near=rdata_0
gate inv A=rdata_0 Y=rdata_0_n near=rdata_0
gate nand2 A=rdata_0_n B=status_0_n Y=rdata_0_patched near=rdata_0
gate a21oi A1=read_status_far A2=missed B1=rdata_1 Y=rdata_1_patched_n near=rdata_0
gate inv A=rdata_1_patched_n Y=rdata_1_patched near=rdata_0
rewire u_registers.rdata[0]$_DFF_P_/D rdata_0_patched
rewire u_registers.rdata[1]$_DFF_P_/D rdata_1_patched

# NEW: set by a copy, cleared by a write of 1 with the read-data load, set by a core reset
gate nand2 A=write_clear_0_far B=rdata_load Y=keep_new near=rdata_0
gate a21oi A1=new A2=keep_new B1=handoff_fire Y=new_next_n near=rdata_0
gate inv A=new_next_n Y=new_next near=rdata_0
gate flop_set D=new_next SET_B=core_reset Q=new near=rdata_0 register=u_registers.candidate_new

# MISSED: set by a copy while NEW is set, cleared by a write of 1 and by a core reset
gate nand2 A=write_clear_1_far B=rdata_load Y=keep_missed near=rdata_0
gate nand2 A=handoff_fire B=new Y=copy_missed_n near=rdata_0
gate nand2 A=missed B=keep_missed Y=missed_held_n near=rdata_0
gate nand2 A=copy_missed_n B=missed_held_n Y=missed_next near=rdata_0
gate flop_reset D=missed_next RESET_B=core_reset Q=missed near=rdata_0 register=u_registers.candidate_missed
