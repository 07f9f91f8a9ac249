source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
read_db $::env(TOP_BUILD)/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set congestion $reports/channel_congestion.rpt
file delete $congestion
set failed [catch {global_route -congestion_report_file $congestion -verbose} message]

# CENTRE CHANNEL
# The channel runs between the two tile columns from the south strip to the top of the die.
set channel_x0 inf
set channel_x1 -inf
set channel_y0 inf
set channel_y1 -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hsr_tile"} continue
  set box [$inst getBBox]
  set channel_y0 [expr {min($channel_y0, [$box yMin])}]
  set channel_y1 [expr {max($channel_y1, [$box yMax])}]
  if {[$inst getOrient] eq "MY"} {
    set channel_x0 [expr {min($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {max($channel_x1, [$box xMin])}]
  }
}

# A route that ends without overflow leaves no congestion report. One that fails must leave it,
# and its markers are then counted inside the channel.
set markers 0
set inside 0
if {$failed} {
  if {![file exists $congestion]} {
    error "global route failed without a congestion report: $message"
  }
  set source [open $congestion]
  foreach line [split [read $source] "\n"] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    if {$x1 * $dbu > $channel_x0 && $x0 * $dbu < $channel_x1 && $y1 * $dbu > $channel_y0 && $y0 * $dbu < $channel_y1} {
      incr inside
    }
  }
  close $source
  if {!$markers} {
    error "global route failed and $congestion holds no congestion marker: $message"
  }
}
set summary [format "global route %s, centre channel %.3f-%.3f um x %.3f-%.3f um: %d of %d congested gcells" \
  [expr {$failed ? "overflows" : "has no overflow"}] \
  [expr {$channel_x0 / double($dbu)}] [expr {$channel_x1 / double($dbu)}] \
  [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] $inside $markers]
puts $summary
set sink [open $reports/channel_overflow.txt w]
puts $sink $summary
close $sink
if {$inside} {
  error "global route overflows in the centre channel"
}
