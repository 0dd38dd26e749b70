include = ["signoff/vega_pair.limits.toml", "signoff/vega_pair.power.toml"]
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

# The engines' own crossings lie inside their views and are judged by the engine's sign-off.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
reason = "both resets go only to the engines' pins, where each engine's two-flop synchronizers take them (the engine's own run judges those crossings); the ready and valid pins between the engines are driven from clk alone"

# Scan ports keep the engine's budget of 35%, against the clock of their chain. The constraints
# count it from the mean clock arrival at the engines' registers; this check reads the engines'
# clk pins as the registers, which the scan ports on clk then miss (signoff/pending).
[[timing.port]]
name = "scan_*"
input_pct = [0, 35]
output_pct = [0, 35]

# In shift the ring ports keep the budgets of func. The chain ports take the neighbour engine's
# figures in both modes (constraints/vega_pair.sdc), for which the limits give no range.
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]
