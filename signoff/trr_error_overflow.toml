include = "signoff/trr_error_overflow.limits.toml"
design = "designs/trr_error_overflow.json"

[files]
synth = "build/trr_error_overflow_route/synth/synth.v"
def = "build/trr_error_overflow/final/final.def"
gds = "build/trr_error_overflow/final/trr.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "trr_slice"
lef = "build/trr_slice_spare/abstract/trr_slice.lef"
gds = "build/trr_slice_spare/final/trr_slice.gds"
report = "build/signoff/trr_slice_spare/report.json"
lib = { slow = "build/trr_slice_spare/abstract/trr_slice_ss.lib", typical = "build/trr_slice_spare/abstract/trr_slice_tt.lib", fast = "build/trr_slice_spare/abstract/trr_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/trr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf after the clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their own two-stage synchronizer"

[[timing.offset]]
name = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
reason = "the top's tree balances each slice's registers against its own, so the slice clock pins arrive one slice insertion delay ahead of the top's mean"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "AR carries a fixed size of 32 bytes and INCR bursts, as the AXI read port of the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["desc0_data[50]", "desc0_data[51]", "desc0_data[52]", "desc0_data[53]", "desc0_data[54]", "desc0_data[55]", "desc0_data[56]", "desc0_data[57]", "desc0_data[58]", "desc0_data[59]", "desc0_data[60]", "desc0_data[61]", "desc0_data[62]", "desc0_data[63]",
         "desc1_data[50]", "desc1_data[51]", "desc1_data[52]", "desc1_data[53]", "desc1_data[54]", "desc1_data[55]", "desc1_data[56]", "desc1_data[57]", "desc1_data[58]", "desc1_data[59]", "desc1_data[60]", "desc1_data[61]", "desc1_data[62]", "desc1_data[63]",
         "desc2_data[50]", "desc2_data[51]", "desc2_data[52]", "desc2_data[53]", "desc2_data[54]", "desc2_data[55]", "desc2_data[56]", "desc2_data[57]", "desc2_data[58]", "desc2_data[59]", "desc2_data[60]", "desc2_data[61]", "desc2_data[62]", "desc2_data[63]",
         "desc3_data[50]", "desc3_data[51]", "desc3_data[52]", "desc3_data[53]", "desc3_data[54]", "desc3_data[55]", "desc3_data[56]", "desc3_data[57]", "desc3_data[58]", "desc3_data[59]", "desc3_data[60]", "desc3_data[61]", "desc3_data[62]", "desc3_data[63]"]
reason = "descriptor bits [63:50] are defined as 0 by the descriptor format of the interface specification"

[[allow]]
what = "unread_input"
names = ["job_data[17]", "job_data[18]", "job_data[19]", "job_data[20]", "job_data[21]", "job_data[22]", "job_data[23]", "job_data[24]", "job_data[25]", "job_data[26]", "job_data[27]", "job_data[28]", "job_data[29]", "job_data[30]", "job_data[31]", "job_data[32]", "job_data[33]", "job_data[34]", "job_data[35]", "job_data[36]", "job_data[37]", "job_data[38]", "job_data[39]", "job_data[40]", "job_data[41]", "job_data[42]", "job_data[43]", "job_data[44]", "job_data[45]", "job_data[46]", "job_data[47]", "job_data[48]", "job_data[49]", "job_data[50]", "job_data[51]", "job_data[52]", "job_data[53]", "job_data[54]", "job_data[55]", "job_data[56]", "job_data[57]", "job_data[58]", "job_data[59]", "job_data[60]", "job_data[61]", "job_data[62]", "job_data[63]"]
reason = "job bits [63:17] are reserved and ignored by the job format of the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word-wide and apb_paddr[1:0] is ignored, as the APB port of the interface specification states"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "only SLVERR and DECERR mark a beat as failed, and both have rresp[1] set, so rresp[0] carries nothing the block uses"

# Crossings between clk and pclk, all inside trr_cdc_handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.configured_q", "u_cdc.copy_ack_q", "u_cdc.copy_req_q", "u_cdc.stat_ack_q", "u_cdc.stat_armed_q", "u_cdc.stat_req_q"]
reason = "requests and acknowledges of the two four-phase handshakes, the configured flag and the status side's armed flag each enter a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2", "u_clk_reset_sync.stage2"]
reason = "each domain samples the other's synchronized reset through a two-stage synchronizer, so that each handshake side holds off while the other domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_q"]
to = ["u_cdc.copy_q"]
reason = "the configuration snapshot holds still while a copy is in flight, and copy_q loads only on the synchronized copy request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_index_q"]
to = ["u_cdc.stat_data_q", "u_axi_read.error_count_q", "u_axi_read.error_addr_q", "u_axi_read.error_addr_valid_q", "u_axi_read.error_overflow_q"]
reason = "the status index holds still while a fetch or clear is in flight; stat_data_q loads, and the error fields and the overflow flag clear, only in the cycle that answers the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_data_q"]
to = ["u_apb_regs.prdata_q"]
reason = "the status word holds still until the acknowledge returns, and prdata_q loads only on the synchronized acknowledge"

# A pointer cache that issues a read with one credit too few in hand must fail the bench
[[fault]]
patch = "tests/faults/broken_credit_check.patch"
build = "make overflow-sources"
fails = "bench"

# An overflow flag that misses two failed reads on one edge with no address held must fail the bench at its ports
[[fault]]
patch = "tests/faults/overflow_same_edge.patch"
build = "make overflow-sources"
fails = "bench"
says = "overflow mismatch"

# Release 1.5's top, laid out again from its RTL with release 1.4's floorplan, pins and slices
[frozen]
start = "build/trr_spare/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a chip planned for release 1.4 or for release 1.5's metal-only layout takes the mended top without moving anything, so it keeps release 1.4's ports, pins, pin order and outline"
