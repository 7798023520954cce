# Elbaite-PTM log lane, hardened once and placed twice: the specification's targets
kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 for one lane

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
