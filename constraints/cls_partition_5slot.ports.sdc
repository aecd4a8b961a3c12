# cls_partition_5slot ports (the five-slot derivative), shared by both modes

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The bucket macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain budget. A dn register of one partition feeds the up register (or
# the P1 clock gate) of the next one across a top channel, all on the mean
# clock arrival:
#   943 period - 28 setup uncertainty = 915 ps
#   215 inside the driving partition (clock to output, buffer to the dn pin)
#   485 in the top channel (wire and repeaters between the two pins)
#   215 inside the receiving partition (up pin to register, setup)
# So each partition sees 943 - 28 - 215 = 700 ps outside on both sides.
# The split follows the flat chain-link paths. In release 1.1 a whole link
# took 427 to 460 ps of the 915 ps, with 12 to 14 ps of wire and no
# repeater between pins at most 74.5 um apart: half the 109.08 um outline,
# the 8 um column channel and the 12 um middle channel. The five-slot
# outline is 113.08 um wide, so the facing pins lie at most 76.5 um apart
# and the link gains under a picosecond of wire. The insides keep the 215
# ps that both partitions met in release 1.1, and the channel keeps far
# more than its wire and the skew between partitions need.
# Hold is split at the pins. Every dn_* pin is driven by a P5 register,
# whose clock-to-output and output buffer keep it steady for at least 35 ps
# after the mean arrival at FF (about 48 ps as routed), so the driving side
# is held to that by an output -min of -35 and the receiving side counts
# it on up_*. With -min 0 on both sides the receiver padded every up_* path
# for a clock-to-output that the flat design always has.
set_input_delay {*}$outside -max 700 [get_ports {up_* rst_n}]
set_input_delay {*}$outside -min 35 [get_ports up_*]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 700 [get_ports dn_*]
set_output_delay {*}$outside -min -35 [get_ports dn_*]

# table_id is tied at the top by cells next to the partition's pins.
set_input_delay {*}$outside -max 50 [get_ports table_id*]
set_input_delay {*}$outside -min 0 [get_ports table_id*]
