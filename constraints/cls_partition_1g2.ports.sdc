# cls_partition_1g2 ports (the 1.2 GHz speed grade), shared by both modes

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

# Chain budget at 833 ps. A dn register of one partition feeds the up
# register (or the P1 clock gate) of the next one across a top channel, all
# on the mean clock arrival:
#   833 period - 28 setup uncertainty = 805 ps
#   215 inside the driving partition (clock to output, buffer to the dn pin)
#   375 in the top channel (wire and repeaters between the two pins)
#   215 inside the receiving partition (up pin to register, setup)
# So each partition sees 833 - 28 - 215 = 590 ps outside on both sides.
# The split comes from the flat chain-link paths of release 1.1 (record
# r11): a whole link from a dn register to the next partition's clock gate
# took 427 to 460 ps of the 915 ps at 943 ps, of which 12 to 14 ps of wire
# and no repeater between the facing pins; the rest is the two partitions'
# own cells, clock skew and the gate's setup. The two insides keep release
# 1.1's 215 ps each, which both partitions met there, and the channel, which
# needs about 15 ps, keeps the 375 ps that the shorter period leaves.
# Hold is split at the pins. Every dn_* pin is driven by a P5 register,
# whose clock-to-output and output buffer keep it steady for at least 35 ps
# after the mean arrival at FF (about 48 ps as routed), so the driving side
# is held to that by an output -min of -35 and the receiving side counts
# it on up_*. With -min 0 on both sides the receiver padded every up_* path
# for a clock-to-output that the flat design always has.
set_input_delay {*}$outside -max 590 [get_ports {up_* rst_n}]
set_input_delay {*}$outside -min 35 [get_ports up_*]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 590 [get_ports dn_*]
set_output_delay {*}$outside -min -35 [get_ports dn_*]

# table_id is tied at the top by cells next to the partition's pins.
set_input_delay {*}$outside -max 50 [get_ports table_id*]
set_input_delay {*}$outside -min 0 [get_ports table_id*]
