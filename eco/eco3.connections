# ECO 3: SET_WRITE_CONFLICT, CORE_STATUS bit 1 (interface specification, section Core-domain
# registers), in metal alone on release 2.0's routed layout, from ECO 3's RTL patch
# (eco/conflict_rtl.patch).
#
# One connection a line: INSTANCE PIN NET [from OLD_NET]. A spare's input leaves its group's tie
# net spare_<g>_low for NET; a spare's output drives NET, which the stage creates where the layout
# has no net of that name. A design cell's pin moves to NET from OLD_NET, which the line must name
# and the stage confirms. Every pin of a spare that no line names keeps its tie net or stays open.
#
# Nets of release 2.0 that the patch reads. Each was found by evaluating the netlist's cells on
# every value of the registers named, and equals the function given (see the run record of ECO 3's
# mapping):
#   _000249_  QN of u_regs.in_flight bit 7 of set 0 (the inverted top bit of SET_IN_FLIGHT 0)
#   _053374_  bits 0 to 6 of SET_IN_FLIGHT 0 are all zero (the count's decrement borrow)
#   _000257_  QN of u_regs.in_flight bit 7 of set 1
#   _016317_  bits 0 to 6 of SET_IN_FLIGHT 1 are all zero
#   _015451_  a write that the core takes to set 0 (write_access and set_hit[0], B + 0 to B + 16)
#   _015392_  a write that the core takes to set 1 (write_access and set_hit[1])
#   _015391_  a write that the core takes (write_access)
#   _015921_  the register address is CORE_STATUS (0x50)
#   net8957   the same, after a hold buffer
#   net9028   write data bit 1 (u_ring.frame bit 25), after a hold buffer
#   net3073   the core reset (core_reset, after the scan reset mux)
#   _016005_  read data bit 1 of the register block before this change, inverted (read_value[1]
#             low); its inverter _064288_ loses its loads and stays in place with its output open
#   spare_20_flop_QN  the spare flop's output, which also feeds the next flop of its scan chain
#
# Groups used: 3 and 20, the two nearest the register block's status logic (13 gates, 1 flop).

# SET_IN_FLIGHT of set 0 is nonzero: bit 7, or any of bits 0 to 6
spare_20_nand_0 A _000249_
spare_20_nand_0 B _053374_
spare_20_nand_0 Y eco3_busy0

# SET_IN_FLIGHT of set 1 is nonzero
spare_20_nand_1 A _000257_
spare_20_nand_1 B _016317_
spare_20_nand_1 Y eco3_busy1

# a write taken to a set that is in flight
spare_3_ao22 A1 _015451_
spare_3_ao22 A2 eco3_busy0
spare_3_ao22 B1 _015392_
spare_3_ao22 B2 eco3_busy1
spare_3_ao22 Y eco3_conflict

# a write taken to CORE_STATUS with bit 1 high clears the flag; the data bit comes after its hold
# buffer, since in the scan mode it is launched by the ring clock's tree, about 90 ps ahead
spare_3_nand_0 A _015391_
spare_3_nand_0 B _015921_
spare_3_nand_0 Y eco3_status_write_n
spare_3_inv_0 A net9028
spare_3_inv_0 Y eco3_data1_n
spare_3_nor_0 A eco3_status_write_n
spare_3_nor_0 B eco3_data1_n
spare_3_nor_0 Y eco3_clear

# next state: set by a conflict, else held unless cleared, and cleared by any core reset
spare_3_nor_1 A spare_20_flop_QN
spare_3_nor_1 B eco3_clear
spare_3_nor_1 Y eco3_hold
spare_20_nor_0 A eco3_conflict
spare_20_nor_0 B eco3_hold
spare_20_nor_0 Y eco3_keep_n
spare_20_nor_1 A eco3_keep_n
spare_20_nor_1 B net3073
spare_20_nor_1 Y eco3_next

# the flag, SET_WRITE_CONFLICT
spare_20_flop D eco3_next
spare_20_inv_0 A spare_20_flop_QN
spare_20_inv_0 Y eco3_flag

# read term: CORE_STATUS bit 1 joins read data bit 1 ahead of the read data register's load mux.
# A NAND of the inverted read data takes the inverter's place on the read multiplexer's path, the
# longest into this register; with the wires to group 3 and back it costs about 90 ps of the path's
# slack, which keeps 40 ps at SS (an AO22 behind the inverter kept 10 ps)
spare_20_ao22 A1 net8957
spare_20_ao22 A2 eco3_flag
spare_20_ao22 Y eco3_status_read
spare_20_inv_1 A eco3_status_read
spare_20_inv_1 Y eco3_status_read_n
spare_3_nand_1 A _016005_
spare_3_nand_1 B eco3_status_read_n
spare_3_nand_1 Y eco3_read1
_064289_ A2 eco3_read1 from _016006_
_064289_ A3 eco3_read1 from _016006_
