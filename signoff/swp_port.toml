# Rivanna-SWP port tile: sign-off configuration

include = "signoff/swp_port.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/swp_port/base/1_2_yosys.v"
odb = "build/flow/results/asap7/swp_port/base/6_final.odb"
gds = "build/flow/results/asap7/swp_port/base/6_final.gds"

# the project's own macro models carry the LEF pin names and write whole words
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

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
