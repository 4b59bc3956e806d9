# Release 1.3.2 patch on the 1.3 netlist: one connection a line, as
# instance, pin and the net that the pin joins. A net that does not exist
# is created. Spare inputs that are not named stay on their tie nets.
#
# Capture end on a link clear under the datapath clear: busy's next state
# (_21334_) is kept only while busy, stop (net146) and the synchronized
# link clear are not all 1 (_01757_ is the clear's complement)
spare_c25_inv	A	_01757_
spare_c25_inv	Y	status_clear_sync
spare_c25_nand3	A	net1136
spare_c25_nand3	B	net146
spare_c25_nand3	C	status_clear_sync
spare_c25_nand3	Y	status_busy_kept
spare_c25_oa21	A1	status_busy_kept
spare_c25_oa21	A2	status_busy_kept
spare_c25_oa21	B	_21334_
spare_c25_oa21	Y	status_busy_next
u_cap.busy$_DFFE_PP_	D	status_busy_next
#
# busy_or_done (spare_c25_flop1 on the ungated clk_half, its QN true):
# the complement of the next states of busy and done (_21403_), placed
# on the scan chain between busy and stop_seen
spare_c25_nor2	A	status_busy_next
spare_c25_nor2	B	_21403_
spare_c25_nor2	Y	status_busy_or_done_next_n
spare_c25_flop1	D	status_busy_or_done_next_n
spare_c25_flop1	QN	status_busy_or_done
spare_c25_flop1	SI	_01752_
spare_c25_flop1	SE	net11
u_cap.stop_seen$_DFF_P_	SI	status_busy_or_done
#
# done holds for one clk_half cycle of the reset (_03123_) while
# busy_or_done clears, so the code leaves complete through 01
spare_c25_ao32	A1	_03123_
spare_c25_ao32	A2	_21374_
spare_c25_ao32	A3	status_busy_or_done
spare_c25_ao32	B1	_21403_
spare_c25_ao32	B2	_21403_
spare_c25_ao32	Y	status_done_next
u_cap.done$_DFFE_PP_	D	status_done_next
#
# The busy synchronizer takes busy_or_done, and the CAP_BUSY read-back
# takes the complement of busy_or_done and not done (_01746_ or _02728_)
u_regs.u_sync_cap_busy.first_stage$_DFF_P_	D	status_busy_or_done
spare_c25_ao21	A1	_01746_
spare_c25_ao21	A2	_01746_
spare_c25_ao21	B	_02728_
spare_c25_ao21	Y	status_cap_busy_n
_21957_	A	status_cap_busy_n
#
# TX_ACTIVE read-back: the synchronized tx_active (_02699_) and not the
# synchronized reset (_01736_ is its complement)
spare_c21_oa21	A1	_02699_
spare_c21_oa21	A2	_02699_
spare_c21_oa21	B	_01736_
spare_c21_oa21	Y	status_tx_active
eco11__22047_	A2	status_tx_active
eco11__22047_	A3	status_tx_active
#
# tx_active holds for one clk_half edge when a reset stops transmission:
# datapath_run (_21350_), or tx_active (_21373_) with neither
# reset_release (_01799_ is its complement) nor rst_half (net140 likewise)
spare_c21_ao332	A1	_21373_
spare_c21_ao332	A2	_01799_
spare_c21_ao332	A3	net140
spare_c21_ao332	B1	_21350_
spare_c21_ao332	B2	_21350_
spare_c21_ao332	B3	_21350_
spare_c21_ao332	C1	_21350_
spare_c21_ao332	C2	_21350_
spare_c21_ao332	Y	status_tx_active_next
u_clkrst.tx_active$_DFF_P_	D	status_tx_active_next
#
# clk_tx root gate open while tx_rst_n is low: the gate's enable net
# (_02600_) takes root_enable, which its inverter now drives onto a net of
# its own, or the complement of tx_rst_n, taken from the input buffer
# (net1856) ahead of the hold buffers to keep the gate's setup
_21836_	Y	status_root_enable
spare_c14_inv	A	net1856
spare_c14_inv	Y	status_tx_reset
spare_c14_ao21	A1	status_root_enable
spare_c14_ao21	A2	status_root_enable
spare_c14_ao21	B	status_tx_reset
spare_c14_ao21	Y	_02600_
