set started [clock seconds]
set self [file normalize [info script]]
set root [file dirname [file dirname $self]]
set platform /opt/orfs/flow/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  puts "FLAT FAIL $message"
  exit 1
}

set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
set view [setting FLAT_VIEW flat]
if {$mode ni {func shift capture}} { stop "FLAT_MODE is '$mode', not func, shift or capture" }
if {$corner ni {ss ff}} { stop "FLAT_CORNER is '$corner', not ss or ff" }
if {$view ni {flat top tile}} { stop "FLAT_VIEW is '$view', not flat, top or tile" }
set corner_tag [string toupper $corner]

set top_netlist [setting FLAT_TOP_NETLIST $root/build/signoff/hsr_top/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST $root/build/signoff/hsr_tile/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/signoff/hsr_top/parasitics/$corner_tag.spef]
set tile_spef [setting FLAT_TILE_SPEF $root/build/signoff/hsr_tile/parasitics/$corner_tag.spef]
set tile_view [setting FLAT_TILE_VIEW $root/build/hsr_top/views/hsr_tile_$corner.lib]
set output [setting FLAT_OUT $root/build/flat_timing]
set note [setting FLAT_NOTE ""]
file mkdir $output

# Parasitics may be left out only by name, and such a run never passes.
set parasitics [expr {$top_spef ne "none" && $tile_spef ne "none"}]
set needed [list $top_netlist $tile_netlist]
if {$top_spef ne "none"} { lappend needed $top_spef }
if {$tile_spef ne "none"} { lappend needed $tile_spef }
if {$view eq "top"} { lappend needed $tile_view }
foreach path $needed {
  if {![file readable $path]} { stop "$path cannot be read" }
}

# LEVELS
# Each level's own timing runs in a session of its own first, so that the flat design never
# meets the tile's Liberty view.
if {$view eq "flat"} {
  foreach level {tile top} {
    set log $output/${level}_${mode}_$corner.log
    if {[catch {exec env FLAT_VIEW=$level sta -no_splash -exit $self > $log 2>@1} message]} {
      stop "the $level level's session failed, see $log"
    }
  }
}

# LIBRARIES
suppress_msg 1212
# Clocks without a common period meet only under set_max_delay, which needs none.
suppress_msg 1010
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                   OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
# The planes have a typical view only, which the constraints derate.
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
if {$view eq "top"} { read_liberty $tile_view }

# NETLISTS
# The tile's netlist is read last, so that it replaces any empty stub of the tile in the top's.
if {$view ne "tile"} { read_verilog $top_netlist }
if {$view ne "top"} { read_verilog $tile_netlist }
set design [expr {$view eq "tile" ? "hsr_tile" : "hsr_top"}]
if {![link_design $design]} { stop "$design does not link" }

set tiles {}
if {$design eq "hsr_top"} {
  set tiles [get_cells -filter "ref_name == hsr_tile" *]
  if {[llength $tiles] != 8} { stop "[llength $tiles] hsr_tile instances in the top, not 8" }
  if {$view eq "flat"} {
    foreach tile $tiles {
      set children [$tile child_iterator]
      set empty [expr {![$children has_next]}]
      $children finish
      if {[$tile is_leaf] || $empty} { stop "[get_full_name $tile] did not link to the tile's netlist" }
    }
  }
}

# PARASITICS
# A SPEF net or pin that the netlist lacks is left unannotated, so it fails the run. The wires go
# in ahead of the SDC, whose port references are picked from the arrivals at read time, as in
# sign-off.
set unmatched 0
if {$parasitics} {
  set reads [expr {$design eq "hsr_tile" ? [list {} $tile_spef] : [list {} $top_spef]}]
  if {$view eq "flat"} {
    foreach tile $tiles { lappend reads [get_full_name $tile] $tile_spef }
  }
  foreach {instance spef} $reads {
    sta::redirect_string_begin
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    set spef_log [sta::redirect_string_end]
    incr unmatched [regexp -all -line {^Warning.* not found} $spef_log]
  }
}

# CONSTRAINTS
# The SDC is read as after the clock tree, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
set sdc $root/constraints/[expr {$design eq "hsr_tile" ? "hsr_tile" : "hsr_top"}]_$mode.sdc
# The top's copy takes its port references from scripts/top_port_reference.tcl.
if {$design eq "hsr_top"} {
  if {![file readable $sdc]} { stop "$sdc cannot be read" }
  set source [open $sdc]
  set text [read $source]
  close $source
  set library_line "source /opt/signoff/sdc.tcl\n"
  if {[string first $library_line $text] < 0} { stop "[file tail $sdc] does not source the sign-off's SDC procedures" }
  set ::top_blocks [lmap tile $tiles { get_full_name $tile }]
  set text [string map [list $library_line "${library_line}source $root/scripts/top_port_reference.tcl\n"] $text]
  set sdc $output/${view}_${mode}_$corner.sdc
  set sink [open $sdc w]
  puts -nonewline $sink $text
  close $sink
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} { stop "[file tail $sdc]: $sdc_error" }
foreach line [split $sdc_log \n] {
  if {[regexp {Warning|Error} $line]} { stop "[file tail $sdc]: $line" }
}
set_propagated_clock [all_clocks]

