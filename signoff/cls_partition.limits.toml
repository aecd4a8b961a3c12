# cls_partition: one relaxed-tuple hash table with eight 256x64 bucket macros
kind = "block"
kit = "asap7"
cells = 14000                      # ceiling: twice the corrected estimate of about 7,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz core clock
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0                  # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0      # each macro taken as reading every cycle

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 109.08 x 122.85 um, 52% starting utilization
max = 13401
