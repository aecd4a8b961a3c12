# cls_partition_5slot: one relaxed-tuple hash table of five slots a bucket, on ten 256x64 bucket macros
kind = "block"
kit = "asap7"
cells = 17000                      # ceiling: twice the estimate of about 8,500 cells at five slots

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
figure = "die_area_um2"            # outline fixed at RTL freeze: 113.08 x 145.80 um, 52% starting utilization
max = 16488
