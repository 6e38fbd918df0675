include = "signoff/profiler.limits.toml"
design = "design.json"
# the top's drc decks (main and extra rules over 9.3 mm2) took 4.9 hours: every tool's
# time-out is multiplied by four
patience = 4
# the clock unit outside the block derives ctrl_clk from core_clk by two, rising together
related_clocks = [["core_clk", "ctrl_clk"]]

# the routed top after its five closing ECO rounds (-D variant=base for the top as routed)
[vars]
variant = "eco5"
# the variant whose synthesized netlist the layout is compared with (-D netlist=u for a
# run built from its own synthesis)
netlist = "base"

[files]
synth = "build/profiler/results/ihp-sg13g2/profiler/$netlist/1_synth.v"
odb = "build/profiler/results/ihp-sg13g2/profiler/$variant/6_final.odb"
gds = "build/profiler/results/ihp-sg13g2/profiler/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/profiler.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/profiler.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/views/lane.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typ.lib", fast = "build/lane/views/lane_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3896]
output_ns = [0.0, 3.3896]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "m_result_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_fifo.read_binary[4]", "u_tile_fifo.write_binary[4]", "u_tile_fifo.read_gray", "u_tile_fifo.write_gray"]
reason = "Gray-coded tile FIFO pointers, four stages into the reading domain; synthesis shares the top bit of each pointer's binary and Gray forms, which are equal"

[[crossing]]
scheme = "qualified"
from = ["u_tile_fifo.entry[*].word"]
reason = "tile FIFO words written on sensor_clk and read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_tile_input.u_core_reset.stage"]
modes = ["func"]
reason = "core_rst_n clears s_tile_tready at once through a two-stage reset synchronizer on sensor_clk, which releases it on that clock"

[[crossing]]
scheme = "reset"
from = ["sensor_rst_n"]
to = ["u_sensor_reset.stage"]
modes = ["func"]
reason = "sensor_rst_n is asserted asynchronously and released through the sensor domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset.stage"]
modes = ["func"]
reason = "ctrl_rst_n is asserted asynchronously and released through the control domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_sensor_request.stage[1]"]
modes = ["func"]
reason = "a domain's synchronized reset, passed to the tile FIFO's other side as a request through two stages of that side's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "each lane releases core_rst_n through its own two-stage reset synchronizer, which the lane's sign-off checks"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register interface answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register is 16 bits wide, so the upper write-data bytes and their strobes are ignored"

[[allow]]
what = "unread_input"
names = ["s_lead_tdata[54]", "s_lead_tdata[55]", "s_lead_tdata[56]", "s_lead_tdata[57]", "s_lead_tdata[58]", "s_lead_tdata[59]", "s_lead_tdata[60]", "s_lead_tdata[61]", "s_lead_tdata[62]", "s_lead_tdata[63]"]
reason = "bits 63 to 54 of a lead descriptor are reserved"

# The kit's extra DRC rules are left out at the top, as sign-off's release bar leaves them
# out over 10,000 cells: two of their six decks run flat on one thread, 3 h 4 min each on
# eco2 of run n (where all six passed, run profiler_neco2_drc), against 8 to 9 minutes for
# each deck of the main rules. `make drc-extra` runs them on the signed top
# (signoff/profiler_drc_extra.toml).
[decks]
extra_rules = false
