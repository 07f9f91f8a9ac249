source $::env(LEVEL_OPEN)
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/hsr_top/clock_edits.tcl
source $::env(PROJECT_ROOT)/flow/hsr_top/useful_skew.tcl
source $::env(PROJECT_ROOT)/flow/hsr_top/hold_cells.tcl
open_stage 9_final.odb
set block [ord::get_db_block]
set reports $build/reports

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. Each corner reads the extraction on its own, since a
# SPEF read once with both corners loaded leaves the fast corner's hold a few ps off. The first
# extraction goes in ahead of the constraints, whose port references follow the wires.
define_process_corner -ext_model_index 0 X
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $build/10_eco_before.spef
set ::clock_tree_built 1
load_timing $::env(SDC) $build/10_eco_before.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# LONG WIRES
# The drain columns' slew comes from their wires: the east column's 139 um hop into place8955
# read 0.329 ns at SS behind a BUFx5, and a larger driver does not shorten it. Each two-pin net
# over 100 um long whose load reads more slew than the threshold (ps) gets a BUFx6f halfway.
proc split_slow_wires {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$load getAvgXY] ok load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 100 * $dbu} continue
    # odb keeps instance names escaped, as a pattern wants them, but not its pins' bus bits
    set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set pin ""
    foreach candidate [get_pins -quiet -of_objects [get_cells -quiet [[$load getInst] getName]]] {
      if {[get_property $candidate lib_pin_name] eq [[$load getMTerm] getName]} { set pin $candidate }
    }
    if {$pin eq ""} { error "no timing pin for $pin_name" }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $threshold} continue
    set name wire_split_$split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $name]
    set half [odb::dbNet_create $block ${name}_out]
    $load disconnect
    $load connect $half
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "SPLIT %s at %.1f ps, BUFx6f halfway" $pin_name $slew]
    incr split
  }
  return $split
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set port_buffers [get_cells -quiet port_buffer_*]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}

# REPAIR
# Sign-off read the drain column from tile 3 at -76.6 ps of setup at SS, on the drain word
# registers, whose own paths to the planes keep over 400 ps. Those flops move later on their
# leaves by useful skew first, and what is left goes to repair. The column's repeaters read up
# to 0.353 ns of slew against 0.32 ns on the extracted wires; their long hops are split with a
# 10% margin. repair_design is not used here: on the extracted wires it took the new nets for
# short (EST-0027), and its 13 buffers left west column pins at up to 0.593 ns once routed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# EARLY LAUNCH
# A launching flop whose capture side has slack to spare can take its clock one tree level
# earlier: its CLK pin leaves its leaf net for the net that feeds the leaf's buffer, which runs
# beside it. Returns the number of flops moved.
proc early_launch {names} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "early_launch: no instance $name" }
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    set buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "early_launch: $name is not clocked from a buffer"
    }
    set parent [[$buffer findITerm A] getNet]
    $clock disconnect
    $clock connect $parent
    puts "EARLY [$inst getName] from [$leaf getName] to [$parent getName]"
    incr moved
  }
  return $moved
}

# TILE RESET
# Sign-off of the clean build read -11.4 ps of setup at SS from the spine's tile_rst register to
# tile 7's rst pin, over 500 um of repeaters already at SLVT. The register's own input comes
# from the core reset synchronizer with hundreds of ps to spare, so it takes its clock one tree
# level earlier.
early_launch [list {u_spine/tile_rst$_DFF_P_}]

# PLANE CLOCKS
# Two planes hung on one leaf (clock stage, PLANE lines) left the leaf's flops at 66.0 ps of
# clock slew at TT against 60 ps. Each plane's clock pin gets a BUFx12 of its own beside the
# pin, fed from the net that feeds its leaf's buffer, so that it arrives with the leaf.
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq ""} { error "no buffer drives the clock of [$inst getName]" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] plane_clock_$index]
  set own [odb::dbNet_create $block plane_clock_${index}_out]
  $own setSigType CLOCK
  $pin disconnect
  $pin connect $own
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $own
  lassign [$pin getAvgXY] ok x y
  $buffer setLocation [expr {int($x) - 2000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "PLANE [$inst getName] clock on plane_clock_$index from [[$leaf_buffer findITerm A] getNet] (leaf [$leaf getName])"
  incr index
}

set eco_setup_margin $::env(ECO_SETUP_MARGIN)
relieve_hold_cells $eco_setup_margin $::env(ECO_HOLD_MARGIN)
useful_skew $eco_setup_margin eco_skew
split_slow_wires 288
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# PLACEMENT
# Only new and resized cells move, each with two sites of room, so that the routed cells around
# them keep their pin access.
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
tie_supply_pins

# ROUTING
# The incremental global route gives the changed nets their guides, and the detailed route then
# routes every net again from the guides. With the kept wires in place, its first pass read
# 642,000 violations at 40% (the first route of the top read 4,300 there), since it routes
# each guided net again over its own old wires.
# With nothing changed, the routed wires stay as they are.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_eco_congestion.rpt
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The M2 track that runs along the south and north edge of a tile or plane lies within 32 nm
  # of the edge. A via from it to M3 ends 16 nm short of the abstract's M3 obstruction, where
  # M3 needs 18 nm. The route of commit 57cca77 took that track for a long hop under tile 0
  # and kept two such spacing violations from its 18th to its 64th iteration, so the band
  # is closed to M2 while the detailed route runs, and opened again after it.
  set edge_band 32
  set m2 [[ord::get_db_tech] findLayer M2]
  set edge_blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edge_blockages [odb::dbObstruction_create $block $m2 \
      [$box xMin] [expr {[$box yMin] - $edge_band}] [$box xMax] [$box yMin]]
    lappend edge_blockages [odb::dbObstruction_create $block $m2 \
      [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $edge_band}]]
  }
  write_db $build/10_eco_placed.odb
  set route_args [list -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  foreach blockage $edge_blockages {
    odb::dbObstruction_destroy $blockage
  }
}
check_antennas -report_file $reports/10_eco_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect
tie_supply_pins

# OUTPUTS
write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/10_eco.v
read_extraction $build/10_eco.spef

# REPORTS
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
set file [open $reports/10_eco_worst_paths.txt w]
puts $file $worst
close $file
