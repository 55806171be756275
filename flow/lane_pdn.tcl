source flow/common.tcl
read_db $out/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. M5 straps run north to south and M6
# straps east to west out to the lane edge, where they are the supply pins
# that the top's M7 straps land on. Both are centred in the core, so that no
# rail runs more than half a pitch to a strap at either edge: with the first
# M5 strap 0.3 um from the west edge, the east rails ran 5.2 um and dropped
# 0.61% of VDD there (run L6), and with the first M6 pair 0.5 um from the
# south edge, the north rows lay 5.2 um from the last pair and dropped 0.504%
# of VSS (run L10).
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.561 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

write_db $out/2_2_pdn.odb
