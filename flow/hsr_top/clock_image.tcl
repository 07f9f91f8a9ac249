source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set build $::env(TOP_BUILD)
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

# CLOCK NETS AND THEIR DRIVERS
# Every net of the trees has the clock type in the database, the muxes' and gates' outputs too.
set block [ord::get_db_block]
set clock_nets {}
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set drivers $net [$iterm getInst]
    }
  }
}

# TILE CLOCK TRUNKS
# From each tile's clock pin back through buffers and inverters, up to the test clock mux
set trunk {}
set pending {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "hsr_tile"} {
      lappend pending $net
      break
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $trunk $net]} {
    continue
  }
  dict set trunk $net 1
  if {![dict exists $drivers $net]} {
    continue
  }
  set inputs {}
  foreach iterm [[dict get $drivers $net] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] == 1} {
    lappend pending [lindex $inputs 0]
  }
}

set listing [open $build/${stage}_clock.txt w]
foreach net $clock_nets {
  puts $listing "[expr {[dict exists $trunk $net] ? "trunk" : "net"}] [$net getName]"
}
dict for {net inst} $drivers {
  puts $listing "cell [$inst getName]"
}
close $listing
puts "CLOCK [llength $clock_nets] nets, [dict size $trunk] of them tile trunks, [dict size $drivers] driving cells"

# PICTURE
file delete $build/${stage}_clock.png
write_def $build/${stage}_clock.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
try {
  exec $python $::env(PROJECT_ROOT)/flow/common/layout_image.py $build/${stage}_clock.def $build/${stage}_clock.png \
    --platform $platform --lef $platform/lef/fakeram7_256x34.lef --lef $tile_views/hsr_tile.lef \
    --routing M2,M3,M4,M5,M6,M7 --clock $build/${stage}_clock.txt 2>@ stderr
} finally {
  file delete $build/${stage}_clock.def
}
puts "IMAGE $build/${stage}_clock.png [file size $build/${stage}_clock.png] bytes"
