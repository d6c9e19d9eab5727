# Top moorea_rob, both speed grades: port drivers and loads, the SRAM model, scan, crossings,
# unread inputs, the MBIST fault runs and planted faults. Included by signoff/moorea_rob.toml
# (937.5 MHz) and signoff/moorea_rob_1066.toml (1,066.7 MHz).

# Drivers and loads of the neighbours, as the SDC sets them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan ports move only in shift; in the other modes they take a nominal 300 ps each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# SRAM, with the project's own behavioral model
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan is stitched in layout; the functional comparison holds scan_en low. The top segments
# now feed u_bank0's scan inputs, which the partition reads only while scan_en is high, so
# they are held too.
[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, with the top segments ahead of u_bank0"

# Lockup latches of the scan chains, at each change of clock domain and ahead of the partitions
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the shifted bit for half a cycle of its launching clock, so that the next domain or partition samples it without a hold race"

# Crossings
# The AHB slave reaches the clk domain by a four-phase request and acknowledge: the request,
# the acknowledge and the control enable cross through two-stage synchronizers, and the
# request's word, direction and data, like the response data, stay fixed until the
# synchronized handshake has been seen. The TAP's start request crosses into clk alone, and
# the MBIST status word reaches tck by a toggle request and acknowledge, each through a
# two-stage synchronizer, with the word held under them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acknowledge", "u_ahb.control_enable", "u_ahb.request"]
reason = "handshake bits and the control enable, each into a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_mbist_control.tap_status_request", "u_tap.mbist_status_acknowledge"]
reason = "TAP start request, and the request and acknowledge toggles of the MBIST status handshake, each into a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_word", "u_ahb.request_command", "u_ahb.request_write"]
to = ["u_ahb.clear_command", "u_ahb.mbist_command", "u_ahb.response_data"]
reason = "request fields held from the request's rise until the acknowledge returns, read in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data"]
to = ["u_ahb.hrdata"]
reason = "response held from the acknowledge's rise until the next request, read in hclk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_control.tap_status"]
to = ["u_tap.status_tck", "u_tap.dr_shift"]
reason = "MBIST status word, copied in clk only while no transfer is outstanding and held from the request's toggle until the acknowledge returns, taken in tck only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "core reset clears both stages of its own synchronizer, which release on clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist_control.u_tap_reset_sync.stage1", "u_mbist_control.u_tap_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "TAP reset clears both stages of the clk domain's synchronizer of the MBIST request path"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "the synchronized core reset, which also clears the other end of each handshake"

# Test mode does not hold this register, so its entry covers every mode
[[crossing]]
scheme = "reset"
from = ["u_ahb.ahb_reset_registered"]
to = ["u_ahb.u_ahb_reset_sync.stage1"]
reason = "the AHB reset, registered in hclk, into the two-stage synchronizer of the handshake's clk end"

# The TAP's state, instruction and request flops take trst_n (and the request flops rst_n)
# as an asynchronous clear, because 1149.1 lets tck stop; the clear is released with tck
# stopped or on a tck edge that test_mode and the TAP protocol keep away from the release.
# The request flops include both stages of the request's release synchronizer.
[[crossing]]
scheme = "other"
from = ["trst_n", "rst_n"]
to = ["u_tap.*", "u_tap.u_request_sync.*"]
reason = "asynchronous clear of the TAP's reset flops, as 1149.1 requires while tck may stop"

# AHB inputs that the slave does not need: every register is a word (haddr[1:0]), htrans[1]
# alone tells a transfer from IDLE and BUSY, bursts and protection change nothing, and the
# writable fields (control enable, MBIST command) sit in hwdata[1:0]
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "word registers, single transfers treated alike, and writable fields in the two low data bits only"


# Yosys would flatten the register-file model into the mutant draw and drop the
# hooks that the fault runs plant their faults through
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioral model of the register-file macro, simulated as written so that the fault runs can plant their faults in it; its own faults are the patches below"

# Faults in the register-file model, which the mutant draw leaves out; the bench's MBIST runs report them
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_write_through.patch"
fails = "bench"
