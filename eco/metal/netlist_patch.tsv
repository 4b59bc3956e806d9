# Release 1.3 patch on the 1.2 netlist: one connection a line, as
# instance, pin and the net that the pin joins. A net that does not exist
# is created. Spare inputs that are not named stay on their tie nets.
#
# SYNC_HOLD (spare_c03_flop1) and the stale mark of the held copies
# (spare_c03_flop2), last on the aclk chain ahead of its scan_out buffer
spare_c03_flop1	D	metal_hold_next
spare_c03_flop1	QN	metal_hold_n
spare_c03_flop1	SI	_00028_
spare_c03_flop1	SE	net38
spare_c03_flop2	D	metal_stale_next
spare_c03_flop2	QN	metal_stale_n
spare_c03_flop2	SI	metal_hold_n
spare_c03_flop2	SE	net38
load_slew1944	A	metal_stale_n
#
# SYNC_HOLD next state: the CTRL write decode of TX_EN (_21314_, which
# includes the bus reset) with WDATA[1], cleared by the bus reset (net445
# is its complement)
spare_c03_inv	A	metal_hold_n
spare_c03_inv	Y	metal_hold
spare_c03_ao32	A1	_21314_
spare_c03_ao32	A2	net1836
spare_c03_ao32	A3	net445
spare_c03_ao32	B1	metal_hold
spare_c03_ao32	B2	_21315_
spare_c03_ao32	Y	metal_hold_next
#
# Transfer start: both nets that carry the start condition take the hold,
# the complement of 1.0 (_05383_, which feeds the held set, the request
# toggle and the in-flight flag) and the true form of 1.1 (eco11__05450_,
# which feeds the held offset and the pending flag)
_24261_	Y	metal_start_n_old
spare_c03_ao21	A1	metal_start_n_old
spare_c03_ao21	A2	metal_start_n_old
spare_c03_ao21	B	metal_hold
spare_c03_ao21	Y	_05383_
eco11__24369_	Y	metal_start_old
spare_c03_oa21	A1	metal_start_old
spare_c03_oa21	A2	metal_start_old
spare_c03_oa21	B	metal_hold_n
spare_c03_oa21	Y	eco11__05450_
#
# Stale mark: set by a link clear (_02625_), kept until a transfer starts
# (_05385_, the true start condition)
spare_c03_nor2	A	metal_stale_n
spare_c03_nor2	B	_05385_
spare_c03_nor2	Y	metal_stale_kept
spare_c03_oa22	A1	metal_stale_kept
spare_c03_oa22	A2	_02625_
spare_c03_oa22	B1	metal_stale_kept
spare_c03_oa22	B2	_02625_
spare_c03_oa22	Y	metal_stale_next
#
# Saturating events: the event term of each toggle's next state takes the
# complement of the value sent (the held copy, or 0 while stale) in place
# of the toggle's own complement
spare_c03_nand2	A	_21309_
spare_c03_nand2	B	metal_stale_n
spare_c03_nand2	Y	metal_start_sent_n
_36712_	B3	metal_start_sent_n
spare_c03_nand3	A	_21248_
spare_c03_nand3	B	metal_stale_n
spare_c03_nand3	C	metal_stale_n
spare_c03_nand3	Y	metal_clear0_sent_n
_36638_	B3	metal_clear0_sent_n
spare_c21_nand2	A	_21251_
spare_c21_nand2	B	metal_stale_n
spare_c21_nand2	Y	metal_clear1_sent_n
_36642_	B3	metal_clear1_sent_n
#
# Read data: ID bit 0 on the ID decode (_02662_), CTRL bit 1 on the CTRL
# decode (eco11__02716_), each into its bit's register select
eco11__22036_	Y	metal_read0_old
spare_c21_ao21	A1	metal_read0_old
spare_c21_ao21	A2	metal_read0_old
spare_c21_ao21	B	_02662_
spare_c21_ao21	Y	eco11__02750_
eco11__22051_	Y	metal_read1_old
spare_c21_ao32	A1	eco11__02716_
spare_c21_ao32	A2	metal_hold
spare_c21_ao32	A3	metal_hold
spare_c21_ao32	B1	metal_read1_old
spare_c21_ao32	B2	metal_read1_old
spare_c21_ao32	Y	eco11__02765_
