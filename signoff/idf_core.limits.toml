# Limits of the partition, from the specification
kind = "block"
kit = "asap7"
# Planned size corrected from the trial synthesis at LANES = 3 (about 100,000 cells), taken twice
cells = 200000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.926
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at 54% starting utilization, from the frozen RTL's floorplan (210.816 x 138.240 um)
[[goal]]
figure = "die_area_um2"
max = 29500
