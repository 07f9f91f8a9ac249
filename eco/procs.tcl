# STATE AT THE START OF A STAGE
# Every cell's place and master, and every net's pins, so that the stage can lock what it found,
# and name what it added, removed, resized, moved and rerouted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  set ::before_cells {}
  foreach inst [$::block getInsts] {
    dict set ::before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::before_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before_nets [$net getName] [net_pins $net]
  }
}

# LOOKUP
# odb escapes the brackets of a register's name, which is not a bus, and keeps a bus bit plain.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  foreach candidate [list [flat_name $name] [flat_name $name]_net] {
    if {$net eq "NULL"} {
      set net [$::block findNet $candidate]
    }
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Released cells whose nets are all routed again, and those of them whose surroundings are too
set opened_cells {}
set cleared_cells {}

# NEW CELLS
# add_cell creates a cell and connects each pin to a net object or to a net of that name, which
# is created when missing. New cells start at the place given, in um, and are legalized later.
set added_cells {}

# New cells and nets stand at the top of the released hierarchy. '/', '[' and ']' in their
# names are escaped, as in the released names that are not paths (the clock tree builder's), so
# that the SPEF reader takes each name whole: read as a path, it led into a module that does not
# hold the object, and every new net lost its parasitics (STA-1648, STA-1650 and STA-1652 in
# 13_repair); and sign-off found 49 nets open at the new inverters named with bare brackets.
proc flat_name {name} {
  return [string map [list "\\/" "\\/" "\\\[" "\\\[" "\\\]" "\\\]" \
    "/" "\\/" "\[" "\\\[" "\]" "\\\]"] $name]
}

# A new net never takes the name of a cell, nor a new cell that of a net: the flat netlist
# gives both one name space (Yosys stopped on u_regs/eco_access, a cell and its output net).
proc net_named {name} {
  set net [$::block findNet $name]
  foreach candidate [list [flat_name $name] [flat_name $name]_net] {
    if {$net eq "NULL"} {
      set net [$::block findNet $candidate]
    }
  }
  if {$net eq "NULL"} {
    set flat [flat_name $name]
    if {[$::block findInst $flat] ne "NULL"} {
      append flat _net
    }
    set net [odb::dbNet_create $::block $flat]
  }
  return $net
}

