source $::env(FLOW_DIR)/../common/open.tcl

read_verilog $build/1_synth.v
link_design hsr_tile

# OUTLINE
# Flops are counted at the area of the SDFH cell that the scan stage makes of them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set utilization $::env(TILE_UTILIZATION)
set growth $::env(TILE_GROWTH)
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_CORE_MARGIN)
set site_width 0.054
set row_height 0.27
# The core holds the cells as they will be after the tree and repair at the target utilization.
set core_width [expr {sqrt($cell_area * $growth / $utilization / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {ceil(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "OUTLINE cells %.1f um2 (%d flops as SDFH), growth %.3f, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $flops $growth $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PINS
# Each edge's pins are spread evenly over its core span, one every few tracks.
proc edge_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc spread_pins {names edge layer} {
  global die_width die_height margin core_width core_height
  set pitch [expr {$layer eq "M3" ? 0.036 : 0.048}]
  set offset [expr {$layer eq "M3" ? 0.009 : 0.012}]
  set span [expr {$edge eq "bottom" ? $core_width : $core_height}]
  set step [expr {int($span / $pitch / [llength $names])}]
  set first [expr {ceil($margin / $pitch) + $step / 2}]
  set index 0
  foreach name $names {
    set along [expr {$offset + ($first + $index * $step) * $pitch}]
    switch $edge {
      left   { set location [list 0 $along]; set size {0.3 0.024} }
      right  { set location [list $die_width $along]; set size {0.3 0.024} }
      bottom { set location [list $along 0]; set size {0.018 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "PINS $edge $layer [llength $names] pins, every $step tracks"
}

# The clock, reset and tile number sit mid-edge among the beat bits, which fill the west edge.
set beat_bits [edge_pins {beat_data*}]
set half [expr {[llength $beat_bits] / 2}]
set west [concat [lrange $beat_bits 0 [expr {$half - 1}]] [edge_pins {beat_valid rst clk tile_id*}] \
  [lrange $beat_bits $half end]]
set west_count [llength [edge_pins $::env(WEST_PINS)]]
if {[llength $west] != $west_count} { error "west edge order has [llength $west] pins, WEST_PINS $west_count" }
spread_pins $west left $::env(WEST_PIN_LAYER)

spread_pins [edge_pins $::env(EAST_PINS)] right $::env(EAST_PIN_LAYER)

# Chain k runs in the k-th quarter of the width, so its pins stand under it.
set south {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == $::env(SCAN_CHAINS) / 2 - 1} { lappend south scan_en }
}
set south_count [llength [edge_pins $::env(SOUTH_PINS)]]
if {[llength $south] != $south_count} { error "south edge order has [llength $south] pins, SOUTH_PINS $south_count" }
spread_pins $south bottom $::env(SOUTH_PIN_LAYER)

set placed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { incr placed } }
}
if {$placed != [llength [$block getBTerms]]} { error "$placed of [llength [$block getBTerms]] pins placed" }

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $build/2_floorplan.odb
