# HOLD CELLS ON SETUP PATHS
# Hold repair puts its delay cell on the net where the hold miss is, whatever that net's fanout.
# In the run recorded in runs/hsr_views.rst the clock stage's repair put an HB4xp67 behind the
# inverter that takes disp_ready into the resolver, with six loads: it gave the fast corner's
# hold 58 ps of slack where a few were needed, and took 162.5 ps at SS once routed, so that
# disp_ready missed setup into disp_count[2] by 52.3 ps. Useful skew then moved that port register
# out of sign-off's clock window.
# Each hold cell on a path that misses the setup margin is tried as a buffer of its threshold,
# weakest first; the one with the best setup slack that keeps the hold margin at the cell's
# output stays, and if none keeps it, the hold cell stays. Margins in ps.
proc relieve_hold_cells {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB\d+xp67_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    set output [get_pins -quiet "[$inst getName]/Y"]
    if {![llength $output]} continue
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack] || $slack >= $setup_margin} continue
    lappend found [list $slack $inst $vt]
  }
  set swapped 0
  foreach entry [lsort -real -index 0 $found] {
    lassign $entry before inst vt
    set original [$inst getMaster]
    set output [get_pins "[$inst getName]/Y"]
    set hold_before [get_property $output slack_min]
    set best ""
    set best_slack $before
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f} {
      set master [$db findMaster ${size}_ASAP7_75t_$vt]
      if {$master eq "NULL"} { error "relieve_hold_cells: no ${size}_ASAP7_75t_$vt" }
      $inst swapMaster $master
      set setup [get_property $output slack_max]
      set hold [get_property $output slack_min]
      if {$hold >= $hold_margin && $setup > $best_slack} {
        set best $master
        set best_slack $setup
      }
    }
    if {$best eq ""} {
      $inst swapMaster $original
      puts [format "HOLD CELL %s kept: setup %.1f ps, hold %.1f ps" [$inst getName] $before $hold_before]
      continue
    }
    $inst swapMaster $best
    puts [format "HOLD CELL %s %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] \
      [$original getName] [$best getName] $before $best_slack $hold_before [get_property $output slack_min]]
    incr swapped
  }
  puts "HOLD CELLS $swapped of [llength $found] on setup misses swapped for buffers"
  return $swapped
}
