source $::env(LEVEL_OPEN)
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/port_buffers.tcl
open_stage 9_final.odb
set ::clock_tree_built 1
load_timing $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef
set block [ord::get_db_block]
# ECO_REPAIR = 0 keeps the routed database as it is and only ties supply pins, for a tile whose
# repair cannot be routed in the time at hand; the default repairs and routes.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$repair} {
  tie_supply_pins
}
if {$repair} {
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set net_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_pins [$net getName] [llength [$net getITerms]]
    }
  }

  buffer_input_ports
  tie_supply_pins

  # REPAIR
  # Same layers and track reserve as the flow's global route, so that the incremental route sees
  # the capacity that the routed design was made with.
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  # Slew is repaired on the routed parasitics first: the global-route estimate left 53 scan_en
  # pins in the drain buffer and evaluators at up to 0.386 ns against the 0.32 ns limit. Then
  # only what the routed parasitics still show for hold is repaired, with 3 ps to spare, so
  # that few cells move and few nets are routed again.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin 3 -setup_margin 0

  # PLACEMENT
  # Only new and resized cells move. In the last run the legalizer shifted routed cells by up to
  # 1.1 um to make room, and the detailed router then found no access point on a moved flop's SE
  # pin (DRT-1231) and stopped. Unchanged cells are locked, and each new cell keeps two sites
  # from its neighbours, so that their pins keep their access.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $name
    }
  }
  puts "ECO [llength $changed] new or resized cells"
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells $changed] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins moved or changed are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
          [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # So are the wires of every net whose pins changed, such as a net that a repair buffer split:
  # in the last run the router stopped (DRT-1231) on a pin of such a net whose cells had stayed.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  # And the whole scan-enable tree, from the port through its buffers. The slew repair changes it,
  # and in two runs the router then stopped (DRT-1231, no access point) on SE pins of its nets
  # whose wires had been kept: first on one, and, with that net routed again, on another.
  set scan_nets {}
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $scan_nets [$net getName]]} continue
    dict set scan_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend front $out
      }
    }
  }
  set scan_pins 0
  dict for {name net} $scan_nets {
    dict set touched $name $net
    incr scan_pins [llength [$net getITerms]]
  }
  puts "ECO scan-enable tree: [dict size $scan_nets] nets, $scan_pins pins"
  # And the nets of pins listed in the level's eco_reroute.txt, if it has one.
  set reroute_file $::env(FLOW_DIR)/eco_reroute.txt
  if {[file exists $reroute_file]} {
    set source [open $reroute_file]
    foreach line [split [read $source] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set cell [string range $line 0 [expr {[string last / $line] - 1}]]
      set pin [string range $line [expr {[string last / $line] + 1}] end]
      set inst [$block findInst [string map {[ {\[} ] {\]}} $cell]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $cell]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco_reroute.txt: no net on $line"
      }
      set net [[$inst findITerm $pin] getNet]
      dict set touched [$net getName] $net
      puts "ECO [$net getName] routed again for $line"
    }
    close $source
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [dict size $touched] nets to route again"
  # The incremental route counts the detailed wires as used tracks, and in the last run it
  # reported congestion (GRT-0116) around 199 nets. Its guides only steer the detailed router,
  # whose own violations count, so the congestion is reported and not taken as an error.
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/10_eco_congestion.rpt
  set reports $build/reports
  write_db $build/10_eco_placed.odb
  # A pin can be left without an access point by the wires of nets that were not touched
  # (DRT-1231). The router then stops: the nets of each such pin's cell lose their wires too, and
  # the route runs again, at most three times.
  set log_file $build/logs/10_eco.log
  set round 0
  while {[dict size $touched]} {
    if {![catch {detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    incr round
    set source [open $log_file]
    set text [read $source]
    close $source
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$round > 3 || ![llength $pins]} {
      error "detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed on $pin, whose cell is not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "ECO round $round: wires of [$net getName] removed for $pin"
        }
      }
    }
  }
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  check_antennas -report_file $reports/10_eco_antennas.rpt

  # FILL AND OUTPUTS
  set fill_cells {}
  foreach vt {L R SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
}
check_placement
global_connect
tie_supply_pins

# NET NAMES
# A net that kept a port's name after the port moved to another net (the old end of a scan chain
# stitched again by clock leaf) is written into the netlist as a second driver of that port.
# Such a net takes a name of its own.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [$bterm getNet]
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [string map {"\\" ""} [$net getName]]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $net} {
    $net rename [regsub -all {[\[\]]} $name _]moved
    incr renamed
  }
}
puts "NET NAMES renamed $renamed nets that carried a port's name"
write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/10_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_vt_share
