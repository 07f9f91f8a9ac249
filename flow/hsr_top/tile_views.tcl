source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set corner $::env(TILE_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

read_db $::env(TILE_DB)

# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                 OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the tile's constraints are
# read without set_driving_cell. Case analysis is left out too, so that scan_en keeps its arcs
# for the test modes.
set source [open $::env(TILE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  lappend kept $line
}
set filtered $views/hsr_tile_views.sdc
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
# Once the tile has its tree, the port budgets count from its registers' mean arrival.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_loads <= 64} {
  set ::clock_tree_built 1
}
read_sdc $filtered

# PARASITICS
source $platform/setRC.tcl
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$clock_loads <= 64} {
  # A tile with its tree but no detailed route (the top may start from the tile's global route):
  # the tile is routed globally again with its own layers and track reserve from config.mk, and
  # its wires are estimated from that route.
  set config [open $::env(PROJECT_ROOT)/flow/hsr_tile/config.mk]
  set settings [read $config]
  close $config
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2} {
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $settings -> value]} {
      error "flow/hsr_tile/config.mk sets no $name"
    }
    set route($name) $value
  }
  set_global_routing_layer_adjustment $route(MIN_ROUTING_LAYER)-$route(MAX_ROUTING_LAYER) $route(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $route(ROUTE_ADJUSTMENT_M2)
  set_routing_layers -signal $route(MIN_ROUTING_LAYER)-$route(MAX_ROUTING_LAYER) -clock M4-$route(MAX_ROUTING_LAYER)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK
# Until the tree is built the clock stays ideal, but write_timing_model still reads
# max_clock_tree_path from the graph's clock arrivals. Those run through the unbuffered gated
# nets (one gate in the drain buffer drives 560 flops, 1.7 ns at SS), so the gates' CLK to
# GCLK arcs are set to zero and the view gives the ideal clock's tree path of zero.
if {$clock_loads <= 64} {
  set_propagated_clock [all_clocks]
} else {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_assigned_delay -cell 0 \
      -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
      -to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  }
}
puts "tile views: $corner corner, clock port drives $clock_loads pins"

# PIN SLEWS
# In the routed top of the closure rebuild, the tiles' clk pins saw 41 to 53 ps at SS and the
# spine's data pins 26 to 42 ps. The insertion below and the view's checks take 45 ps on clk and
# 30 ps on the inputs, at every corner; with no transition set, the tile's tree took 13.8 ps less.
set pin_slews {clk 45 rst 30 tile_id* 30 beat_valid 30 beat_data* 30 scan_en 30 scan_in* 30}

# VIEWS
# The model is written before any other timing query of the session: written after one (the
# insertion below), the same tile's clock-to-output arcs came out 46.5 ps later at every load,
# where the tile's own timing of drain_data[47] agrees with the arcs written first.
write_timing_model -library_name hsr_tile_$corner -cell_name hsr_tile $views/hsr_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/hsr_tile.lef
}

# INSERTION
# The insertion delay that the top's tree leads each tile's clk pin by: the mean late arrival at
# the tile's registers, with the constraints' derates and the clk pin's slew above, measured as
# the top's own registers are (flow/hsr_top/balance_clocks.tcl, make physical-report). The
# view's max_clock_tree_path has no derates and is the latest register's.
set_input_transition [dict get $pin_slews clk] [get_ports clk]
set total 0.0
set count 0
set unreached 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unreached
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
set_input_transition 0 [get_ports clk]
if {!$count || $unreached} { error "$unreached of [expr {$count + $unreached}] register clock pins have no arrival" }
set sink [open $views/hsr_tile_$corner.insertion w]
puts $sink [format "mean_insertion_ps %.2f\nregisters %d" [expr {$total / $count}] $count]
close $sink
puts [format "tile views: mean insertion %.1f ps at %d registers" [expr {$total / $count}] $count]

# The checks get the derates that write_timing_model leaves out (scripts/view_checks.tcl).
source $::env(PROJECT_ROOT)/scripts/view_checks.tcl
fix_view_checks $views/hsr_tile_$corner.lib clk $pin_slews
# fix_view_checks leaves the session without derates, as write_timing_model sees it. The clock
# pin's slew is added to the clock-to-output arcs by what it adds to the tree's mean.
set without [view_mean_insertion]
set_input_transition [dict get $pin_slews clk] [get_ports clk]
set with [view_mean_insertion]
set_input_transition 0 [get_ports clk]
shift_view_outputs $views/hsr_tile_$corner.lib [expr {$with - $without}]
