# Sign-off configuration of the giu block
include = "signoff/giu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/giu.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/giu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/giu_capture.sdc"]

# Memories, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Crossings between the core and APB domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and every flop runs on clk"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[power]
mode = "func"
