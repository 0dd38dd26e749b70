include = ["signoff/vega_pair.limits.toml"]
design = "designs/vega_pair.json"

[files]
synth = "build/flow/pair/synth/vega_pair.v"
def = "build/flow/pair/finish/vega_pair.def"
gds = "build/flow/pair/finish/vega_pair.gds"

[[mode]]
name = "func"
sdc = ["constraints/vega_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vega_pair.sdc"]

# The engine, hardened from its finished layout, with the views that make views writes.
[[macro]]
name = "vega_sqs"
lef = "build/flow/views/vega_sqs.lef"
gds = "build/flow/finish/vega_sqs.gds"
lib = { slow = "build/flow/views/vega_sqs_ss.lib", typical = "build/flow/views/vega_sqs_tt.lib", fast = "build/flow/views/vega_sqs_ff.lib" }
model = ["rtl/vega_sqs.v"]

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
reason = "scan flops are swapped into each engine after its floorplan and stitched after its placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the reset synchronizer of its own domain in both engines"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight to the synchronous resets, so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_north.u_ring.u_crossing.req_level*", "u_north.u_ring.u_crossing.ack_level*", "u_south.u_ring.u_crossing.req_level*", "u_south.u_ring.u_crossing.ack_level*"]
reason = "request level from ring_clk into clk and acknowledge level back, each through a two-flop synchronizer in each engine"

[[crossing]]
scheme = "qualified"
from = ["u_north.u_ring.u_crossing.req_held_*", "u_north.u_ring.u_crossing.ans_held_rdata*", "u_south.u_ring.u_crossing.req_held_*", "u_south.u_ring.u_crossing.ans_held_rdata*"]
reason = "held request and answer words, loaded only while the level that qualifies them is low and read only after it is synchronized"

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
