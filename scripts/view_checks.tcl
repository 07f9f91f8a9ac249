# Derated setup and hold checks for a block's Liberty view.
#
# write_timing_model leaves out the SDC's timing derates: the tile's view gave rst a setup of
# 131.2 ps at SS, the underated sum of its 362.5 ps to the start register's D, 28.1 ps of library
# setup and 259.4 ps of clock tree, where the derated paths ask 162.3 ps. The top applies its own
# derates to the view's delay arcs, but not to its checks, so flat timing of the routed top
# (make flat-timing) read setup 27.6 ps worse than the top's sign-off on the view into the tiles.
#
# fix_view_checks measures each input's setup and hold in the block's own session, against the
# clock port's edge with no uncertainty. First with the session's derates and the given port
# transitions, whose values replace the written ones; then with neither, where every value must
# equal the one that write_timing_model wrote (within half a ps), which proves the measurement.
# The transitions go into the checks only; the view is written with none, and
# shift_view_outputs below adds the clock pin's slew to its clock-to-output arcs.

proc view_check_value {port check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set period [get_property [get_clocks $::view_clock] period]
  return [expr {$check eq "setup" ? $period - $slack : -$slack}]
}

# Walks the view line by line and calls back on every value of a setup_rising or hold_rising
# check: callback pin check edge value, which returns the line's new value.
proc view_walk_checks {text callback} {
  set pin ""
  set check ""
  set edge ""
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
      set pin $name
      set check ""
      set edge ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check [expr {$type in {setup_rising hold_rising} ? [string map {_rising ""} $type] : ""}]
      set edge ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> which]} {
      set edge $which
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
      set line "$head[{*}$callback $pin $check $edge $value]$tail"
      set edge ""
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

proc view_record {pin check edge value} {
  dict set ::view_written $pin $check $edge $value
  return $value
}

proc view_replace {pin check edge value} {
  set new [dict get $::view_derated $pin $check $edge]
  set ::view_largest [expr {max($::view_largest, $new - $value)}]
  incr ::view_changed
  return [format %.5f $new]
}

proc fix_view_checks {lib_file clock transitions} {
  set ::view_clock $clock
  set source [open $lib_file]
  set text [read $source]
  close $source
  set ::view_written {}
  view_walk_checks $text view_record
  if {![dict size $::view_written]} { error "$lib_file: no setup or hold arc found" }

  # Inputs count from the clock port's ideal edge, as in the view's arcs.
  set ports [get_ports [dict keys $::view_written]]
  if {[llength $ports] != [dict size $::view_written]} { error "$lib_file names inputs that the design lacks" }
  set_input_delay 0 -clock [get_clocks $clock] $ports
  set_clock_uncertainty 0 [all_clocks]
  dict for {pattern value} $transitions {
    set_input_transition $value [get_ports $pattern]
  }

  set ::view_derated {}
  dict for {pin checks} $::view_written {
    dict for {check edges} $checks {
      dict for {edge written} $edges {
        set value [view_check_value [get_ports $pin] $check $edge]
        if {$value eq ""} { error "$pin: no $check path from a $edge edge" }
        dict set ::view_derated $pin $check $edge $value
      }
    }
  }

  unset_timing_derate
  dict for {pattern value} $transitions {
    set_input_transition 0 [get_ports $pattern]
  }
  set worst 0.0
  dict for {pin checks} $::view_written {
    dict for {check edges} $checks {
      dict for {edge written} $edges {
        set value [view_check_value [get_ports $pin] $check $edge]
        set difference [expr {abs($value - $written)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > 0.5} {
          error [format "%s %s %s: measured %.2f ps without derates, the view has %s" $pin $check $edge $value $written]
        }
      }
    }
  }

  set ::view_changed 0
  set ::view_largest 0.0
  set output [view_walk_checks $text view_replace]
  set sink [open $lib_file w]
  puts -nonewline $sink $output
  close $sink
  puts [format "VIEW CHECKS %s: %d values derated, largest increase %.1f ps, underated measurement within %.2f ps of the written view" \
          [file tail $lib_file] $::view_changed $::view_largest $worst]
}

# Clock-to-output arcs for a slew at the clock pin.
#
# The view is written with no transition at the clock port, so every clock-to-output delay lacks
# what the clock pin's slew adds to the block's tree. shift_view_outputs adds the given delay to
# each value of the cell_rise and cell_fall tables of every rising_edge arc; the transition
# tables stay.
proc view_mean_insertion {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "no register clock pin has an arrival" }
  return [expr {$total / $count}]
}

proc shift_view_outputs {lib_file delta} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set arc ""
  set table ""
  set shifted 0
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set arc $type
      set table ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> which]} {
      set table $which
    } elseif {$arc eq "rising_edge" && $table in {cell_rise cell_fall} \
                && [regexp {^(\s*values\(")([-0-9., ]+)("\);.*)$} $line -> head values tail]} {
      set numbers [lmap value [split $values ","] { format %.5f [expr {[string trim $value] + $delta}] }]
      set line "$head[join $numbers ", "]$tail"
      set table ""
      incr shifted
    }
    lappend lines $line
  }
  if {!$shifted} { error "$lib_file: no clock-to-output table found" }
  set sink [open $lib_file w]
  puts -nonewline $sink [join $lines "\n"]
  close $sink
  puts [format "VIEW OUTPUTS %s: %d delay tables %.1f ps later for the clock pin's slew" [file tail $lib_file] $shifted $delta]
}