proc slack_ps {path_end} { return [sta::time_sta_ui [$path_end slack]] }

# Worst slack of the paths that a selection finds, or "none" when none is constrained
proc worst {path_ends} {
  if {![llength $path_ends]} { return none }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path_end $path_ends { slack_ps $path_end }]]]
}

proc leaf_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} { lappend loads $pin }
  }
  $pins finish
  return $loads
}

proc path_line {key path_end} {
  set path [$path_end path]
  return [format "FLAT %-11s %8.1f  %s -> %s" $key [slack_ps $path_end] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}

set figures {}
set worst_lines {}
foreach {side check} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $side -sort_by_slack]
  dict set figures ${check}_wns [worst $path_ends]
  if {[llength $path_ends]} { lappend worst_lines [path_line worst_$check [lindex $path_ends 0]] }
  dict set figures ${check}_tns [format %.1f [total_negative_slack -$side]]
}

# BOUNDARY
# The tile alone is searched from its inputs and to its outputs. Above it, a search through
# thousands of boundary pins takes too long, so the slack is read at the leaf pins that every
# crossing path passes: the tiles' pins in the top with views, and at the flat level the loads
# on each tile input's inner net and on each tile output's outer net. The worst pin of each
# kind is then searched through for its path.
set crossing {}
if {$design eq "hsr_tile"} {
  foreach {label selection} [list into [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    foreach {side check} {max setup min hold} {
      set path_ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 3 -sort_by_slack]
      dict set figures ${label}_$check [worst $path_ends]
    }
  }
} else {
  set boundary {into {} out {}}
  foreach pin [get_pins -of_objects $tiles] {
    set direction [get_property $pin direction]
    if {[lindex [split [get_full_name $pin] /] end] eq "clk"} continue
    set label [expr {$direction eq "input" ? "into" : "out"}]
    if {$view eq "top"} {
      dict lappend boundary $label $pin
    } elseif {$label eq "into"} {
      dict lappend boundary $label {*}[leaf_loads [[$pin term] net]]
    } else {
      dict lappend boundary $label {*}[leaf_loads [$pin net]]
    }
  }
  dict for {label pins} $boundary {
    if {![llength $pins]} { stop "no boundary pins $label the tiles" }
    foreach {side check} {max setup min hold} {
      set worst_slack ""
      set worst_pin ""
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} continue
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_pin $pin
        }
      }
      dict set figures ${label}_$check [expr {$worst_slack eq "" ? "none" : [format %.1f $worst_slack]}]
      if {$worst_pin ne ""} { dict set crossing ${label}_$check [list $worst_pin $side] }
    }
  }
}

set file [open $output/${view}_${mode}_$corner.txt w]
dict for {key value} [dict merge $figures [list unmatched $unmatched]] { puts $file "$key $value" }
close $file

# PATHS ACROSS THE BOUNDARY
# A search frees the paths of the one before, so each path is reported as soon as it is found.
set crossing_lines {}
if {$view eq "flat"} {
  set report $output/flat_${mode}_${corner}_paths.txt
  file delete $report
  dict for {key entry} $crossing {
    lassign $entry pin side
    set path_ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    foreach path_end $path_ends { lappend crossing_lines [path_line $key $path_end] }
    sta::redirect_file_append_begin $report
    sta::report_line "# $key"
    sta::report_path_ends $path_ends
    sta::redirect_file_end
  }
}

if {$view ne "flat"} {
  dict for {key value} $figures { puts "LEVEL $view $key $value" }
  puts "LEVEL $view [expr {[clock seconds] - $started}] s"
  exit 0
}

# COMPARISON
set levels {}
foreach level {tile top} {
  set source [open $output/${level}_${mode}_$corner.txt]
  foreach line [split [string trim [read $source]] \n] {
    dict set levels $level {*}$line
  }
  close $source
}

set state [expr {$parasitics ? "parasitics from SPEF" : "NO PARASITICS"}]
puts "FLAT $mode $corner, $state[expr {$note eq "" ? "" : ", $note"}], [expr {[clock seconds] - $started}] s"
puts [format "FLAT %-12s %10s %10s %10s" figure flat top tile]
set failures {}
foreach key {setup_wns setup_tns hold_wns hold_tns into_setup into_hold out_setup out_hold} {
  puts [format "FLAT %-12s %10s %10s %10s" $key [dict get $figures $key] \
    [dict get $levels top $key] [dict get $levels tile $key]]
}
foreach {key limit} {setup_wns 0 hold_wns 0} {
  set value [dict get $figures $key]
  if {![string is double -strict $value]} {
    lappend failures "$key has no constrained path"
  } elseif {$value < $limit} {
    lappend failures "$key $value ps"
  }
}

# WORST PATHS
foreach line [concat $worst_lines $crossing_lines] { puts $line }

if {!$parasitics} { lappend failures "no parasitics were read" }
foreach level {flat top tile} {
  set count [expr {$level eq "flat" ? $unmatched : [dict get $levels $level unmatched]}]
  if {$count} { lappend failures "$count SPEF names not found in the $level netlist" }
}
foreach failure $failures { puts "FLAT FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "FLAT PASS $mode $corner"
