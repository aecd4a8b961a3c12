# cls_partition_5slot (the five-slot derivative) settings by stage

# constraints
set sdc_func constraints/cls_partition_5slot.func.sdc
set sdc_shift constraints/cls_partition_5slot.shift.sdc

# floorplan
# Ten 16.72 x 42.0 um macros stand in three rows: two rows of two slot pairs
# and a top row with the fifth pair in the east, the band logic west of it.
# The first synthesis has 8,282 um2 of cells and macros by their LEF sizes
# (7,022 um2 of macros), so 52% starting utilization takes 15,928 um2 of
# core. With release 1.1's 20 um channels the core would be 106.92 um wide
# and the outline 1.39:1, so the channels widen to 22 um: a core 110.92 um
# wide and 143.64 um high (532 rows), an outline of 113.08 x 145.80 um at
# 1.29:1.
set bucket_macro fakeram_256x64
set macro_rows {{1 0} {2 3} {- 4}}
set slot_channel 22.0
set core_height 143.64
set core_margin 1.08
set utilization_target 52
set aspect_limit 1.3
set macro_halo 2.16
set macro_row_gap 0.144
set pin_layer M5
set pin_pitch 0.24

# The skip decision drives the chip enable of all ten macros in P2, so its
# driver stays in a region of this size (um) near the middle of the macros,
# within the reach (straight-line um) of every ce_in pin.
set enable_region {6.0 4.05}
set enable_reach 75.0

# power grid
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 4

# placement
set place_density 0.62
