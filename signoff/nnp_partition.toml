include = "signoff/nnp_partition.limits.toml"
design = "designs/nnp_partition.json"

[files]
synth = "build/partition/1_synth.v"
def = "build/partition/6_final.def"
gds = "build/partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nnp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nnp_partition.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Port budgets between the levels: every port is registered on both sides.
# These 532 ps outside leave the partition 375 ps after the 30 ps
# uncertainty. The constraints apply 562.2 ps (60% of the period) and leave
# it 344.8 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.532]
output_ns = [0.0, 0.532]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The top's macros, for the engine testbench that tests the partition where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Synthesis joins registers of the contraction array's alignment pipeline
# with equal registers that it proves hold the same value from reset on, so
# the register-by-register comparison loses them. The equivalence check of
# the placed netlist against the RTL proves the two equal, and the rest is
# judged by the random runs.
[[retimed]]
registers = ["u_contract.*"]
reason = "synthesis merges equal alignment registers of the contraction array; the equivalence check of the flow proves the netlist equal to the RTL"
