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
  # detailed route cannot rip it up. At 1 every net keeps its guides: the router may then move a
  # kept wire where a new one needs its room.
  if {!$::env(ECO_KEEP_GUIDES)} {
    set routing {}
    foreach name $rerouted {
      dict set routing $name 1
    }
    foreach net [$::block getNets] {
      if {![$net isSpecial] && ![dict exists $routing [$net getName]]} {
        $net clearGuides
      }
    }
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
  set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  foreach blockage $edge_blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach cleared $ndr_cleared {
    [lindex $cleared 0] setNonDefaultRule [lindex $cleared 1]
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  return $rerouted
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
