include = ["signoff/archerfish_cpm.limits.toml", "signoff/power_sources.toml"]
name = "archerfish_cpm_eco1"
design = "build/eco1/source/design.json"
# axi_clk is divided from clk outside the block and enters edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

# -D layout=build/flow/final -D synth=build/flow/synth runs the patched bench on release 1.2's netlists.
[vars]
workload = "full_load"
layout = "build/eco1/flow/final"
synth = "build/eco1/synth"

# The patched copy's RTL, resynthesized, is what the ECO's netlist must equal.
[files]
synth = "$synth/archerfish_cpm.v"
def = "$layout/archerfish_cpm.def"
gds = "$layout/archerfish_cpm.gds"

# ECO 1 changes metal and vias only, on release 1.2's routed layout.
[frozen]
start = "build/flow/final/archerfish_cpm.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "ECO 1 is made on spare cells with metal and vias alone; M8 and M9 carry only the supply grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own nets and those whose pins it moves, with room for the router's moves of neighbours.
[[goal]]
figure = "nets_rerouted"
max = 40

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The scan ports sit idle in functional mode and keep the estimate port's budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched during layout; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by a two-flop synchronizer in its own domain, for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the internal resets past the synchronizers"

# POWER
# The bench prints the window of steady traffic for each workload.
[power]
workload = "test=$workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/floorplan/power_sources.toml"
