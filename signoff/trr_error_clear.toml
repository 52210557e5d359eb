include = "signoff/trr_error_clear.limits.toml"
design = "designs/trr_error_clear.json"

[files]
synth = "build/trr_error_clear/synth/synth.v"
def = "build/trr_error_clear/eco/final.def"
gds = "build/trr_error_clear/eco/trr.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "trr_slice"
lef = "build/trr_slice/abstract/trr_slice.lef"
gds = "build/trr_slice/final/trr_slice.gds"
lib = { slow = "build/trr_slice/abstract/trr_slice_ss.lib", typical = "build/trr_slice/abstract/trr_slice_tt.lib", fast = "build/trr_slice/abstract/trr_slice_ff.lib" }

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
from = ["u_cdc.configured_q", "u_cdc.copy_ack_q", "u_cdc.copy_req_q", "u_cdc.stat_ack_q", "u_cdc.stat_req_q"]
reason = "requests and acknowledges of the two four-phase handshakes, and the configured flag, each enter a two-stage synchronizer"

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
to = ["u_cdc.stat_data_q", "u_axi_read.error_count_q", "u_axi_read.error_addr_q", "u_axi_read.error_addr_valid_q"]
reason = "the status index holds still while a fetch or clear is in flight; stat_data_q loads, and the error fields clear, only in the cycle that answers the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_data_q"]
to = ["u_apb_regs.prdata_q"]
reason = "the status word holds still until the acknowledge returns, and prdata_q loads only on the synchronized acknowledge"

