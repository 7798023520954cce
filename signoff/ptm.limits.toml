# Elbaite-PTM, top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 54000                  # own cells at this level, lanes excluded: twice the trial synthesis of about 27,000

[timing]

# scan shift, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# host clock, divided from the core clock at the source
[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# core clock, 1.0625 GHz at SS with OCV
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# FDE stream, source next door
[[timing.port]]
name = "fde_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# telemetry and alarm, collector across the die
[[timing.port]]
name = "tlm_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "alarm"
modes = ["func"]
output_ns = [0.0, 0.518]

# AXI4-Lite, 45% of the 1,882 ps host period
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0              # of the block's 3%; each lane takes 0.9%

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# one snapshot every 512 cycles divided by the lane count (one lane, chosen at trial synthesis)
[[goal]]
figure = "bench_snapshot_cycles"
max = 512

# outline fixed at RTL freeze: 48% utilization, die 254.016 x 254.880 um
[[goal]]
figure = "die_area_um2"
max = 64744
