source $::env(FLOW_DIR)/../common/open.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The captured commands run in a scope of their own, so they name globals in full.
with_output_to_variable sdc_log { set ::sdc_failed [catch {load_timing $::env(CHECK_SDC)} ::sdc_error] }
if {$sdc_failed} { lappend failures "constraint: $sdc_error" }
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA|ERROR STA|not found} $line]} { lappend failures "constraint: $line" }
}

# UNCONSTRAINED ENDPOINTS
# check_setup is silent when every endpoint is constrained and clocked. In shift, OpenSTA passes
# no edge through a clock gate whose SE is held at 1, so there an endpoint is excused only when
# its register, or the register that drives it, is clocked from a clock gate.
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc driver_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set gated_open [expr {[info exists ::env(CHECK_GATED_OPEN)] && $::env(CHECK_GATED_OPEN)}]
set excused 0
foreach line [split [string trim $setup_log] \n] {
  if {$line eq ""} continue
  if {$gated_open && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[regexp {^(.*)/(D|SI|SE)$} $endpoint -> name pin]} {
      # The database keeps the netlist's escaped brackets.
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      set candidates [list $inst [driver_register [[$inst findITerm $pin] getNet]]]
    } else {
      set candidates [list [driver_register [[$block findBTerm $endpoint] getNet]]]
    }
    set gated 0
    foreach candidate $candidates {
      if {$candidate ne "" && [gated_register $candidate]} { set gated 1 }
    }
    if {$gated} {
      incr excused
      continue
    }
  }
  if {$gated_open && [regexp {^Warning: There (are|is) \d+ (unconstrained endpoints|unclocked register)} $line]} continue
  lappend failures "timing: $line"
}
if {$excused} { puts "CI $excused endpoints behind clock gates held open" }

# MACROS
set macros 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro: [$inst getName] is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
}
with_output_to_variable placement_log { set ::placement_failed [catch {check_placement -verbose} ::placement_error] }
if {$placement_failed} { lappend failures "placement: $placement_error" }

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "supply: $net grid: $message" }
}

puts "CI [file tail $::env(CHECK_SDC)]: $macros macros, $unconnected unconnected supply pins, [llength $failures] failures"
foreach failure $failures { puts "CI FAIL $failure" }
if {[llength $failures]} { exit 1 }
