set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# LIBRARIES
# Stages up to placement time the slow corner alone. From the clock tree on, the fast corner is
# loaded beside it, so that hold is repaired where it binds.
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set corners {slow SS}
if {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER)} {
  lappend corners fast FF
}
define_corners {*}[dict keys $corners]
# The kit ships a later SIMPLE release for some corners, so every file is named by its release.
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
}

proc open_stage {database} {
  read_db $::build/$database
}

proc load_timing {sdc} {
  read_sdc $sdc
  # Same bars as synthesis, so that repair never brings back the mapped-away flop.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
  # The kit's hold cells give more delay than a BUFx2 in less area. With BUFx2 alone the
  # tile's scan paths took 4,801 hold buffers and 5.4% of its area.
  unset_dont_use [get_lib_cells HB*]
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
