# stevia_cls_5slot: the five-slot derivative's top, with request queue, directory, update engine, result formatting and eight partitions
kind = "block"
kit = "asap7"
cells = 16400                      # ceiling: twice the top's own estimate of about 8,200 cells at five slots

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

# request channel from the header parser, west edge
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
figure = "bench_rules_stored"      # capacity run: FIGURE rules_stored, five rules in every bucket of the eight tables, each then found
min = 10240

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: L in a 722.79 x 361.26 um box
max = 261200
