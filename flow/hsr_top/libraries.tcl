set platform /opt/orfs/flow/platforms/asap7
set tile_views $::env(TILE_VIEWS)

# LEF
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x34.lef $tile_views/hsr_tile.lef

# LIBERTY, SLOW CORNER
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The planes have a typical view only; the constraints derate it.
lappend libs $platform/lib/NLDM/fakeram7_256x34.lib $tile_views/hsr_tile_ss.lib

proc read_libraries {} {
  global libs
  source $::platform/liberty_suppressions.tcl
  foreach lib $libs {
    read_liberty $lib
  }
}

proc read_lefs {} {
  global lefs
  foreach lef $lefs {
    read_lef $lef
  }
}

# PARASITIC ESTIMATES
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
}

# LIBERTY, SLOW AND FAST CORNERS
# From the clock tree on, hold is repaired at the fast corner beside setup at the slow one. The
# planes' one typical view serves both, with the derates that the constraints put on it.
proc read_corner_libraries {} {
  global platform tile_views
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag view} {slow SS ss fast FF ff} {
    foreach vt {LVT RVT SLVT} {
      foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x34.lib
    read_liberty -corner $corner $tile_views/hsr_tile_$view.lib
  }
}
