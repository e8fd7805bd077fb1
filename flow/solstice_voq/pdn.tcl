# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the cells of the regions, the spine and the
# south band. M7 joins them and the partitions' M6 pins to the M8/M9 mesh,
# which covers the die and carries the bumps. The M6 offset puts one pair of
# straps inside the band's four rows; at 0.513 um its VDD strap met the
# partitions' halo and was cut away, and the band's VDD rails dropped 15.6%.
# The M8/M9 mesh has a pair every 7.2 um: at 10.8 um the partitions' VDD pins
# dropped 2.13% over the bump plan, above the top's 2.0%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 7.2 -offset 4.0

# Vias above M6 get an explicit cut pitch, because the default arrays of
# pdngen break the via spacing rules of the layout deck on V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(TOP_PARTITION_CELL) \
  -halo "$::env(TOP_HALO) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