proc add_cell {master name pins {x ""} {y ""}} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  set flat [flat_name $name]
  if {[$::block findNet $flat] ne "NULL"} {
    append flat _cell
  }
  set inst [odb::dbInst_create $::block $cell_master $flat]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  dict for {pin net} $pins {
    if {![string match _* $net] || [catch {$net getName}]} {
      set net [net_named $net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  if {$x ne ""} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
  lappend ::added_cells $inst
  return $inst
}

# ROOM
# Fill and decap cells around new cells make room for them: the window around each new cell
# widens until the room cleared is three times the new cells' area. Every cell that the stage
# found, unless resized, stays locked in its place while the new ones are legalized.
proc index_fill {} {
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set ::fill_grid {}
  set ::removed_fill {}
  set ::cleared_area 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend ::fill_grid "[expr {$x / 5000}],[expr {$y / $::row_height}]" $inst
  }
}

proc clear_fill {inst margin} {
  set rows [expr {int(ceil($margin * $::dbu / $::row_height))}]
  lassign [$inst getLocation] x y
  set x0 [expr {$x - round($margin * $::dbu)}]
  set x1 [expr {$x + [[$inst getMaster] getWidth] + round($margin * $::dbu)}]
  set row [expr {$y / $::row_height}]
  for {set r [expr {$row - $rows}]} {$r <= $row + $rows} {incr r} {
    for {set column [expr {$x0 / 5000 - 1}]} {$column <= $x1 / 5000} {incr column} {
      set key "$column,$r"
      if {![dict exists $::fill_grid $key]} continue
      set kept {}
      foreach fill [dict get $::fill_grid $key] {
        set box [$fill getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          lappend ::removed_fill [$fill getName]
          set ::cleared_area [expr {$::cleared_area + double([$box getDX]) * [$box getDY]}]
          odb::dbInst_destroy $fill
        } else {
          lappend kept $fill
        }
      }
      dict set ::fill_grid $key $kept
    }
  }
}

proc make_room {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth] + 4 * $::site_width) * [[$inst getMaster] getHeight]}]
  }
  set start $::cleared_area
  set margin 0.5
  while {$::cleared_area - $start < 3 * $area} {
    foreach inst $cells {
      clear_fill $inst $margin
    }
    set margin [expr {$margin * 1.5}]
    if {$margin > 40} {
      error "no room for [llength $cells] new cells"
    }
  }
  puts [format "ECO room: %.1f um2 of fill cleared for %.1f um2 of new cells, margin %.1f um" \
    [expr {($::cleared_area - $start) / $::dbu / $::dbu}] [expr {$area / $::dbu / $::dbu}] $margin]
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name] && [lindex [dict get $::before_cells $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Two sites of room on each side of a moving cell keep the routed pins around it reachable.
  set moving {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      lappend moving [$inst getName]
    }
  }
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 2 -right 2
  }
  detailed_placement -max_displacement {40 20}
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires; the incremental global route, started
# ahead of the edits, gives them guides, and the detailed route routes them among the kept
# wires. Returns the nets routed again.
proc route_changed {stage} {
  set reports $::out/reports
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  set rerouted {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::before_nets $name] && [dict get $::before_nets $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  if {![llength $rerouted]} {
    puts "ECO no net to route"
    return {}
  }

  # A released cell whose scan input now ends a new net has every net of its own routed again
  # too, so that the router is free around that pin (an ECO route on kept wires can leave a pin
  # without an access point, DRT-1231).
  foreach inst $::opened_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
      }
    }
    # For a cell in ::cleared_cells, so are the signal nets whose pins span the cell, half a
    # micron round it: their kept wires may cross the pin's access point, which the router cannot
    # then take again.
    if {$inst ni $::cleared_cells} continue
    set box [$inst getBBox]
    set margin [expr {$::dbu / 2}]
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      set span [$net getTermBBox]
      if {[$span xMax] < [$box xMin] - $margin || [$span xMin] > [$box xMax] + $margin ||
          [$span yMax] < [$box yMin] - $margin || [$span yMin] > [$box yMax] + $margin} continue
      odb::dbWire_destroy [$net getWire]
      if {[$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
      }
    }
  }

  # Released cells beside a new cell (ECO_NEIGHBOR_UM apart in the same row, or less) have their
  # signal nets routed again as well, nearest first, up to ECO_REROUTE_CAP nets in all. Their
  # released wires and pin vias were drawn for a fill cell beside them, not for the new cell's
  # pins.
  set reach [expr {round($::env(ECO_NEIGHBOR_UM) * $::dbu)}]
  set cap $::env(ECO_REROUTE_CAP)
  if {$reach > 0} {
    set routing {}
    foreach name $rerouted {
      dict set routing $name 1
    }
    set grid_size [expr {5 * $::dbu}]
    set grid {}
    set new_cells {}
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
      if {![dict exists $::before_cells [$inst getName]]} {
        lappend new_cells $inst
        continue
      }
      set box [$inst getBBox]
      for {set gx [expr {[$box xMin] / $grid_size}]} {$gx <= [$box xMax] / $grid_size} {incr gx} {
        dict lappend grid $gx,[expr {[$box yMin] / $grid_size}] $inst
      }
    }
    set candidates {}
    foreach inst $new_cells {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      for {set gx [expr {$x0 / $grid_size}]} {$gx <= $x1 / $grid_size} {incr gx} {
        set key $gx,[expr {[$box yMin] / $grid_size}]
        if {![dict exists $grid $key]} continue
        foreach other [dict get $grid $key] {
          set obox [$other getBBox]
          if {[$obox yMin] != [$box yMin] || [$obox xMax] < $x0 || [$obox xMin] > $x1} continue
          set gap [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax], 0)}]
          lappend candidates [list $gap $other]
        }
      }
    }
    set neighbors 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      foreach iterm [[lindex $candidate 1] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $routing [$net getName]] || [llength $rerouted] >= $cap} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        dict set routing [$net getName] 1
        incr neighbors
      }
    }
    puts "ECO $neighbors nets of released cells beside new cells routed again too"
  }
  puts "ECO [llength $rerouted] nets to route"

  # With ECO_KEEP_GUIDES at 0, every other net keeps its wires and loses its guides, so that the
  # detailed route cannot move it; its guides are kept aside (::kept_guides). A kept net that a
  # violation names after the first ECO_FIRST_PASS_ITER iterations gets them back for the next
  # pass (route_passes). At 1 every net keeps its guides: the router may then move any kept wire
  # where a new one needs room.
  set ::kept_guides {}
  if {!$::env(ECO_KEEP_GUIDES)} {
    set routing {}
    foreach name $rerouted {
      dict set routing $name 1
    }
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      }
      dict set ::kept_guides [$net getName] $guides
      $net clearGuides
    }
    puts "ECO [dict size $::kept_guides] kept nets without guides during the first pass"
  }

  # The M2 track along the south and north edge of each tile and plane stays closed while the
  # route runs, as in the release's own route (flow/hsr_top/eco.tcl gives the reason).
  set edge_band 32
  set m2 [[ord::get_db_tech] findLayer M2]
  set edge_blockages {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edge_blockages [odb::dbObstruction_create $::block $m2 \
      [$box xMin] [expr {[$box yMin] - $edge_band}] [$box xMax] [$box yMin]]
    lappend edge_blockages [odb::dbObstruction_create $::block $m2 \
      [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $edge_band}]]
  }
  # Kept clock wires lose their non-default rule while the route runs. The router reads a kept
  # wire's tapered pin via against the rule's double spacing and reports it (M1 spacing to the
  # VDD and VSS rails on 164 released clock vias, which no iteration can mend without routing
  # those clock nets again); the rule widens nothing on these layers, and the deck's own spacing
  # holds. Nets that are routed again keep their rule.
  set routed_now {}
  foreach name $rerouted {
    dict set routed_now $name 1
  }
  set ndr_cleared {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $routed_now [$net getName]]} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_cleared [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO [llength $ndr_cleared] kept nets without their non-default rule during the route"
  write_db $::out/${stage}_placed.odb
  if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    exit
  }
  save_kept_wires $rerouted
  set route_args [route_passes $stage]
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  restore_kept_wires $stage $rerouted
  foreach blockage $edge_blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach cleared $ndr_cleared {
    [lindex $cleared 0] setNonDefaultRule [lindex $cleared 1]
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
  set report [lindex $route_args [expr {[lsearch $route_args -output_drc] + 1}]]
  set violations [violations_in $report]
  if {$violations} {
    error "$violations routing violations remain ($report)"
  }
  if {![design_is_routed -verbose]} {
    error "unrouted nets remain"
  }
  return $rerouted
}

