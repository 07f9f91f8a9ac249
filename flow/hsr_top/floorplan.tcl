source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
read_lefs
read_libraries
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design hsr_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# Rounds up to the grid, or down with -down
proc on_grid {value step {direction up}} {
  if {$direction eq "-down"} {
    return [expr {floor($value / $step + 1e-6) * $step}]
  }
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# MACROS
set tiles {}
set planes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    hsr_tile { lappend tiles $inst }
    fakeram7_256x34 { lappend planes $inst }
  }
}
if {[llength $tiles] != 8 || [llength $planes] != 4} {
  error "expected 8 hsr_tile and 4 fakeram7_256x34 instances, found [llength $tiles] and [llength $planes]"
}

# A tile's number is the value tied on its tile_id pins
proc tile_number {tile} {
  set number 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set net [[$tile findITerm "tile_id\[$bit\]"] getNet]
    set level ""
    foreach iterm [$net getITerms] {
      switch -glob [[[$iterm getInst] getMaster] getName] {
        TIEHI* { set level 1 }
        TIELO* { set level 0 }
      }
    }
    if {$level eq ""} {
      error "[$tile getName]: tile_id\[$bit\] is not tied"
    }
    set number [expr {$number | ($level << $bit)}]
  }
  return $number
}

set numbered {}
foreach tile $tiles {
  lappend numbered [list [tile_number $tile] $tile]
}
set numbered [lsort -integer -index 0 $numbered]
if {[lsort -unique [lmap entry $numbered {lindex $entry 0}]] ne {0 1 2 3 4 5 6 7}} {
  error "tile_id ties are not 0 to 7: [lmap entry $numbered {lindex $entry 0}]"
}
set planes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $planes]

# SIZES
set site_w 0.054
set row_h 0.27
set tile_master [[lindex $tiles 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set plane_master [[lindex $planes 0] getMaster]
set plane_w [expr {[$plane_master getWidth] / double($dbu)}]
set plane_h [expr {[$plane_master getHeight] / double($dbu)}]

set margin 1.08                             ;# die edge to core, four rows
set side [on_grid 8.0 $site_w]              ;# drain chain strips on the west and east
set channel [on_grid 10.0 $site_w -down]    ;# centre channel, at most 10 um
set row_gap [on_grid 4.0 $row_h]            ;# between tile rows
set halo 2.0                                ;# around each plane
set room 12.0                               ;# west of each plane's pins, halo included
set plane_clear 1.08                        ;# below the planes' halos
set top_band 12.0                           ;# spine and control above the planes
set core_w [on_grid [expr {2 * $side + 2 * $tile_w + $channel}] $site_w]

# The south strip holds the planes with their halos and the spine and control logic above
# them, or the top's own cells at 60% with 30% growth for scan and repair, if that is more.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set plane_keepout [expr {($plane_w + 2 * $halo) * ($plane_h + 2 * $halo)}]
set south_by_planes [expr {$plane_clear + $plane_h + 2 * $halo + $top_band}]
set south_by_area [expr {($logic_area * 1.3 / 0.6 + 4 * $plane_keepout) / $core_w}]
set south [on_grid [expr {max($south_by_planes, $south_by_area)}] $row_h]
set core_h [on_grid [expr {$south + 4 * $tile_h + 3 * $row_gap + $margin}] $row_h]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
puts [format "top cells %.0f um2, south strip %.2f um, die %.3f x %.3f um" $logic_area $south $die_w $die_h]

# FLOORPLAN
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tiles 0 to 3 fill the left column and 4 to 7 the right, from south to north. The left column
# is mirrored so that the west pins of both columns face the centre channel.
set left_x [expr {$margin + $side}]
set channel_x [expr {$left_x + $tile_w}]
set right_x [expr {$channel_x + $channel}]
foreach entry $numbered {
  lassign $entry number tile
  set row [expr {$number % 4}]
  set y [expr {$margin + $south + $row * ($tile_h + $row_gap)}]
  if {$number < 4} {
    place_macro -macro_name [$tile getName] -location [list $left_x $y] -orientation MY
  } else {
    place_macro -macro_name [$tile getName] -location [list $right_x $y] -orientation R0
  }
}

# PLANES
# The planes stand in a row along the bottom of the south strip, the last one a side strip
# from the east edge. Their pins are on the west edge, with room for the hold buffers before each.
set slot [expr {$room + $plane_w + $halo}]
set plane_y [expr {$margin + $plane_clear + $halo}]
set east_x [expr {$margin + $core_w - $side - $halo - $plane_w}]
set plane_x {}
for {set index 0} {$index < 4} {incr index} {
  set x [on_grid [expr {$east_x - (3 - $index) * $slot}] $site_w -down]
  lappend plane_x $x
  place_macro -macro_name [[lindex $planes $index] getName] -location [list $x $plane_y] -orientation R0
}

# Each plane's halo keeps rows, taps and cells away from its edges
foreach plane $planes {
  set halo_dbu [microns $halo]
  odb::dbBox_create $plane $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ROWS AND TAPS
# The tiles sit 0.03 um above a row edge, and with no halo the row under each tile's south edge
# was kept: its cells reached their supply only along the rails, and the last run's worst VDD
# drop (clkbuf_4_15 at y 60.21 um) and the shift IR script's stood in that row. Two rows above
# and below each macro are cut.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0.54

# PINS
# The primitive stream enters the west edge beside hsr_prim_in, dispatch and depth leave the east
# edge beside the output FIFOs, and the register, clock, reset and test pins sit on the south
# edge between the spine and the first plane.
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob [$bterm getName] {
    prim_* { lappend west_pins [$bterm getName] }
    disp_* -
    depth_* { lappend east_pins [$bterm getName] }
    default { lappend south_pins [$bterm getName] }
  }
}
set strip_top [expr {$margin + $south}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $margin $strip_top]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $margin $strip_top]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$left_x + $tile_w / 2}] [expr {[lindex $plane_x 0] - $room}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

write_db $::env(TOP_BUILD)/2_floorplan.odb
