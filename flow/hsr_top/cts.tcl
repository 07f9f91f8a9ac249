source $::env(LEVEL_OPEN)
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
open_stage 5_place.odb
load_timing $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLANE CLOCKS
# The tree builder puts the planes on its macro tree with the tiles, which clocks them well
# before the drain flops that read them. Their clock pins are taken off for the build and hung
# on the register tree afterwards.
set planes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set pin [$inst findITerm clk]
    dict set planes $inst [[$pin getNet] getName]
    $pin disconnect
  }
}
if {[dict size $planes] != 4} {
  error "expected four planes, found [dict size $planes]"
}

# CLOCK MUXES
# The placer spreads each clock mux's gates apart, and the net between them is left without a
# tree (1.8 ns of slew on a tile mux). Each mux's gates are moved onto its output gate.
set mux_outputs {}
foreach inst [$block getInsts] {
  if {![string match *_clock_mux/* [$inst getName]]} continue
  set mux [file dirname [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match *clk* [[$iterm getNet] getName]]} {
      dict set mux_outputs $mux $inst
    }
  }
}
if {[dict size $mux_outputs] != 6} {
  error "expected six clock muxes, found [dict size $mux_outputs]"
}
foreach inst [$block getInsts] {
  set mux [file dirname [$inst getName]]
  if {![string match *_clock_mux/* [$inst getName]] || ![dict exists $mux_outputs $mux]} continue
  $inst setLocation {*}[[dict get $mux_outputs $mux] getLocation]
}

# PORT BUFFERS
# The scan clock copies and reg_clk reach a clock mux gate first, so their port buffers go in
# ahead of the tree, which then counts them in its balance. Outputs get theirs here too.
buffer_input_ports
buffer_output_ports
detailed_placement

# CLOCK TREE
# Estimated as M5, where the tree is routed, and built of BUFx12 in LVT as in the tile. The
# tiles' views carry their own insertion delay, so the tree reaches their clk pins that much
# earlier than the top's flops.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}

# Each plane joins the leaf net of the nearest drain flop on its old clock net's tree, which is
# found by walking up through the tree's buffers.
proc clock_net_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
}
dict for {plane net_name} $planes {
  set pin [$plane findITerm clk]
  lassign [$pin getAvgXY] ok px py
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match u_drain/* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    if {[[clock_net_root [$clock getNet]] getName] ne $net_name} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock
    }
  }
  if {$best eq ""} {
    error "no drain flop on $net_name for [$plane getName]"
  }
  $pin connect [$best getNet]
  puts [format "PLANE %s clock on %s, %.1f um from %s" [$plane getName] [[$best getNet] getName] \
    [expr {$best_distance / double($dbu)}] [[$best getInst] getName]]
  # The plane's clock pin loads that leaf beyond what the tree sized it for: the last run's
  # drain_word flops on it read 66.8 ps of clock slew at TT against 60. Its buffer is upsized.
  foreach iterm [[$best getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set leaf_buffer [$iterm getInst]
    if {[[$leaf_buffer getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
      $leaf_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      puts "PLANE leaf buffer [$leaf_buffer getName] upsized to BUFx16f"
    }
  }
}
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/hsr_top/balance_clocks.tcl
detailed_placement
read_sdc $::env(SDC)
estimate_parasitics -placement

# INSERTION BETWEEN LEVELS
set reports $build/reports
file mkdir $reports
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {hsr_tile fakeram7_256x34}} continue
  set pin [get_pins [$inst getName]/clk]
  puts [format "CLOCK PIN %-24s %-16s arrival %.1f to %.1f ps" [$inst getName] $master \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_cts_hold_before.txt
write_db $build/6_cts_tree.odb

# REPAIR
# Margins in ps from rules.mk (SETUP_MARGIN, HOLD_MARGIN), as in global route.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
source $::env(PROJECT_ROOT)/flow/hsr_top/useful_skew.tcl
if {[useful_skew $::env(SETUP_MARGIN)]} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
source $::env(PROJECT_ROOT)/flow/hsr_top/hold_cells.tcl
relieve_hold_cells $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
source $::env(PROJECT_ROOT)/flow/hsr_top/scan_in_delay.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/6_cts_worst_paths.txt w]
puts $file $worst
close $file

write_db $build/6_cts.odb