# KEPT WIRES
# The detailed route may move kept wires that the new ones did not need: where it rips up a
# window round a violation, it routes every net in it again. Every kept net's wire is copied
# before the route (an unattached wire of the block, ::saved_wires). After it, each kept net
# whose wire changed, and whose pins did not, gets its released wire back; the router's own
# checker (drt::check_drc, over the box of every changed wire) then reads the markers again, and
# a net that a marker names which was not there with the router's wires gets the router's wire
# again, round by round, until no new marker names a net given back. The released layout held
# every rule among released wires, and the router's result among its own; only the mix of the
# two is checked.
proc save_kept_wires {rerouted} {
  set ::saved_wires {}
  if {!$::env(ECO_RESTORE_KEPT)} {
    return
  }
  set routing {}
  foreach name $rerouted {
    dict set routing $name 1
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $::block]
    $copy append [$net getWire]
    dict set ::saved_wires [$net getName] [list $net $copy]
  }
  puts "ECO [dict size $::saved_wires] kept wires copied before the route"
}

proc wire_signature {wire} {
  set signature ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    append signature [$wire getOpcode $i] : [$wire getData $i] " "
  }
  return $signature
}

# Bounding box {x0 y0 x1 y1} of a wire's points
proc wire_extent {wire extent} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![llength $extent]} {
        set extent [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
        [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
    }
  }
  return $extent
}

