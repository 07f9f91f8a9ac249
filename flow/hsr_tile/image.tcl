source $::env(FLOW_DIR)/../common/open.tcl
set stage $::env(IMAGE_STAGE)
open_stage $stage.odb

write_def $build/${stage}_image.def
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/../common/layout_image.py \
  $build/${stage}_image.def $build/$stage.png $platform 480
puts "IMAGE [file size $build/$stage.png] bytes"
