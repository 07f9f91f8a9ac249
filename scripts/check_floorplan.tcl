set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {message} { lappend ::failures $message }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set aspect [expr {$height / $width}]
if {abs($aspect / $::env(TILE_ASPECT) - 1) > 0.01} {
  fail [format "aspect %.3f, the floorplan asks %.2f within 1%%" $aspect $::env(TILE_ASPECT)]
}

# UTILIZATION
# The scan-swapped cells alone must fill the core as the outline was sized: the target
# utilization less the growth that the clock tree and repair will add (TILE_GROWTH), within
# three points below and five above with taps and placement repair.
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set cells_only [expr {$cell_area / $core_area}]
set placed [expr {($cell_area + $tap_area) / $core_area}]
set target [expr {$::env(TILE_UTILIZATION) / $::env(TILE_GROWTH)}]
if {$cells_only < $target - 0.03 || $placed > $target + 0.05} {
  fail [format "utilization %.1f%% of cells, %.1f%% with taps, against %.0f%%" \
    [expr {100 * $cells_only}] [expr {100 * $placed}] [expr {100 * $target}]]
}

# PIN SIDES
set sides [list left $::env(WEST_PINS) $::env(WEST_PIN_LAYER) \
                right $::env(EAST_PINS) $::env(EAST_PIN_LAYER) \
                bottom $::env(SOUTH_PINS) $::env(SOUTH_PIN_LAYER)]
set assigned {}
foreach {side patterns layer} $sides {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted 1 } }
    if {!$wanted} continue
    dict lappend assigned $name $side
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on [dict create \
          left   [expr {[$box xMin] == [$die xMin]}] \
          right  [expr {[$box xMax] == [$die xMax]}] \
          bottom [expr {[$box yMin] == [$die yMin]}]]
        if {![dict get $on $side]} { fail "pin $name is not on the $side edge" }
        if {[[$box getTechLayer] getName] ne $layer} {
          fail "pin $name is on [[$box getTechLayer] getName], not $layer"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $assigned $name]} { fail "pin $name belongs to no edge" }
  if {[dict exists $assigned $name] && [llength [dict get $assigned $name]] > 1} {
    fail "pin $name is named for the edges [dict get $assigned $name]"
  }
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M6"} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the tile routes on M1 to M6" }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fail "[$net getName] has a special wire on [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne "M6"} {
        fail "supply pin [$bterm getName] is on $layer, not M6"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin [$bterm getName] is on $layer" }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { fail "no $supply pins" }
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { fail "[$inst getName] is a non-scan flop ($master)" }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
}

# CHAINS
# Each chain is followed from scan_in through buffers and inverters to SI pins and on from QN.
proc next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      fail "chain $chain: stage $length feeds [llength $next] scan inputs or ports ($next)"
      break
    }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} { fail "chain $chain ends on $name" }
      break
    }
    if {[dict get $scan_flops $name]} { fail "chain $chain: $name is on a chain twice"; break }
    dict set scan_flops $name 1
    incr length
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops { if {!$seen} { incr unchained } }
if {$unchained} { fail "$unchained scan flops are on no chain" }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > $::env(SCAN_BALANCE) * $longest} {
  fail "chains of [join $lengths {, }] flops are not within [expr {100 * $::env(SCAN_BALANCE)}]% of the longest"
}

puts [format "FLOORPLAN die %.3f x %.3f um (aspect %.3f), utilization %.1f%% of cells, %.1f%% with taps" \
  $width $height $aspect [expr {100 * $cells_only}] [expr {100 * $placed}]]
puts "FLOORPLAN [dict size $scan_flops] scan flops, chains of [join $lengths {, }]"
foreach failure $failures { puts "FLOORPLAN FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "FLOORPLAN PASS"
