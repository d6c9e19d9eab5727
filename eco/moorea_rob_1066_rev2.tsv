# Revision 2 at 1,066.7 MHz: the gate-level change on release 1.4's routed top (layout M), one row a pin
instance	pin	from_net	to_net	note
spare_19_nand3	A	spare_19_one	_02087_	start ignored: request or flag, AHB request (mbist_command QN)
spare_19_nand3	B	spare_19_one	_02086_	start ignored: TAP request (tap_start QN)
spare_19_nand3	C	spare_19_one	spare_19_flop_scan_loop	start ignored: the flag (its QN)
spare_19_nand3	Y	-	rev2_request_or_flag	start ignored: request or flag
spare_19_inv_a	A	spare_19_zero	rev2_request_or_flag	start ignored
spare_19_inv_a	Y	-	rev2_no_request_no_flag	start ignored
spare_19_nor3	A	spare_19_zero	net3832	start ignored: core reset
spare_19_nor3	B	spare_19_zero	_08812_	start ignored: a start taken (accept)
spare_19_nor3	C	spare_19_zero	rev2_no_request_no_flag	start ignored
spare_19_nor3	Y	-	rev2_start_ignored_d	start ignored: next flag
spare_19_flop	D	spare_19_zero	rev2_start_ignored_d	start ignored: the flag's flop
spare_00_oa21	A1	spare_00_zero	net3800	read value bit 16: not the MBIST_STATUS word
spare_00_oa21	A2	spare_00_zero	spare_19_flop_scan_loop	read value bit 16: the flag (its QN)
spare_00_oa21	B	spare_00_zero	_06271_	read value bit 16: the counters' term
spare_00_oa21	Y	-	rev2_read_16	read value bit 16
_12737_	C2	_06271_	rev2_read_16	read value bit 16, into response_data[16]
spare_09_nor2	A	spare_09_zero	net3832	busy last: core reset
spare_09_nor2	B	spare_09_zero	_02066_	busy last: busy (its QN)
spare_09_nor2	Y	-	rev2_busy_last_d	busy last: next value
spare_09_flop	D	spare_09_zero	rev2_busy_last_d	busy last: its flop
spare_09_ao21	A1	spare_09_zero	_02066_	stall term: not busy
spare_09_ao21	A2	spare_09_zero	spare_09_flop_scan_loop	stall term: not busy last (its QN)
spare_09_ao21	Y	-	rev2_no_run	stall term
spare_09_buf	A	spare_09_zero	rev2_no_run	stall term, to the ring's stall register
spare_09_buf	Y	-	rev2_no_run_far	stall term
spare_27_ao21	A1	spare_27_zero	net4984	stall: the ring's stall term
spare_27_ao21	A2	spare_27_zero	rev2_no_run_far	stall: no MBIST run
spare_27_ao21	Y	-	rev2_stall_d	stall: next value
u_ring.stall$_SDFF_PP0_	D	net4984	rev2_stall_d	stall register
_12621_	C	_06152_	spare_16_zero	ID bit 8 reads 0
spare_00_ao21	A1	spare_00_zero	_06158_	ID bit 9: the other terms
spare_00_ao21	A2	spare_00_zero	spare_00_one	ID bit 9
spare_00_ao21	B	spare_00_zero	_06152_	ID bit 9: ID read
spare_00_ao21	Y	-	rev2_hrdata_9_d	ID bit 9
u_ahb.hrdata[9]$_DFFE_PP_	D	_06158_	rev2_hrdata_9_d	hrdata[9]
_14782_	C1	_04275_	spare_04_one	IDCODE bit 28 reads 0
spare_04_inv_a	A	spare_04_zero	_04275_	IDCODE bit 29: capture
spare_04_inv_a	Y	-	rev2_idcode_capture	IDCODE bit 29
spare_04_ao21	A1	spare_04_zero	_08344_	IDCODE bit 29: the other terms
spare_04_ao21	A2	spare_04_zero	spare_04_one	IDCODE bit 29
spare_04_ao21	B	spare_04_zero	rev2_idcode_capture	IDCODE bit 29: capture
spare_04_ao21	Y	-	rev2_dr_shift_29_d	IDCODE bit 29
u_tap.dr_shift[29]$_DFFE_PP_	D	_08344_	rev2_dr_shift_29_d	dr_shift[29]