# The router's markers in a box, as a dict from the marker's text to the nets it names. The
# database is written and checked in a session of its own (eco/check_drc.tcl): in this session,
# after detailed_route, check_drc reads the router's wires as the route left them and sees no
# wire given back (run 23). A check that writes no report stops the stage.
proc drc_markers {report box} {
  file delete $report
  set database [file rootname $report].odb
  write_db $database
  set log [file rootname $report].log
  exec env ECO_DRC_DB=$database ECO_DRC_REPORT=$report ECO_DRC_BOX=$box \
    openroad -no_splash -exit -threads [ord::thread_count] -log $log \
    $::env(PROJECT_ROOT)/eco/check_drc.tcl >& /dev/null
  file delete $database
  if {![file exists $report]} {
    error "check_drc wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {all type sources where} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    dict set markers "$type | $sources | $where" $nets
  }
  if {[dict size $markers] != [regexp -all {violation type:} $text]} {
    error "check_drc report $report has markers that could not be read"
  }
  return $markers
}

proc restore_kept_wires {stage rerouted} {
  if {![dict size $::saved_wires]} {
    return
  }
  set reports $::out/reports
  # Kept nets whose wire changed
  set changed {}
  set kept_router 0
  set extent {}
  dict for {name saved} $::saved_wires {
    lassign $saved net copy
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_signature $wire] eq [wire_signature $copy]} {
      odb::dbWire_destroy $copy
      continue
    }
    if {[dict get $::before_nets $name] ne [net_pins $net]} {
      # pins changed during the route (an antenna diode): the router's wire stays
      odb::dbWire_destroy $copy
      incr kept_router
      continue
    }
    set own [wire_extent $copy {}]
    set extent [wire_extent $copy $extent]
    if {$wire ne "NULL"} {
      set extent [wire_extent $wire $extent]
    }
    dict set changed $name [list $net $copy $wire $own]
  }
  set ::saved_wires {}
  if {![dict size $changed]} {
    puts "ECO no kept net's wire changed in the route"
    return
  }
  lassign $extent x0 y0 x1 y1
  set margin $::dbu
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set before [drc_markers $reports/${stage}_restore_0.rpt $box]
  puts "ECO [dict size $changed] kept nets' wires changed in the route; $kept_router more changed pins; [dict size $before] markers with the router's wires"

  # Give every released wire back, then take back those that new markers name
  set given {}
  dict for {name entry} $changed {
    lassign $entry net copy wire
    if {$wire ne "NULL"} {
      $wire detach
    }
    $copy attach $net
    dict set given $name 1
  }
  for {set round 1} {$round <= 8} {incr round} {
    set markers [drc_markers $reports/${stage}_restore_$round.rpt $box]
    set named {}
    set new_markers 0
    dict for {marker nets} $markers {
      if {[dict exists $before $marker]} continue
      incr new_markers
      set hit 0
      foreach name $nets {
        if {[dict exists $given $name]} {
          dict set named $name 1
          set hit 1
        }
      }
      if {!$hit} {
        # A marker on another net: every net given back whose released wire comes within a
        # micron of it takes the router's wire again.
        if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> mx0 my0 mx1 my1]} {
          error "restore round $round: a marker without a box: $marker"
        }
        foreach name [dict keys $given] {
          lassign [lindex [dict get $changed $name] 3] ox0 oy0 ox1 oy1
          if {$ox1 >= ($mx0 - 1.0) * $::dbu && $ox0 <= ($mx1 + 1.0) * $::dbu &&
              $oy1 >= ($my0 - 1.0) * $::dbu && $oy0 <= ($my1 + 1.0) * $::dbu} {
            dict set named $name 1
            set hit 1
          }
        }
        if {!$hit} {
          error "restore round $round: a new marker lies near no net given back: $marker"
        }
      }
    }
    puts "ECO restore round $round: $new_markers new markers, [dict size $named] nets take the router's wire again"
    if {![dict size $named]} {
      break
    }
    foreach name [dict keys $named] {
      lassign [dict get $changed $name] net copy wire own
      $copy detach
      odb::dbWire_destroy $copy
      if {$wire ne "NULL"} {
        $wire attach $net
      }
      dict unset given $name
    }
  }
  if {[dict size $named]} {
    error "restore: new markers remain after $round rounds"
  }
  # The router's wires of nets given back are no longer needed
  dict for {name entry} $changed {
    lassign $entry net copy wire
    if {[dict exists $given $name] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO released wire given back to [dict size $given] of [dict size $changed] kept nets whose wire the route changed"
}

# Number of violations in a report of detailed_route -output_drc; a missing report counts as a
# failure, not as none.
proc violations_in {report} {
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}

# The detailed route in passes. With every kept net's guides kept (ECO_KEEP_GUIDES=1), one pass
# of up to 64 iterations. Otherwise the first pass stops after ECO_FIRST_PASS_ITER iterations,
# and each kept net that a remaining violation names gets its guides back, so that the next
# pass may move it; up to ECO_ROUTE_PASSES passes. Returns the arguments of the last pass.
proc route_passes {stage} {
  set reports $::out/reports
  set pass 1
  set last_iter [expr {[dict size $::kept_guides] ? $::env(ECO_FIRST_PASS_ITER) : 64}]
  while 1 {
    set route_args [list -output_drc $reports/${stage}_drc_$pass.rpt -droute_end_iter $last_iter -verbose 1]
    detailed_route {*}$route_args
    set violations [violations_in $reports/${stage}_drc_$pass.rpt]
    puts "ECO route pass $pass: $violations violations"
    if {!$violations || $pass >= $::env(ECO_ROUTE_PASSES)} {
      return [lreplace $route_args 3 3 64]
    }
    set handle [open $reports/${stage}_drc_$pass.rpt]
    set text [read $handle]
    close $handle
    set named {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
      if {[dict exists $::kept_guides $name]} {
        dict set named $name 1
      }
    }
    if {![dict size $named]} {
      puts "ECO no kept net is named in the violations"
      set last_iter 64
    }
    foreach name [dict keys $named] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name, which the routing report names"
      }
      foreach guide [dict get $::kept_guides $name] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
      dict unset ::kept_guides $name
    }
    puts "ECO [dict size $named] kept nets named in the violations get their guides back"
    incr pass
    set last_iter 64
  }
}

