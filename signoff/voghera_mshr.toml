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
