set failures {}
proc fail {message} { lappend ::failures $message }

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PHYSICAL FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform /opt/orfs/flow/platforms/asap7
set database [required REPORT_DB]
set sdc [required REPORT_SDC]
set corner [required REPORT_CORNER]
set tile_views [expr {[info exists ::env(REPORT_TILE_VIEWS)] ? $::env(REPORT_TILE_VIEWS) : "$root/build/hsr_top/views"}]
foreach path [list $database $sdc] {
  if {![file readable $path]} {
    puts "PHYSICAL FAIL $path cannot be read"
    exit 1
  }
}
if {$corner ni {ss ff}} {
  puts "PHYSICAL FAIL REPORT_CORNER is $corner, not ss or ff"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {hsr_tile hsr_top}} {
  puts "PHYSICAL FAIL $database holds $level, not hsr_tile or hsr_top"
  exit 1
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
proc row {item figure limit result} { lappend ::rows [list $item $figure $limit $result] }

# CELLS
# Taps, fill and decaps carry no logic and macros are counted at their own level. Taps still
# take row space, so they count towards the upper utilization bound.
set vt_counts {L 0 R 0 SL 0}
set logic_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    fail "cell [$inst getName] has a master ($name) of no known threshold voltage"
    continue
  }
  dict incr vt_counts $vt
  incr logic_cells
  if {![$inst isPlaced]} { fail "cell [$inst getName] is not placed" }
  set cell_area [expr {$cell_area + $area}]
}

# SLVT SHARE
if {$logic_cells == 0} {
  fail "no standard cells in $database"
} else {
  set share [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]
  set result [expr {$share <= 25.0 ? "pass" : "FAIL"}]
  if {$result ne "pass"} { fail [format "SLVT share %.2f%% above 25%%" $share] }
  row slvt_share [format "%.2f%% (%d of %d)" $share [dict get $vt_counts SL] $logic_cells] "<= 25%" $result
  row vt_mix [format "L %d, R %d, SL %d" {*}[dict values $vt_counts]] "" report
}

