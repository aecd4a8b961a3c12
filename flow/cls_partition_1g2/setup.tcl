# cls_partition_1g2 (the 1.2 GHz speed grade) settings by stage

# constraints
set sdc_func constraints/cls_partition_1g2.func.sdc
set sdc_shift constraints/cls_partition_1g2.shift.sdc

# floorplan
# Two rows of four 16.72 um macros and two 20 um channels set the core width
# at 106.92 um. The first synthesis has 6,700 um2 of cells and macros by
# their LEF sizes, so 52% starting utilization takes 12,890 um2 of core:
# 447 rows, 120.69 um high.
set bucket_macro fakeram_256x64
set slot_channel 20.0
set core_height 120.69
set core_margin 1.08
set utilization_target 52
set aspect_limit 1.3
set macro_halo 2.16
set macro_row_gap 0.144
set pin_layer M5
set pin_pitch 0.24

# power grid
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 4

# placement
set place_density 0.62
