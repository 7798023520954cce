# Elbaite-PTM log lane, hardened once: the specification's targets
kind = "block"
kit = "asap7"
cells = 300000                 # twice the trial synthesis of about 150,000 for the lane

[timing]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, 1.0625 GHz at SS with OCV
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 0.9              # of the block's 3%; the top takes 2.0%
