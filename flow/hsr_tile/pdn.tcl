source $::env(FLOW_DIR)/../common/open.tcl
open_stage 2_floorplan.odb

# POWER GRID
# The kit's stock tile grid: M1 and M2 rails, M5 and M6 straps, and the M6 straps as supply pins.
source $platform/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

write_db $build/3_pdn.odb
