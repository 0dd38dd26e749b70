kind = "block"
kit = "asap7"
cells = 800

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# Every port of the pair is a port of one of its engines. Its budget is the engine's (35% of the
# period on chain ports, 1.6 ns on ring ports), counted from the engines' registers, which the views
# hide. The configuration gives each window from the engines' clock pins, shifted by the engine's
# own mean insertion at each corner.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
