# stevia_cls_1g2: the 1.2 GHz speed grade's top, with request queue, directory, update engine, result formatting and eight partitions
kind = "block"
kit = "asap7"
cells = 16000                      # ceiling: twice the top's own corrected estimate of about 8,000 cells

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

# request channel from the header parser, west edge; the neighbours' budgets stay in picoseconds
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# result channel to the action stage, notch edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5                  # this level's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_latency_cycles"    # workload run: FIGURE latency_cycles
max = 59

[[goal]]
figure = "bench_lookups_per_kcycle"   # workload run: FIGURE lookups_per_kcycle, no update traffic
min = 1000

[[goal]]
figure = "bench_split_lookups_per_kcycle"   # workload run: FIGURE split_lookups_per_kcycle, during a split
min = 750

[[goal]]
figure = "die_area_um2"            # release 1.1's outline: L in a 698.81 x 349.38 um box
max = 244200
