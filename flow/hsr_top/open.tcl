source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set build $::env(TOP_BUILD)

proc open_stage {database} {
  read_db $::build/$database
  read_corner_libraries
}

proc load_timing {sdc {spef ""}} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  # The port paths count from the mean arrival of a tree of about 700 ps, so their hold repair
  # needs about 80 ps an input at FF. The kit's hold cells give that in two cells where BUFx2
  # takes seven, and seven a bit of prim_data overflowed the south strip.
  unset_dont_use [get_lib_cells HB*]
  set_wire_estimates
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # The port budgets count from the register nearest the mean clock arrival, which the SDC
  # picks when it is read, so the wires are loaded first, as sign-off does. Read ahead of the
  # SPEF on the routed top of commit ddedcb3, the choice gave disp_ready +34.9 ps, where
  # sign-off read +14.4 ps; read after it, +13.6 ps.
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  read_sdc $sdc
}