# The change on the released top's routed layout
# Only the cones of the changed registers, the gates that then drive nothing, and the repair of their nets differ.
[frozen]
start = "build/trr/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 adds ERROR_CLEAR as a functional change; the cells under except are the gates of the old cones of the changed registers, with their hold and repair buffers, which drive nothing once the new cones are in and are removed"
# removed cells, written by scripts/frozen_except.tcl
except = [
  "_22272_", "_22273_", "_22274_", "_22275_", "_22276_", "_22277_", "_22278_", "_22279_",
  "_22280_", "_22281_", "_22282_", "_22283_", "_22284_", "_22285_", "_22286_", "_22287_",
  "_22288_", "_22289_", "_22290_", "_22292_", "_22293_", "_22294_", "_22295_", "_22296_",
  "_22298_", "_22299_", "_22300_", "_22301_", "_22302_", "_22303_", "_22304_", "_22306_",
  "_22307_", "_22308_", "_22310_", "_22311_", "_22312_", "_22313_", "_22314_", "_22315_",
  "_22316_", "_22317_", "_22318_", "_22319_", "_22320_", "_22321_", "_22322_", "_22323_",
  "_22324_", "_22325_", "_22326_", "_22327_", "_22328_", "_22329_", "_22330_", "_22331_",
  "_22332_", "_22333_", "_22334_", "_22335_", "_22336_", "_22337_", "_22338_", "_22339_",
  "_22340_", "_22341_", "_22342_", "_22343_", "_22344_", "_22345_", "_22346_", "_22347_",
  "_22348_", "_22349_", "_22350_", "_22351_", "_22352_", "_22353_", "_22354_", "_22355_",
  "_22356_", "_22357_", "_22358_", "_22359_", "_22360_", "_22361_", "_22362_", "_22363_",
  "_22364_", "_22365_", "_22366_", "_22367_", "_22368_", "_22369_", "_22370_", "_22371_",
  "_22372_", "_22373_", "_22374_", "_22375_", "_22376_", "_22377_", "_22378_", "_22379_",
  "_22380_", "_22381_", "_22382_", "_22383_", "_22384_", "_22385_", "_22386_", "_22387_",
  "_22388_", "_22389_", "_22390_", "_22584_", "_22585_", "_22586_", "_22587_", "_22588_",
  "_22589_", "_22590_", "_22591_", "_22592_", "_22593_", "_22594_", "_22595_", "_22596_",
  "_22597_", "_22598_", "_22599_", "_22600_", "_22601_", "_22602_", "_22603_", "_22604_",
  "_22605_", "_22606_", "_22607_", "_22608_", "_22609_", "_22610_", "_22611_", "_22612_",
  "_22613_", "_22614_", "_22615_", "_22616_", "_22617_", "_22618_", "_22619_", "_22620_",
  "_22621_", "_22622_", "_22623_", "_22624_", "_22625_", "_22626_", "_22627_", "_22628_",
  "_22629_", "_22630_", "_22631_", "_22632_", "_22633_", "_22634_", "_22635_", "_22636_",
  "_22637_", "_22638_", "_22639_", "_22640_", "_22641_", "_22642_", "_22643_", "_22644_",
  "_22645_", "_22646_", "_22647_", "_22648_", "_22649_", "_22650_", "_22651_", "_22652_",
  "_22653_", "_22654_", "_22655_", "_22656_", "_22657_", "_22658_", "_22659_", "_22660_",
  "_22661_", "_22662_", "_22663_", "_22664_", "_22665_", "_22666_", "_22667_", "_22668_",
  "_22669_", "_22670_", "_22671_", "_22672_", "_22673_", "_22674_", "_22675_", "_22676_",
  "_22677_", "_22678_", "_22679_", "_22680_", "_22681_", "_22682_", "_22683_", "_22684_",
  "_22685_", "_22686_", "_22687_", "_22688_", "_22689_", "_22690_", "_22691_", "_22692_",
  "_22693_", "_22694_", "_22695_", "_22696_", "_22697_", "_22698_", "_22699_", "_22700_",
  "_22701_", "_22702_", "_22703_", "_22704_", "_22705_", "_22706_", "_22707_", "_22708_",
  "_22709_", "_22710_", "_22711_", "_22712_", "_22713_", "_22714_", "_22715_", "_22716_",
  "_22717_", "_22718_", "_22719_", "_22720_", "_22721_", "_22722_", "_22723_", "_22724_",
  "_22725_", "_22726_", "_22727_", "_22728_", "_22729_", "_22730_", "_22731_", "_22732_",
  "_22733_", "_22734_", "_22735_", "_22736_", "_22737_", "_22738_", "_22739_", "_22740_",
  "_22741_", "_22742_", "_22743_", "_22744_", "_22745_", "_22746_", "_22747_", "_22748_",
  "_22749_", "_22750_", "_22751_", "_22752_", "_22753_", "_22754_", "_22755_", "_22756_",
  "_22757_", "_22758_", "_22759_", "_22760_", "_22761_", "_22762_", "_22763_", "_22764_",
  "_22765_", "_22766_", "_22767_", "_22768_", "_22770_", "_22771_", "_22772_", "_22773_",
  "_22774_", "_22775_", "_22776_", "_22777_", "_22778_", "_22779_", "_22780_", "_22781_",
  "_22782_", "_22783_", "_22784_", "_22785_", "_22786_", "_22787_", "_22788_", "_22789_",
  "_22790_", "_22851_", "_22852_", "_22853_", "_22854_", "_22855_", "_22856_", "_22857_",
  "_22858_", "_23902_", "_23903_", "_23904_", "_23905_", "_23906_", "_23907_", "_23908_",
  "_23909_", "_23910_", "_23911_", "_23912_", "_23913_", "_23914_", "_23915_", "_23916_",
  "_23917_", "_23923_", "rebuffer1485", "rebuffer3499", "rebuffer3500", "rebuffer3501", "rebuffer3502", "rebuffer3503",
  "rebuffer3504", "rebuffer3525", "rebuffer3526", "rebuffer3543", "load_slew6538", "load_slew6539", "load_slew6540", "load_slew6541",
  "load_slew6542", "load_slew6543", "load_slew6544", "load_slew6545", "load_slew6546", "load_slew6547", "load_slew6548", "load_slew6549",
  "load_slew6550", "load_slew6551", "load_slew6552", "load_slew6553", "load_slew6554", "load_slew6555", "load_slew6556", "load_slew6557",
  "load_slew6558", "load_slew6559", "load_slew6560", "load_slew6561", "load_slew6563", "load_slew6564", "load_slew6565", "remap8743",
]
# end of removed cells

# Bounds from the synthesized cone of 449 gates and 398 boundary nets, derived in the run record
[[goal]]
figure = "cells_added"
max = 562

[[goal]]
figure = "nets_rerouted"
max = 2541
