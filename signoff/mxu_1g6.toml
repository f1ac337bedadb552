# speed grade mxu_1g6: the block laid out again at a 625 ps engine clock
include = ["signoff/mxu_1g6.limits.toml", "signoff/power_sources.toml", "signoff/power_window_1g6.toml", "signoff/mxu_1g6_faults.toml", "signoff/mxu_1g6_views.toml"]
design = "build/1g6/design.json"
patience = 3

[vars]
flow = "build/1g6/flow"
source = "build/1g6/src"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["$source/constraints/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/mxu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, after synthesis"

[routing]
top_supply_layer = "M9"

# the feed points on the M9 straps under each bump pad are in power_sources.toml, and the window
# with the hottest 50 um tile of the grade's own workload profile in power_window_1g6.toml
[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arid[1]", "m_axi_arlen", "m_axi_arsize", "m_axi_awburst", "m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_wstrb", "m_axi_wlast"]
reason = "every transaction is one INCR beat of 32 bytes with all strobes, writes use id 0 and reads ids 0 and 1, as the interface description states"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[144]", "desc_data[145]", "desc_data[146]", "desc_data[147]", "desc_data[148]", "desc_data[168]", "desc_data[169]", "desc_data[170]", "desc_data[171]", "desc_data[172]", "desc_data[199]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]", "desc_data[214]", "desc_data[215]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]", "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "address bits 4:0 of the descriptor's addresses and strides are ignored because beats are 32-byte aligned, and bits 199, 215:209 and 255:224 are reserved"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_bid", "m_axi_rid[1]", "ahb_htrans[0]"]
reason = "every transaction is a single beat, so rlast is always 1 and bid always 0; read id bit 1 is never issued; AHB-Lite SEQ and NONSEQ are served alike, so htrans[0] is not needed"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ctrl_stop", "u_csr.tiles_gray", "u_csr.u_bus_err_event.acknowledge", "u_csr.u_bus_err_event.request", "u_csr.u_inv_command.acknowledge", "u_csr.u_inv_command.request", "u_csr.u_late_fault_event.acknowledge", "u_csr.u_late_fault_event.request", "u_csr.u_slot_command.acknowledge", "u_csr.u_slot_command.request", "u_csr.u_snapshot.acknowledge", "u_csr.u_snapshot.request", "u_mbist.done", "u_mbist.start_ack", "u_seq.eng_busy", "u_tap.mbist_start_req", "u_tap.mbist_stop_req"]
reason = "levels, handshake requests and acknowledges and a Gray count, each bit into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_axi_rst_sync.meta", "u_axi_rst_sync.q", "u_csr.u_reset_seen_sync.meta", "u_csr.u_reset_seen_sync.q", "u_mbist.u_request_sync.meta", "u_mbist.u_request_sync.q", "u_rst_sync.meta", "u_rst_sync.q"]
reason = "the engine reset clears its synchronizers asynchronously and is released through their two stages"

[[crossing]]
scheme = "reset"
from = ["u_csr.reset_flag", "u_csr.reset_flag_seen"]
reason = "the record that the engine was reset crosses to hclk and back through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail"]
gated_by = ["u_tap.u_done_sync.q"]
reason = "the MBIST result word changes only on the edge that sets done, and the status register loads it only once the synchronized done is high and no start is pending"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_slot_command.held_data", "u_csr.u_inv_command.held_data", "u_csr.u_snapshot.held_data", "u_csr.u_slot_command.rejected"]
reason = "held words of a four-phase handshake, captured only when the synchronized request or acknowledge says that they are stable"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
reason = "the engine reset is asserted at once through the synchronizer's asynchronous clear, so that the port valid and ready outputs fall in the cycle it asserts; a synchronous reset that takes the assertion a cycle late is still reset, and the release passes through the two stages"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on TRST, also with TCK stopped, and lets TRST rise only while TMS is high, so the controller stays in Test-Logic-Reset at the first TCK edge and no register takes the release"
