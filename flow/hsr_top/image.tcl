source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set build $::env(TOP_BUILD)
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

# Supply nets are found by type, so that their pins are left out of the picture.
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}

# The DEF is read by KLayout without its special nets, so the grid is not drawn. The signal
# wires on M4 to M7 lie under the cells and show the centre channel and the side strips.
file delete $build/$stage.png
write_def $build/${stage}_image.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
try {
  exec $python $::env(PROJECT_ROOT)/flow/common/layout_image.py $build/${stage}_image.def $build/$stage.png \
    --platform $platform --lef $platform/lef/fakeram7_256x34.lef --lef $tile_views/hsr_tile.lef \
    --routing M4,M5,M6,M7 --supplies [join $supplies ,] 2>@ stderr
} finally {
  file delete $build/${stage}_image.def
}
puts "IMAGE $build/$stage.png [file size $build/$stage.png] bytes"
