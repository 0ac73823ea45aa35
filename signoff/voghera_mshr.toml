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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode scan_en holds both synchronizer outputs released, so the resets reach no chain flop"

[[crossing]]
scheme = "synchroniser"
from = ["csr_req"]
reason = "APB request level into the core domain, through u_csr.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["csr_ack"]
reason = "core acknowledge level back to the APB domain, through u_apb_regs.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst"]
reason = "the core domain's reset state, seen by the APB slave through u_apb_regs.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["csr_write", "csr_addr", "csr_wdata", "csr_strb"]
reason = "held by the APB slave while csr_req is high; the core loads them only after u_request_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["csr_rdata"]
reason = "held by the core until the request falls; the APB slave loads it only after u_ack_sync has seen the acknowledge"
