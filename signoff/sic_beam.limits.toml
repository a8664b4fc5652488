kind = "block"
kit = "asap7"
cells = 84000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# OUTLINE
# The partition's rectangle at 66% starting utilization, held for die cost:
# 85.104 x 233.010 um, as fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 19830.1
