include = "signoff/nnp_engine.limits.toml"
design = "designs/nnp_engine_eco.json"

[files]
synth = "build/eco/synth/engine/1_synth.v"
def = "build/metal/engine/6_final.def"
gds = "build/metal/engine/6_final.gds"

# The metal-only change on the routed base: every cell of the base layers
# stands as it stood, fill too, with the ports, pins, outline and clock
# tree. Only wires and vias change.
[frozen]
start = "build/engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
except = ["spare_*"]
reason = "the spare flops that take ECO 2's overflow flag and widened energy bits join existing clock leaves; only spare flops can become sinks, so the pattern excepts no other cell"

# The change's own targets: ECO 2 adds or moves at most 400 cells, none in a
# metal-only change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["flow/constraints/nnp_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nnp_engine.sdc"]

# The partitions hold ECO 1, with its own views and GDS
[[macro]]
name = "nnp_partition"
lef = "build/metal/partition/nnp_partition.lef"
gds = "build/metal/partition/6_final.gds"
lib = { slow = "build/metal/partition/nnp_partition_slow.lib", typical = "build/metal/partition/nnp_partition_typical.lib", fast = "build/metal/partition/nnp_partition_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] tells a sequential from a non-sequential AHB-Lite transfer; the register slave answers both alike and reads htrans[1] alone"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.core_ready"]
modes = ["func"]
reason = "bridge handshake: the request into the core clock, the acknowledge and the core's readiness into the fabric clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.resp_error", "u_bridge.resp_rdata"]
modes = ["func"]
reason = "request fields stay still from the request until the acknowledge and are taken on the synchronized request; response fields stay still until the request falls and are taken on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, "nnp_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; each partition's scan inputs are rewired from the top's scan inputs to the ends of the top's chain segments, and read nothing while scan_en is low"

# Scan chains: the tester takes half of each chain's period, as the
# constraints set it
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Asynchronous resets, each bounded to its synchronizer
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# The functional ports keep their delays in shift mode
[[timing.port]]
name = "nbr_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "force_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