# UTILIZATION AND OUTLINE
# The outline was sized for 60% of scan-swapped cells. Clock and hold buffers may add up to
# five points with the taps, and a tile that lost more than three is oversized.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set aspect [expr {$height / $width}]
set cells_only [expr {100.0 * $cell_area / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
if {$level eq "hsr_tile"} {
  set result [expr {$cells_only >= 57.0 && $with_taps <= 65.0 ? "pass" : "FAIL"}]
  if {$result ne "pass"} { fail [format "utilization %.1f%% of cells, %.1f%% with taps, against 60%%" $cells_only $with_taps] }
  row utilization [format "%.1f%% cells, %.1f%% with taps" $cells_only $with_taps] "60% (-3, +5)" $result
  set result [expr {abs($aspect / 1.4 - 1) <= 0.01 ? "pass" : "FAIL"}]
  if {$result ne "pass"} { fail [format "aspect %.3f against 1.4" $aspect] }
  row aspect [format "%.3f (%.3f x %.3f um)" $aspect $width $height] "1.4 +-1%" $result
} else {
  set free [expr {$core_area - $macro_area}]
  row utilization [format "%.1f%% cells, %.1f%% of the core outside macros" $cells_only [expr {100.0 * $cell_area / $free}]] "" report
  row outline [format "%.3f x %.3f um" $width $height] "" report
}

# SCAN CHAINS
# A chain is followed from scan_in through buffers, inverters and the scan_en output gate to
# SI pins, into a tile's scan_in, and on from QN or the tile's scan_out.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# Passes an AND2 only where its other input is scan_en or one of its buffers.
proc enable_gate {inst pin} {
  if {![string match AND2* [[$inst getMaster] getName]] || $pin ni {A B}} { return 0 }
  set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
  return [expr {$other ne "NULL" && [dict exists $::enable_nets [$other getName]]}]
}

proc chain_stages {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] ""] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin eq "SI"} { lappend found [list flop [$inst getName] $inst] }
      } elseif {$master eq "hsr_tile"} {
        if {[string match scan_in* $pin]} { lappend found [list tile [$inst getName] $iterm] }
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [enable_gate $inst $pin]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc tile_number {tile} {
  set number 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set level ""
    foreach iterm [[[$tile findITerm "tile_id\[$bit\]"] getNet] getITerms] {
      switch -glob [[[$iterm getInst] getMaster] getName] {
        TIEHI* { set level 1 }
        TIELO* { set level 0 }
      }
    }
    if {$level eq ""} { error "[$tile getName]: tile_id\[$bit\] is not tied" }
    set number [expr {$number | ($level << $bit)}]
  }
  return $number
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { fail "[$inst getName] is a non-scan flop ($master)" }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
set expected [expr {$level eq "hsr_tile" ? 4 : 36}]
if {[llength $chains] != $expected} { fail "[llength $chains] scan_in ports, $level has $expected" }
set lengths {}
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\] port or net"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set tiles {}
  set complete 0
  while 1 {
    set next [chain_stages $net]
    if {[llength $next] != 1} {
      fail "chain $chain: after $length flops the chain reaches [llength $next] scan inputs or ports"
      break
    }
    lassign [lindex $next 0] kind name handle
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $name"
      } else {
        set complete 1
      }
      break
    }
    if {$kind eq "tile"} {
      set pin [[$handle getMTerm] getName]
      set tile [$handle getInst]
      if {[catch {tile_number $tile} number]} {
        fail "chain $chain: $number"
        break
      }
      if {$number != $chain / 4 || $pin ne "scan_in\[[expr {$chain % 4}]\]"} {
        fail "chain $chain enters tile $number at $pin"
      }
      lappend tiles $number
      set net [[$tile findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    if {[dict get $scan_flops $name]} {
      fail "chain $chain: $name is on a chain twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set net [[$handle findITerm QN] getNet]
  }
  if {[string match */meta* $last] || [string match *.meta* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {!$complete} continue
  if {[llength $tiles] && $length} {
    fail "chain $chain runs through $length top flops and a tile"
  } elseif {[llength $tiles]} {
    dict set lengths $chain tile
  } else {
    dict set lengths $chain $length
  }
}
set unchained 0
dict for {name seen} $scan_flops { if {!$seen} { incr unchained } }
if {$unchained} { fail "$unchained scan flops are on no chain" }

set own [lmap {chain length} $lengths { if {[string is integer $length]} { set length } else continue }]
if {$level eq "hsr_tile"} {
  if {[llength $own] != 4} {
    fail "[llength $own] of 4 tile chains traced"
    row scan_balance "[join $own {, }] flops" "within 5%" FAIL
  } else {
    set longest [tcl::mathfunc::max {*}$own]
    set shortest [tcl::mathfunc::min {*}$own]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    set result [expr {$longest > 0 && $spread <= 5.0 ? "pass" : "FAIL"}]
    if {$result ne "pass"} { fail [format "chains of %s flops spread %.2f%%, above 5%%" [join $own {, }] $spread] }
    row scan_balance [format "%s flops, %.2f%% spread" [join $own {, }] $spread] "within 5%" $result
  }
} else {
  set through [llength [lsearch -all -exact [dict values $lengths] tile]]
  row scan_tiles "$through chains through their own tile" "32" [expr {$through == 32 ? "pass" : "FAIL"}]
  if {$through != 32} { fail "$through of 32 tile chains pass through their own tile" }
  set top_chains [lmap {chain length} $lengths { if {$chain >= 32} { list $chain $length } else continue }]
  row scan_top_chains [join [lmap entry $top_chains { join $entry : }] {, }] "" report
}
row scan_flops "[dict size $scan_flops], $unchained on no chain" "all chained" [expr {$unchained ? "FAIL" : "pass"}]

# LIBRARIES
set corner_tag [string toupper $corner]
suppress_message STA 1212
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                   OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
set tile_lib ""
if {$level eq "hsr_top"} {
  # The planes have a typical view only, which the constraints derate.
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  set tile_lib $tile_views/hsr_tile_$corner.lib
  if {![file readable $tile_lib]} {
    puts "PHYSICAL FAIL tile view $tile_lib cannot be read"
    exit 1
  }
  read_liberty $tile_lib
}

# CLOCK TREE
# Without a tree one gate or port drives hundreds of clock pins, so the largest fanout of a
# clock net tells a built tree from an ideal one.
set clock_fanout {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict incr clock_fanout [[$iterm getNet] getName]
  }
}
set largest [tcl::mathfunc::max 0 {*}[dict values $clock_fanout]]
set ::clock_tree_built [expr {$largest > 0 && $largest <= 64}]

# TIMING
read_sdc $sdc
source $platform/setRC.tcl
set parasitics "estimated from placement"
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  if {![file readable $::env(REPORT_SPEF)]} {
    puts "PHYSICAL FAIL $::env(REPORT_SPEF) cannot be read"
    exit 1
  }
  read_spef $::env(REPORT_SPEF)
  set parasitics "from [file tail $::env(REPORT_SPEF)]"
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  # With scan_en held at 1, as in shift, OpenSTA passes no rising edge through a clock gate
  # whose test enable is then constant, and the registers behind the gates get no arrival. The
  # clock paths do not depend on scan_en, so in shift the insertion is measured with scan_en
  # free; every other check of this report reads no data path.
  if {[string match *_shift.sdc $sdc]} {
    unset_case_analysis [get_ports scan_en]
  }
} else {
  fail "no clock tree: a clock net drives $largest clock pins"
}

# INSERTION DELAY AND SKEW
# Arrivals of the rising edge at every register clock pin, with the constraints' derates. Skew
# is the spread of late arrivals, and the figure with derates takes the earliest early arrival.
# Register clock pins inside tiles are not part of this level, and macros' clock pins are left
# to the tile check below.
proc ps {value} { return [format "%.1f" $value] }

# Latency of a pin's rising edge after its clock's own rising edge, late or early
proc latency {pin clock side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} { return "" }
  return [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
}

set measured [expr {$::clock_tree_built ? [all_clocks] : {}}]
if {!$::clock_tree_built} { row insertion "not measured, no clock tree" "" FAIL }
set clock_means {}
foreach clock $measured {
  set name [get_name $clock]
  set late {}
  set early {}
  set unreached 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {hsr_tile fakeram7_256x34}} continue
    set arrival [latency $pin $name max]
    if {$arrival eq ""} {
      incr unreached
      continue
    }
    lappend late $arrival
    lappend early [latency $pin $name min]
  }
  # Timing passes no edge through a clock gate whose test enable is held, as in shift.
  if {$unreached} { fail "$unreached registers on $name have no clock arrival" }

  # The later scan clock copies clock tiles alone.
  if {![llength $late]} {
    if {$level eq "hsr_tile"} { fail "clock $name reaches no register" }
    row "insertion $name" "no register at this level" "" report
    continue
  }
  set earliest [tcl::mathfunc::min {*}$late]
  set latest [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  dict set clock_means $name [list $mean [llength $late]]
  row "insertion $name" "[ps $earliest] / [ps $mean] / [ps $latest] ps at [llength $late] registers" "min / mean / max" report
  set derated [expr {$latest - [tcl::mathfunc::min {*}$early]}]
  row "skew $name" "[ps [expr {$latest - $earliest}]] ps, [ps $derated] ps with derates" "" report
}

# TILE CLOCK PINS
# The top's tree reaches each tile's clk pin early by the tile's own insertion delay, so that
# tile flops and top flops share one edge. The insertion is the mean late arrival at the tile's
# registers with the constraints' derates, written beside its views by
# flow/hsr_top/tile_views.tcl, and measured as this report measures the top's registers. (The
# view's min and max_clock_tree_path carry no derates.)
if {$level eq "hsr_top" && $::clock_tree_built} {
  set insertion_file [file rootname $tile_lib].insertion
  set insertion ""
  if {![file readable $insertion_file]} {
    fail "$insertion_file cannot be read"
  } else {
    set source [open $insertion_file]
    set text [read $source]
    close $source
    if {![regexp -line {^mean_insertion_ps ([0-9.]+)$} $text -> insertion]} {
      fail "no mean_insertion_ps in [file tail $insertion_file]"
      set insertion ""
    }
  }
  if {$insertion ne ""} {
    row "tile insertion" "[ps $insertion] ps, mean of its registers ([file tail $insertion_file])" "" report
    # Tiles are held to the top's main clock of the mode, the one with the most registers.
    set main ""
    dict for {name figures} $clock_means {
      if {$main eq "" || [lindex $figures 1] > [lindex [dict get $clock_means $main] 1]} { set main $name }
    }
    # In func every tile's flops must come within 25 ps of the top's flops, about one BUFx12 step
    # of the balance at SS. The balance delays the functional clock alone, so in shift and
    # capture, where each copy enters at its own port, the offsets are reported only.
    set window 25.0
    set staggered [expr {![string match *_func.sdc $sdc]}]
    set offsets {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hsr_tile" *] -filter "lib_pin_name == clk"] {
      set clocks [get_property $pin clocks]
      if {![llength $clocks] || $main eq ""} {
        fail "no clock or no top register to compare at [get_full_name $pin]"
        continue
      }
      set name [get_name [lindex $clocks 0]]
      set arrival [latency $pin $name max]
      if {$arrival eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
      }
      set offset [expr {$arrival + $insertion - [lindex [dict get $clock_means $main] 0]}]
      if {$staggered} {
        row "tile [get_full_name $pin]" "[ps $arrival] ps on $name, flops [ps $offset] ps from the $main mean" "" report
        continue
      }
      lappend offsets $offset
      set result [expr {abs($offset) <= $window ? "pass" : "FAIL"}]
      if {$result ne "pass"} { fail "[get_full_name $pin]: tile flops [ps $offset] ps from the $main mean" }
      row "tile [get_full_name $pin]" "[ps $arrival] ps on $name, flops [ps $offset] ps from the $main mean" \
        "+-[ps $window] ps" $result
    }
    if {[llength $offsets]} {
      set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
      row "tile spread" "[ps $spread] ps between the eight tiles' flops" "" report
    }
  }
}

# TABLE
puts "PHYSICAL $level [file tail $database], corner $corner, [file tail $sdc], parasitics $parasitics"
set widths {0 0 0}
foreach entry $rows {
  for {set column 0} {$column < 3} {incr column} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $entry $column]])}]
  }
}
foreach entry [linsert $rows 0 {item figure limit result}] {
  lassign $entry item figure limit result
  puts [format "PHYSICAL %-*s  %-*s  %-*s  %s" [lindex $widths 0] $item [lindex $widths 1] $figure [lindex $widths 2] $limit $result]
}
foreach failure $failures { puts "PHYSICAL FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PHYSICAL PASS"
