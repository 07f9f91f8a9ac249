set stage $::env(IMAGE_STAGE)
read_db $::env(TOP_BUILD)/$stage.odb

# About 560 pixels tall, to keep the picture small
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 560.0}] $::env(TOP_BUILD)/$stage.png
