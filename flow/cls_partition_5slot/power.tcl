# cls_partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, M5 straps across them and M6 straps on
# top. The M6 straps are the supply pins that the top's grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each SRAM takes about 4 mW, several times a row of cells of its size, so
# its M4 rails get M5 straps of their own at a closer pitch.
# The core grid keeps clear of the macros' pin edges only. A halo above
# the macros left the first row's rails without vias to M5 over 40 um,
# which dropped 11 mV on VSS.
define_pdn_grid -name bucket_macros -voltage_domains CORE -macro -cells $bucket_macro \
    -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid bucket_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid bucket_macros -layers {M4 M5}
add_pdn_connect -grid bucket_macros -layers {M5 M6}

pdngen
