# bch_decoder release 2.1 sign-off configuration
# Release 2.0's design laid out again in its outline, with spare cells and decap.
include = "signoff/bch_decoder_p8.limits.toml"
design = "p8/design.json"

# About 52,000 cells with spares and decap, and four SRAMs, with a 40 s testbench that gate simulation repeats.
patience = 3

[files]
synth = "build/spares/flow/synth/bch_decoder.v"
def = "build/spares/flow/eco/bch_decoder.def"
gds = "build/spares/flow/eco/bch_decoder.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Capture with scan_en timed against both tester clocks, since it falls before the capture edge
# and rises after it in every pattern
[[mode]]
name = "capture"
sdc = ["constraints/capture_scan_en.sdc"]

# Scan capture runs on the tester clocks of shift
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

# Port budgets of our own
# The specification budgets the functional ports in functional mode only. The scan ports get
# 40 % of their clock period, and in shift and capture every port keeps at least the channel
# budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# hresetn is released synchronously to hclk and has the AHB-Lite input budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"

# Inputs and outputs that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["sts_tdata[7]", "sts_tdata[10]", "sts_tdata[11]", "sts_tdata[12]", "sts_tdata[13]", "sts_tdata[14]", "sts_tdata[15]"]
reason = "reserved bits of the status word, which read 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word transfers are served, so the byte address is ignored; NONSEQ and SEQ start a transfer alike; no register holds a bit above 4, and a write to a counter clears it whatever the data"

# Sector buffers
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement, so scan_out is tied low in the RTL"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_cdc_config.request", "*u_cdc_config.acknowledge", "*u_cdc_event.request", "*u_cdc_event.acknowledge"]
reason = "request and acknowledge of the configuration and event handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_cdc_config.hold", "*u_cdc_event.hold_*"]
reason = "hold registers of the handshakes, loaded before the request rises and copied only on the synchronized request, so they are stable while they are read"

# The core reset also reaches the fabric side of the configuration crossing, through its own
# two-flop reset synchronizer on hclk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc_config.u_core_reset_sync.u_sync.meta", "u_cdc_config.u_core_reset_sync.u_sync.q"]
modes = ["func"]
reason = "asserted and released asynchronously, and taken into hclk by a two-flop reset synchronizer"

# In the test modes the synchronizers are bypassed and both resets are held released, so they
# cross nothing there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted and released asynchronously, and taken by a two-flop reset synchronizer"

# hresetn is timed against hclk, so it clears the AHB-Lite port flops and the fabric reset
# synchronizer as a synchronous input. It reaches clk only at the event crossing.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc_event.u_fabric_reset_sync.u_sync.meta", "u_cdc_event.u_fabric_reset_sync.u_sync.q"]
modes = ["func"]
reason = "released synchronously to hclk, and into clk only through this two-flop reset synchronizer"

# The unit interface checks and the handshake checks of the configuration crossing bind into
# the units, which the bench itself must not reach
[[extra_bench]]
top = "bch_decoder_tb"
files = ["build/p8/src/tb/bch_tb_pkg.sv", "build/p8/src/tb/bch_decoder_tb.sv", "build/p8/src/tb/bch_unit_checks.sv",
  "build/p8/src/tb/bch_crossing_checks.sv"]
plusargs = ["+test=single", "+test=core_reset", "+test=config_crossing"]
timescale = "1ns/1ps"

# Power over the busy window of the sustained workload, or over the idle one with
# -D power_from=idle_start_ns -D power_to=idle_end_ns
[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Hand-off views of release 2.1 in views/2.1/, copied there by make spares-release-views
[[rebuilt]]
committed = "views/2.1/bch_decoder.lef"
built = "build/spares/flow/views/bch_decoder.lef"

[[rebuilt]]
committed = "views/2.1/bch_decoder_slow.lib"
built = "build/spares/flow/views/bch_decoder_slow.lib"

[[rebuilt]]
committed = "views/2.1/bch_decoder_fast.lib"
built = "build/spares/flow/views/bch_decoder_fast.lib"

[[rebuilt]]
committed = "views/2.1/bch_decoder_func.sdc"
built = "build/spares/flow/views/bch_decoder_func.sdc"

[[rebuilt]]
committed = "views/2.1/bch_decoder_shift.sdc"
built = "build/spares/flow/views/bch_decoder_shift.sdc"

[[rebuilt]]
committed = "views/2.1/bch_decoder_capture.sdc"
built = "build/spares/flow/views/bch_decoder_capture.sdc"

[vars]
power_from = "busy_start_ns"
power_to = "busy_end_ns"


# The abstract must drop in where release 2.0's was
[frozen]
start = "build/p8/flow/eco/bch_decoder.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is release 2.0's block laid out again, and the chip keeps its ports, pin shapes, pin order and outline"
