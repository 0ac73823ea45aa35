include = "signoff/voghera_mshr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/voghera_mshr/synth.v"
odb = "build/voghera_mshr/final.odb"
gds = "build/voghera_mshr/final.gds"

[[mode]]
name = "func"
sdc = ["blocks/voghera_mshr/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["blocks/voghera_mshr/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Ports that the specification's limits leave out: test ports in functional
# mode, the clock and reset inputs, and every port in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
