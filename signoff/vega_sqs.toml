include = ["signoff/vega_sqs.limits.toml", "signoff/vega_sqs.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/vega_sqs.v"
def = "build/flow/finish/vega_sqs.def"
gds = "build/flow/finish/vega_sqs.gds"

[[mode]]
name = "func"
sdc = ["constraints/vega_sqs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vega_sqs.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the reset synchronizer of its own domain; ring_rst_n also reaches a two-flop synchronizer on clk, which holds the crossing's core side idle while the ring is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset pin also drives the synchronous resets of its domain directly, so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.req_level*", "u_ring.u_crossing.ack_level*"]
reason = "request level from ring_clk into clk and acknowledge level back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.req_held_*", "u_ring.u_crossing.ans_held_rdata*"]
reason = "held request and answer words, loaded only while the level that qualifies them is low and read only after it is synchronized; the core reads the request words only once the synchronized ring reset has ended, after which the level is high only for a request that loaded them"

# Scan ports take the budget of the chain ports, against the clock of their chain.
[[timing.port]]
name = "scan_*"
input_pct = [0, 35]
output_pct = [0, 35]

# In shift the chain and ring ports keep the budgets of func, at the shift period.
[[timing.port]]
name = "ray_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]
