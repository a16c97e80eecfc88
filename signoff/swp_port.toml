# Rivanna-SWP port tile: sign-off configuration

include = ["signoff/swp_port.limits.toml", "signoff/swp_port.sources.toml"]
design = "design.json"
# 176,000 instances: each tool's time-out is doubled
patience = 2

# the flow variant whose results are judged, and its last stage: by default the end of the
# committed layout chain (make layout FLOW_VARIANT=base_eco_vt, which make signoff builds)
[vars]
variant = "base_eco_vt"
final = "6_final"

[files]
synth = "build/flow/results/asap7/swp_port/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/swp_port/$variant/$final.odb"
gds = "build/flow/results/asap7/swp_port/$variant/6_final.gds"

# the project's own macro models carry the LEF pin names and write whole words
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# the layout uses a run-time copy of the table abstract with a pin-access strip
# (flow/scripts/macro_views.py, made by make)
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]
lef = "build/views/fakeram7_2048x39.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# activity for power from the sustained workload's steady window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# drivers and loads that the SDC sets on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# TAP pins, a quarter of the test clock period outside
[[timing.port]]
name = "test_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_t*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan pins, a quarter of the fabric or shift clock period outside
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In shift the functional ports keep the budgets of the functional mode.
[[timing.port]]
name = "pcs_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# scan chains are stitched after placement; the RTL ties scan_out low until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and stitched by location after global placement"

# AHB-Lite inputs that this slave does not use
[[allow]]
what = "unread_input"
names = ["ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]",
         "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]",
         "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the interconnect decodes the port's 128 KB window into ahb_hsel, and the registers behave the same for every burst type, protection and lock"

# HTRANS[0] tells SEQ from NONSEQ; both start a transfer here (transfer = htrans[1])
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the registers take a SEQ transfer as they take a NONSEQ one, so a transfer starts on HTRANS[1] alone and synthesis drops HTRANS[0]"

# resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage", "u_reset_sync.synced"]
reason = "the fabric reset is an outside pin, released through a two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["test_trst_n"]
to = ["u_test_reset_sync.stage", "u_test_reset_sync.synced"]
reason = "the TAP reset is an outside pin, released through a two-stage reset synchronizer on test_tck"

# memory BIST mode pin, asynchronous to clk
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist"]
reason = "test_mbist may change while the tile runs, so it passes one two-stage synchronizer on clk (u_mbist_sync) whose output alone feeds the link control, the AHB window decode and the BIST engine; the flow constraints bound the pin to the first stage to one fabric period"

# memory BIST handshake between the TAP (test_tck) and the engine (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "single-bit start level that changes at most once per test, through a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_status"]
reason = "the engine's state as a three-bit Johnson count (idle, busy, done) that changes one bit per step, each bit through its own two-stage synchronizer on test_tck; the steps of a run are a start, a run and a TAP update apart, so bits that resolve in different cycles still give the state before or after a step; a reset loads idle (000) from any state, a step of up to three bits, and the interface specification lets captures in the three test_tck edges after it show any state"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
reason = "the fail flags are loaded on the clk edge before the status count steps to done and are neither reset nor cleared, so they hold until the next run ends; the TAP captures them only while its synchronized count shows done"
