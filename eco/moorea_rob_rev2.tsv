# Revision 2 at 937.5 MHz: the gate-level change on release 1.4's routed top (layout L), one row a pin
instance	pin	from_net	to_net	note
spare_21_nand3	A	spare_21_one	_02087_	start ignored: request or flag, AHB request (mbist_command QN)
spare_21_nand3	B	spare_21_one	_02086_	start ignored: TAP request (tap_start QN)
spare_21_nand3	C	spare_21_one	spare_21_flop_scan_loop	start ignored: the flag (its QN)
spare_21_nand3	Y	-	rev2_request_or_flag	start ignored: request or flag
spare_21_inv_a	A	spare_21_zero	rev2_request_or_flag	start ignored
spare_21_inv_a	Y	-	rev2_no_request_no_flag	start ignored
spare_21_nor3	A	spare_21_zero	net3663	start ignored: core reset
spare_21_nor3	B	spare_21_zero	net5202	start ignored: a start taken (accept)
spare_21_nor3	C	spare_21_zero	rev2_no_request_no_flag	start ignored
spare_21_nor3	Y	-	rev2_start_ignored_d	start ignored: next flag
spare_21_flop	D	spare_21_zero	rev2_start_ignored_d	start ignored: the flag's flop
spare_16_oa21	A1	spare_16_zero	net3636	read value bit 16: not the MBIST_STATUS word
spare_16_oa21	A2	spare_16_zero	spare_21_flop_scan_loop	read value bit 16: the flag (its QN)
spare_16_oa21	B	spare_16_zero	_06399_	read value bit 16: the counters' term
spare_16_oa21	Y	-	rev2_read_16	read value bit 16
_12964_	C2	_06399_	rev2_read_16	read value bit 16, into response_data[16]
spare_11_nor2	A	spare_11_zero	net3663	busy last: core reset
spare_11_nor2	B	spare_11_zero	_02066_	busy last: busy (its QN)
spare_11_nor2	Y	-	rev2_busy_last_d	busy last: next value
spare_11_flop	D	spare_11_zero	rev2_busy_last_d	busy last: its flop
spare_11_ao21	A1	spare_11_zero	_02066_	stall term: not busy
spare_11_ao21	A2	spare_11_zero	spare_11_flop_scan_loop	stall term: not busy last (its QN)
spare_11_ao21	Y	-	rev2_no_run	stall term
spare_11_buf	A	spare_11_zero	rev2_no_run	stall term, to the ring's stall register
spare_11_buf	Y	-	rev2_no_run_far	stall term
spare_06_ao21	A1	spare_06_zero	net4500	stall: the ring's stall term
spare_06_ao21	A2	spare_06_zero	rev2_no_run_far	stall: no MBIST run
spare_06_ao21	Y	-	rev2_stall_d	stall: next value
u_ring.stall$_SDFF_PP0_	D	net4500	rev2_stall_d	stall register
_12829_	C	_06261_	spare_01_zero	ID bit 8 reads 0
spare_01_ao21	A1	spare_01_zero	_06267_	ID bit 9: the other terms
spare_01_ao21	A2	spare_01_zero	spare_01_one	ID bit 9
spare_01_ao21	B	spare_01_zero	_06261_	ID bit 9: ID read
spare_01_ao21	Y	-	rev2_hrdata_9_d	ID bit 9
u_ahb.hrdata[9]$_DFFE_PP_	D	_06267_	rev2_hrdata_9_d	hrdata[9]
_14856_	C1	_08267_	spare_02_one	IDCODE bit 28 reads 0
spare_02_inv_a	A	spare_02_zero	_08267_	IDCODE bit 29: capture
spare_02_inv_a	Y	-	rev2_idcode_capture	IDCODE bit 29
spare_02_ao21	A1	spare_02_zero	_08296_	IDCODE bit 29: the other terms
spare_02_ao21	A2	spare_02_zero	spare_02_one	IDCODE bit 29
spare_02_ao21	B	spare_02_zero	rev2_idcode_capture	IDCODE bit 29: capture
spare_02_ao21	Y	-	rev2_dr_shift_29_d	IDCODE bit 29
u_tap.dr_shift[29]$_DFFE_PP_	D	_08296_	rev2_dr_shift_29_d	dr_shift[29]
