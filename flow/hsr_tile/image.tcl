source $::env(FLOW_DIR)/../common/open.tcl
set stage $::env(IMAGE_STAGE)
open_stage $stage.odb

set supplies {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}

# The DEF is read by KLayout without its special nets, so the grid is not drawn. No signal wires
# are drawn either, because the cells cover nearly all of the tile and the wires would only hide
# where each unit is placed.
file delete $build/$stage.png
write_def $build/${stage}_image.def
try {
  exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/../common/layout_image.py $build/${stage}_image.def $build/$stage.png \
    --platform $platform --supplies [join $supplies ,] 2>@ stderr
} finally {
  file delete $build/${stage}_image.def
}
puts "IMAGE $build/$stage.png [file size $build/$stage.png] bytes"
