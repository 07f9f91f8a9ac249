source $::env(LEVEL_OPEN)
source $::env(PROJECT_ROOT)/flow/common/report.tcl
open_stage 10_eco.odb
set ::clock_tree_built 1
load_timing $::env(SDC) $build/10_eco.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
define_process_corner -ext_model_index 0 X
report_worst_slack -max -digits 1
report_tns -digits 1

# THRESHOLD SWAP
# After the ECO's route one drain column endpoint missed setup by 6.8 ps. A cell of another
# threshold has the same footprint and pins, so the routed wires stay as they are and only the
# paths short of the margin get faster cells. Hold cells keep theirs. With the SPEF read ahead of
# the constraints, this session read the worst port path within 1 ps of sign-off (disp_ready
# +13.6 against +14.4 ps on the routed top of commit ddedcb3), so the margin only covers the
# few ps by which sign-off's single-corner sessions and this one may still differ.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# repair_timing's own threshold swap crashes here in the global router's callback (no route is
# loaded), so the cells of each missing path are swapped by odb. The kit's thresholds run from
# slow to fast as RVT, LVT and SLVT, and a cell moves one step a round, however many of its pins
# lie on missing paths.
proc faster_master {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
for {set round 0} {$round < 4} {incr round} {
  set path_ends [find_timing_paths -path_delay max -slack_max $::env(SWAP_SETUP_MARGIN) -group_path_count 100]
  if {![llength $path_ends]} break
  set round_swaps 0
  set round_cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [$inst isBlock] || [string match HB* [[$inst getMaster] getName]]} continue
      # The clock tree keeps its cells, so that its balance holds.
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
      }
      if {$clock_cell} continue
      if {[dict exists $round_cells [$inst getName]]} continue
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq "NULL" || $faster eq ""} continue
      $inst swapMaster $faster
      dict set round_cells [$inst getName] 1
      incr round_swaps
    }
  }
  puts "SWAP round $round: [llength $path_ends] paths, $round_swaps cells"
  if {!$round_swaps} break
}

# HOLD AT THE TILE OUTPUTS
# A tile view has one clock-to-output arc an output: write_timing_model takes the tile's latest
# path without derates, scripts/view_checks.tcl adds what a 45 ps clk slew adds to the tile's
# tree, and the top derates the arc early. At FF, tile 5's drain_data[28] reads 210.4 ps in the
# view at 0.72 fF, 199.9 ps after the top's early derate, where the tile alone, with its derates
# and the 9 ps slew that the top gives its clk pin at FF, reaches it at 189.0 ps at the earliest.
# So the top's hold checks from tile outputs read about 10 ps too much. On the layout of release
# 1.3, flat timing read tile 5 drain_data[28] -> u_drain/drain_word[28] at -1.4 ps in capture at
# FF, where sign-off on the views read +6.4 ps (7.8 ps more), and the next paths from tile
# outputs at +14.1 ps or more. Paths launched at a tile output are therefore held here to a
# margin of their own at the fast corner, which covers those 7.8 ps and leaves about 4 ps. A top
# cell on such a path takes the next slower threshold (SLVT to LVT to RVT): one cell a path and
# round, one step a cell, the cell with the most setup slack first, and only where its setup
# slack stays at or above the setup margin; else the swap is undone.
set tile_hold_margin [expr {[info exists ::env(SWAP_TILE_HOLD_MARGIN)] ? $::env(SWAP_TILE_HOLD_MARGIN) : 12}]
proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
set held {}
for {set round 0} {$round < 8} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $tile_hold_margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set start [sta::sta_to_db_inst [get_cells -of_objects [[[$path_end path] start_path] pin]]]
    if {[$start isBlock]} { lappend short $path_end }
  }
  if {![llength $short]} break
  # The candidates of every short path are listed before any swap, since a swap times the
  # design again and the path ends of the search do not outlive that.
  set path_cells {}
  foreach path_end $short {
    set end_pin [[$path_end path] pin]
    set end_inst [expr {[$end_pin is_top_level_port] ? "" : [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]}]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq $end_inst || [$inst isBlock] || [$inst isDoNotTouch]} continue
      if {[[$inst getMaster] isSequential]} continue
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
      }
      if {$clock_cell} continue
      lappend cells [list $inst $pin]
    }
    lappend path_cells $cells
  }
  set round_swaps 0
  foreach cells $path_cells {
    set candidates {}
    foreach cell $cells {
      lassign $cell inst pin
      if {[dict exists $held [$inst getName]] || [slower_master [[$inst getMaster] getName]] eq "NULL"} continue
      lappend candidates [list [setup_slack $pin] $inst $pin]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack inst pin
      set before [$inst getMaster]
      $inst swapMaster [slower_master [$before getName]]
      dict set held [$inst getName] 1
      # Timed again in full: after swaps read by incremental timing, the same session once
      # reported setup at -2019.8 ps where a new session read the database at +10.9 ps.
      sta::delays_invalid
      set after_slack [setup_slack $pin]
      if {$after_slack < $::env(SWAP_SETUP_MARGIN)} {
        $inst swapMaster $before
        sta::delays_invalid
        puts "HOLD undone [$inst getName]: setup [format %.1f $after_slack] ps"
        continue
      }
      puts "HOLD [$inst getName] [$before getName] -> [[$inst getMaster] getName], setup [format %.1f $after_slack] ps"
      incr round_swaps
      break
    }
  }
  puts "HOLD round $round: [llength $short] paths from tile outputs under $tile_hold_margin ps, $round_swaps cells"
  if {!$round_swaps} break
}
foreach path_end [find_timing_paths -path_delay min -slack_max $tile_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set start [sta::sta_to_db_inst [get_cells -of_objects [[[$path_end path] start_path] pin]]]
  if {![$start isBlock]} continue
  puts [format "HOLD left %.1f ps %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [[$path_end path] pin]]]
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the swap added $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {} ] ne [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
    error "$name changed from $before to $after, not only in threshold"
  }
  puts "SWAP $name $before -> $after"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the swap removed cells"
}
puts "SWAP $swapped cells"
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} {
  error "the swap left hold at $hold ps"
}
check_placement

# OUTPUTS
write_db $build/11_vt.odb
write_def $build/11_vt.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/11_vt.v
file copy -force $build/10_eco.spef $build/11_vt.spef
# The copy keeps the source's date, which is older than the stage's stamp, so make would run the
# stage again on every call; the copy takes the time of writing instead.
file mtime $build/11_vt.spef [clock seconds]

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/11_vt_worst_paths.txt w]
puts $file $worst
close $file
