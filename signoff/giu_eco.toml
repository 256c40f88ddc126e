# Sign-off configuration of release 1.5, the functional ECO (register RAISED) on release 1.4's layout
include = "signoff/giu.limits.toml"
design = "$design"
patience = 3

[files]
synth = "build/eco/synth/giu.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

# Frozen layout: release 1.4's final DEF, in the same build folder
# The new registers are new sinks of the clock tree, and the gates of the old cones that drive nothing
# after the ECO leave the placement.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO adds 52 registers, which are new sinks of the clock tree, and removes the gates of the old cones of the 17 changed registers"

# ECO targets, the [frozen] figures
# No released cell may move or change size: the new cells are legalized with every released cell locked,
# and repair holds every released cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 52 registers, the 310 gates of their cones and of the changed registers' cones that the released
# layout does not already hold (build/eco/eco_cones.txt), and up to 88 repair buffers, one for each new
# register and each changed register input plus one for each of the 19 hold endpoints of the first build
[[goal]]
figure = "cells_added"
max = 450

# Rerouted nets: the nets of the new cells and those whose pins they join, and the neighbours that the
# detailed router rips up and routes again
[[goal]]
figure = "nets_rerouted"
max = 2000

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

# Handshakes between the core and APB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_ack", "u_apb.config_request", "u_apb.status_ack", "u_apb.status_request"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_need"]
reason = "the core's need for a configuration resend, a registered level held until the resend ends"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2"]
reason = "the synchronized APB reset, seen by the core through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.send_kind", "u_apb.send_index", "u_apb.send_data"]
to = ["u_apb.item_kind", "u_apb.item_index", "u_apb.item_data"]
reason = "configuration items held stable while their request toggle crosses, captured when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold"]
to = ["u_apb.status_flags"]
reason = "the flag backlog held stable while the status request crosses, taken when the synchronized request changes"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned and every register is 16 bits wide or less, so these bits are ignored as the interface specification states"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[power]
mode = "func"

# The patched copy of the design description, which make eco-src writes
[vars]
design = "build/eco/src/giu_eco.json"
