source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set build $::env(TOP_BUILD)

proc open_stage {database} {
  read_db $::build/$database
  read_corner_libraries
}

proc load_timing {sdc} {
  read_sdc $sdc
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  # The port paths count from the mean arrival of a tree of about 700 ps, so their hold repair
  # needs about 80 ps an input at FF. The kit's hold cells give that in two cells where BUFx2
  # takes seven, and seven a bit of prim_data overflowed the south strip.
  unset_dont_use [get_lib_cells HB*]
  set_wire_estimates
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
