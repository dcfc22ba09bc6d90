# ECO 2: ADAPTIVE_OFF from spare cells of release 1.7's layout
# instance	pin	net
# A spare input leaves its group's tie net, a spare output drives a net of its own, and a load moves from its
# net to a spare output. Nets named eco2_* are new.

# Select STATUS at the acknowledge edge: reg_ack's next value and the decode of address 0x2000
spare_g001_nand2_0	A	net2822
spare_g001_nand2_0	B	_35466_
spare_g001_nand2_0	Y	eco2_status_select_n

# Write on a STATUS select with access_write (its register's QN is the complement)
spare_g001_nor2_0	A	eco2_status_select_n
spare_g001_nor2_0	B	_19469_
spare_g001_nor2_0	Y	eco2_status_write
spare_g001_inv_0	A	eco2_status_write
spare_g001_inv_0	Y	eco2_status_write_n

# Choose the next complement: access_data[4]'s QN on a write, else the flop's own QN
spare_g001_ao22_0	A1	eco2_status_write
spare_g001_ao22_0	A2	_13880_
spare_g001_ao22_0	B1	eco2_status_write_n
spare_g001_ao22_0	B2	eco2_adaptive_off_n
spare_g001_ao22_0	Y	eco2_next_n

# Clear in the register port reset alone: div4_reset_sample's QN is high out of it
spare_g001_inv_1	A	_19538_
spare_g001_inv_1	Y	eco2_port_reset
spare_g001_nor2_1	A	eco2_next_n
spare_g001_nor2_1	B	eco2_port_reset
spare_g001_nor2_1	Y	eco2_next

# Hold the bit on a clk_div4 leaf beside reg_ack, in scan chain 6 between reg_ack and reset_div4
spare_g001_sdfh_0	CLK	clknet_leaf_3__20950_
spare_g001_sdfh_0	D	eco2_next
spare_g001_sdfh_0	SE	net961
spare_g001_sdfh_0	SI	_19565_
spare_g001_sdfh_0	QN	eco2_adaptive_off_n
u_clock_reset.reset_div4$_DFF_P_	SI	eco2_adaptive_off_n
spare_g001_nand2_1	A	eco2_adaptive_off_n
spare_g001_nand2_1	B	eco2_adaptive_off_n
spare_g001_nand2_1	Y	eco2_adaptive_off

# Read the bit back on a STATUS read into reg_rdata[4]: select without access_write, beside the old next value
spare_g001_xnor2_0	A	eco2_status_select_n
spare_g001_xnor2_0	B	eco2_status_write
spare_g001_xnor2_0	Y	eco2_status_read
spare_g000_ao22_0	A1	_35427_
spare_g000_ao22_0	A2	_35427_
spare_g000_ao22_0	B1	eco2_status_read
spare_g000_ao22_0	B2	eco2_adaptive_off
spare_g000_ao22_0	Y	eco2_read_data_4
u_register_port.reg_rdata[4]$_DFF_P_	D	eco2_read_data_4

# Let path 1 lose the credit compare while the bit is set: the complement of the compare, which the credit
# choice's complement takes with route_valid[0], becomes (~compare | adaptive_off)
spare_g018_ao22_0	A1	_34843_
spare_g018_ao22_0	A2	_34843_
spare_g018_ao22_0	B1	eco2_adaptive_off
spare_g018_ao22_0	B2	eco2_adaptive_off
spare_g018_ao22_0	Y	eco2_compare_lost
_57923_	A1	eco2_compare_lost
