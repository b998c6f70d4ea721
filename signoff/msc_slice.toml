include = ["signoff/msc_slice.limits.toml", "signoff/msc_slice.sources.toml"]
design = "design.json"

# About 95,000 placed instances and a million vias: every tool gets three times
# its usual time.
patience = 3

# An earlier stage's database can stand in while working (-D stage=4_cts).
[vars]
stage = "6_final"

[files]
synth = "build/msc_slice/1_synth.v"
odb = "build/msc_slice/$stage.odb"
gds = "build/msc_slice/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/msc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/msc_slice/shift.sdc"]

# own macro models, with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after global placement"

# Scan data ports carry nothing in functional mode, where scan_en = 0 by case analysis.
# The specification gives them no functional budget, so they keep half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["chan_rd_data[528]", "chan_rd_data[529]", "chan_rd_data[530]", "chan_rd_data[531]", "chan_rd_data[532]", "chan_rd_data[533]", "chan_rd_data[534]", "chan_rd_data[535]", "chan_rd_data[536]", "chan_rd_data[537]", "chan_rd_data[538]", "chan_rd_data[539]", "chan_rd_data[540]", "chan_rd_data[541]", "chan_rd_data[542]", "chan_rd_data[543]", "chan_rd_data[544]", "chan_rd_data[545]", "chan_rd_data[546]", "chan_rd_data[547]", "chan_rd_data[548]", "chan_rd_data[549]", "chan_rd_data[550]", "chan_rd_data[551]", "chan_rd_data[552]", "chan_rd_data[553]", "chan_rd_data[554]", "chan_rd_data[555]", "chan_rd_data[556]", "chan_rd_data[557]", "chan_rd_data[558]", "chan_rd_data[559]", "chan_rd_data[560]", "chan_rd_data[561]", "chan_rd_data[562]", "chan_rd_data[563]", "chan_rd_data[564]", "chan_rd_data[565]", "chan_rd_data[566]", "chan_rd_data[567]", "chan_rd_data[568]", "chan_rd_data[569]", "chan_rd_data[570]", "chan_rd_data[571]", "chan_rd_data[572]", "chan_rd_data[573]", "chan_rd_data[574]", "chan_rd_data[575]"]
reason = "the channel word's bits 575 to 528 are ignored on reads (interface, channel word format)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "only word-aligned APB addresses are used (interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is 8 bits wide or less, and writes ignore the unused bits (interface, APB registers)"

[[allow]]
what = "constant_output"
names = ["chan_cmd_wdata[528]", "chan_cmd_wdata[529]", "chan_cmd_wdata[530]", "chan_cmd_wdata[531]", "chan_cmd_wdata[532]", "chan_cmd_wdata[533]", "chan_cmd_wdata[534]", "chan_cmd_wdata[535]", "chan_cmd_wdata[536]", "chan_cmd_wdata[537]", "chan_cmd_wdata[538]", "chan_cmd_wdata[539]", "chan_cmd_wdata[540]", "chan_cmd_wdata[541]", "chan_cmd_wdata[542]", "chan_cmd_wdata[543]", "chan_cmd_wdata[544]", "chan_cmd_wdata[545]", "chan_cmd_wdata[546]", "chan_cmd_wdata[547]", "chan_cmd_wdata[548]", "chan_cmd_wdata[549]", "chan_cmd_wdata[550]", "chan_cmd_wdata[551]", "chan_cmd_wdata[552]", "chan_cmd_wdata[553]", "chan_cmd_wdata[554]", "chan_cmd_wdata[555]", "chan_cmd_wdata[556]", "chan_cmd_wdata[557]", "chan_cmd_wdata[558]", "chan_cmd_wdata[559]", "chan_cmd_wdata[560]", "chan_cmd_wdata[561]", "chan_cmd_wdata[562]", "chan_cmd_wdata[563]", "chan_cmd_wdata[564]", "chan_cmd_wdata[565]", "chan_cmd_wdata[566]", "chan_cmd_wdata[567]", "chan_cmd_wdata[568]", "chan_cmd_wdata[569]", "chan_cmd_wdata[570]", "chan_cmd_wdata[571]", "chan_cmd_wdata[572]", "chan_cmd_wdata[573]", "chan_cmd_wdata[574]", "chan_cmd_wdata[575]"]
reason = "the channel word's bits 575 to 528 are zero on every write (interface, channel word format)"

[[allow]]
what = "constant_output"
names = ["chan_cmd_wdata[526]"]
reason = "the valid bit of a written unit: the slice writes only valid lines to the channel"

# clk and pclk crossings (APB crossings document)
[[crossing]]
scheme = "synchroniser"
from = ["cfg_loaded", "u_apb_regs.config_toggle", "u_apb_regs.config_toggle_seen", "u_apb_regs.count_request", "u_apb_regs.count_request_seen"]
reason = "single-bit toggles, acknowledges and the config-loaded level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.send_enable", "u_apb_regs.send_predict_en", "u_apb_regs.send_steer_en", "u_apb_regs.send_bias", "u_apb_regs.send_reload"]
reason = "the send register is held until the echo returns; the core loads it after the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["snapshot_hits", "snapshot_mispredicts"]
reason = "the snapshot is loaded at the edge that echoes the counter request and is sampled on pclk only after the synchronized echo"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.u_sync.stage_first"]
modes = ["func"]
reason = "asynchronous APB reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_register"]
modes = ["func"]
reason = "the core reset level reaches the pclk side only through a synchronizer, for STATUS.CORE_RESET"
