include = ["signoff/archerfish_cpm_widemem.limits.toml", "signoff/power_sources.toml"]
name = "archerfish_cpm_widemem"
# The wide-memory derivative is release 1.7's logic with the history in eight 256x256 macros and the tracker
# state in two register files. Its description is that of a copy of the RTL with ECO 1's patch, release
# 1.7's and its own.
design = "build/widemem/source/design.json"
# axi_clk is divided from clk outside the block and enters edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

[vars]
workload = "full_load"

[files]
synth = "build/flow_widemem/synth/archerfish_cpm.v"
# The layout is the ECO stage's: the routed layout with the cell swaps of widemem/eco_swaps.txt.
def = "build/flow_widemem/eco/archerfish_cpm.def"
gds = "build/flow_widemem/eco/archerfish_cpm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_widemem.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_widemem.sdc"]

# PORTS
# The scan ports sit idle in functional mode and keep the estimate port's budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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
built = "build/flow_widemem/floorplan/power_sources.toml"
