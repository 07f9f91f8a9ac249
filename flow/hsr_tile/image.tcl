source $::env(FLOW_DIR)/../common/open.tcl
open_stage 5_place.odb

write_def $build/5_place.def
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/../common/layout_image.py \
  $build/5_place.def $build/5_place.png $platform 480
puts "IMAGE [file size $build/5_place.png] bytes"
