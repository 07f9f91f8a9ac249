set platform /opt/orfs/flow/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $level"
}

# LIBERTY
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                 OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the driving cells are left
# out. So is case analysis on scan_en and scan_in, so that the scan ports keep their arcs for the
# test modes. test_mode stays at 0, because the view stands for the functional clocks.
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  if {[regexp {^\s*set_case_analysis\M} $line] && ![string match *test_mode* $line]} continue
  lappend kept $line
}
set filtered $work/${level}_views_$corner.sdc
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
set ::clock_tree_built 1
read_sdc $filtered

# PARASITICS
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
# write_timing_model leaves out the derates. The tile's view, whose checks all relate to clk, gets
# them from scripts/view_checks.tcl; the top's view, with several clocks, keeps the underated
# checks, as doc/integration.rst says.
if {$level eq "hsr_tile"} {
  source [file dirname [info script]]/view_checks.tcl
  fix_view_checks $out/${level}_$corner.lib clk {}
}
puts "HANDOFF $level: wrote ${level}_$corner.lib"
if {$corner ne "ss"} {
  exit
}

# ABSTRACT AND NETLISTS
write_abstract_lef -bloat_occupied_layers $out/$level.lef

set physical {}
set instances 0
set logical 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {$signals} {
    incr logical
  } else {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_lvs.v
puts "HANDOFF $level: wrote $level.lef, $level.v and ${level}_lvs.v"

# FACTS FOR THE READ-BACK
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set facts [open $work/$level.facts w]
puts $facts "level $level"
puts $facts [format "die_um %.4f %.4f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts $facts "instances $instances"
puts $facts "logical_instances $logical"
puts $facts "physical_masters [lsort [dict keys $physical]]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts $facts "supply [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    puts $facts "port [$bterm getName] [string tolower [$bterm getIoType]]"
  }
}
close $facts
