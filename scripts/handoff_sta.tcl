set platform /opt/orfs/flow/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set failures 0

proc fail {message} {
  incr ::failures
  puts "HANDOFF FAIL $::level $::mode $::corner: $message"
}

# LIBRARIES
# One corner a session, as sign-off times them, because the kit's corners differ in a few arcs
# and a session with all three mixes them. The kit's output-pin timing groups (STA-1212) are
# silenced as the platform does in OpenROAD.
suppress_msg 1212
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                 OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                 SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
read_verilog $out/$level.v
link_design $level
puts "HANDOFF read $level.v: linked with [llength [get_cells *]] instances"
read_spef $out/${level}_$corner.spef

# CONSTRAINTS
# The port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $out/${level}_$mode.sdc

# ANNOTATION
# Every driver with a load must carry the extracted wire. The tree's dummy loads drive no net,
# and an unread input or output pin drives no load, so neither has a wire to annotate.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq "NULL" || ![llength $net]} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
  return $loads
}

sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "report_parasitic_annotation gave no count: $text"
} else {
  set unloaded 0
  set missing {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] || $partial} {
    fail "${level}_$corner.spef leaves [llength $missing] drivers unannotated {[lrange $missing 0 4]} and $partial partially annotated"
  } else {
    puts "HANDOFF read ${level}_$corner.spef: $unannotated drivers unannotated, $unloaded of them without a load"
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "${level}_$mode.sdc defines no clock"
}

# TIMING, FOR INFORMATION
puts [format "HANDOFF timing $level $mode $corner: worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$failures} {
  puts "HANDOFF $level $mode $corner: $failures failures"
  exit 1
}
puts "HANDOFF read ${level}_$mode.sdc: clocks {$clocks} on $level.v with ${level}_$corner.spef"
