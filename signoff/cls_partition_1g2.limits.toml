# cls_partition_1g2: the 1.2 GHz speed grade's partition, one hash table with eight 256x64 bucket macros
kind = "block"
kit = "asap7"
cells = 14000                      # ceiling: twice the corrected estimate of about 7,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz core clock of the speed grade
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
macro_mw.fakeram_256x64 = 4.53     # 4 mW reading every cycle at 1.06 GHz, the same energy per read at 1.2 GHz

[[goal]]
figure = "die_area_um2"            # release 1.1's outline: 109.08 x 122.85 um
max = 13401
