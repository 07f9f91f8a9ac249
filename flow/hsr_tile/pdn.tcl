source $::env(FLOW_DIR)/../common/open.tcl
open_stage 2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# POWER GRID
# The kit's tile grid with denser straps: M5 at 1.8 um and M6 at 2.7 um, where the kit has both
# at 5.4 um. With the kit's pitch the cell rails between straps took most of the drop, and the
# tile missed its IR share in both workloads. M6 carries almost no signal here and is the supply
# pin layer, so its straps cost nothing. M5 stops at 1.8 um because each strap's via stacks
# down to the rails block M3, the tile's busiest layer.
define_pdn_grid -name top -voltage_domains CORE -pins M6
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
pdngen

write_db $build/3_pdn.odb