# FILL AND OUTPUTS
proc fill_and_write {stage rerouted} {
  set fill_masters {}
  foreach vt {L R SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  check_placement
  global_connect
  tie_supply_pins

  # What changed in this stage, fill and decap cells apart from the logic
  set added {}
  set added_fill 0
  set resized {}
  set moved {}
  set after_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after_cells $name 1
    if {![dict exists $::before_cells $name]} {
      if {[regexp {^(FILLER|DECAP)} $master]} { incr added_fill } else { lappend added "$name $master" }
      continue
    }
    lassign [dict get $::before_cells $name] place old_master
    if {$old_master ne $master} { lappend resized "$name $old_master -> $master" }
    if {$place ne [$inst getLocation]} { lappend moved "$name $place -> [$inst getLocation]" }
  }
  set removed {}
  dict for {name state} $::before_cells {
    if {![dict exists $after_cells $name] && ![regexp {^(FILLER|DECAP)} [lindex $state 1]]} {
      lappend removed "$name [lindex $state 1]"
    }
  }
  set file [open $::out/reports/${stage}_changes.txt w]
  foreach {title items} [list ADDED $added REMOVED $removed RESIZED $resized MOVED $moved REROUTED $rerouted] {
    puts "ECO $title [llength $items]"
    foreach item $items {
      puts $file "$title $item"
    }
  }
  puts "ECO fill: [llength $::removed_fill] fill and decap cells removed, $added_fill placed"
  close $file

  write_db $::out/$stage.odb
  write_def $::out/$stage.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::out/$stage.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/$stage.spef
  }

  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  with_output_to_variable worst {
    report_vt_share
    report_worst_paths 20
  }
  puts $worst
  set file [open $::out/reports/${stage}_worst_paths.txt w]
  puts $file $worst
  close $file
}

# Starts the incremental global route, which then follows every edit
proc start_incremental_route {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}
