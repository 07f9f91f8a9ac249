set platform /opt/orfs/flow/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
set failures 0

proc fail {message} {
  incr ::failures
  puts "HANDOFF FAIL $::level: $message"
}

# FACTS OF THE DATABASE
set ports {}
set supplies {}
set handle [open $::env(HANDOFF_FACTS)]
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    die_um { lassign [lrange $fields 1 2] die_width die_height }
    instances { set instances [lindex $fields 1] }
    port { dict set ports [lindex $fields 1] [lindex $fields 2] }
    supply { lappend supplies [lindex $fields 1] }
  }
}
close $handle

proc compare_names {what found expected} {
  set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] ports missing {[lrange $missing 0 4]}, [llength $extra] extra {[lrange $extra 0 4]}"
  }
}

source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef

# ABSTRACT
if {$::env(HANDOFF_READ) eq "views"} {
  if {[catch {read_lef $out/$level.lef} error]} {
    fail "$level.lef does not read: $error"
  }
  set before $failures
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef defines no macro $level"
  } else {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    if {![$master isBlock]} {
      fail "$level.lef: $level is of class [$master getType], not a block"
    }
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "$level.lef: $width x $height um, the database's die is $die_width x $die_height um"
    }
    set signals {}
    set power {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend power [$mterm getName]
      } else {
        lappend signals [$mterm getName]
      }
    }
    compare_names "$level.lef signal pins" $signals [dict keys $ports]
    compare_names "$level.lef supply pins" $power $supplies
    if {$failures == $before} {
      puts [format "HANDOFF read $level.lef: block %.3f x %.3f um, %d signal pins, supplies {%s}" \
        $width $height [llength $signals] [lsort $power]]
    }
  }

  # TIMING VIEWS
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    set file ${level}_$corner.lib
    set before $failures
    if {[catch {read_liberty -corner $corner $out/$file} error]} {
      fail "$file does not read: $error"
      continue
    }
    set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$cell eq ""} {
      fail "$file has no cell $level in library ${level}_$corner"
      continue
    }
    # A bus is listed beside its bits. The supplies come as pg pins where the database has supply
    # ports, and the top has none, since its bumps feed the M9 straps directly.
    set pins [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] { get_name $pin }]
    set buses [lsort -unique [lmap name [dict keys $ports] { expr {[regexp {^(.+)\[\d+\]$} $name -> base] ? $base : [continue]} }]]
    set pg_pins [lmap name $pins { expr {$name in $supplies ? $name : [continue]} }]
    set signal_pins [lmap name $pins { expr {$name in $buses || $name in $supplies ? [continue] : $name} }]
    compare_names "$file pins" $signal_pins [dict keys $ports]
    set checks 0
    set delays 0
    set clocks {}
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {[string match *setup* $role] || [string match *hold* $role]} {
        incr checks
      } elseif {$role in {"Reg Clk to Q" combinational}} {
        incr delays
      }
    }
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
      if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
      }
    }
    if {!$checks || !$delays || ![llength $clocks]} {
      fail "$file: $checks setup and hold arcs, $delays delay arcs, clock pins {$clocks}"
    }
    if {$failures > $before} continue
    puts "HANDOFF read $file: [llength $signal_pins] signal pins, pg pins {[lsort $pg_pins]}, $checks setup and hold arcs,\
      $delays delay arcs, clock pins {[lsort $clocks]}"
  }
}

# NETLIST FOR LAYOUT VERSUS SCHEMATIC
# Linked against the kit's and the macros' abstracts, in a session of its own, because the
# level's own abstract would stand in for the module of the same name.
if {$::env(HANDOFF_READ) eq "lvs"} {
  # No Liberty is read here, so every master would be reported as missing one.
  suppress_message ORD 2011
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(HANDOFF_MACRO_LEFS) {
    read_lef $lef
  }
  set file ${level}_lvs.v
  if {[catch {read_verilog $out/$file; link_design $level} error]} {
    fail "$file does not link: $error"
  } else {
    set block [ord::get_db_block]
    set linked [llength [$block getInsts]]
    set supply_nets {}
    set unpowered 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
          incr unpowered
        } else {
          dict set supply_nets [[$iterm getNet] getName] 1
        }
      }
    }
    set supply_nets [dict keys $supply_nets]
    if {$linked != $instances} {
      fail "$file links $linked instances, the database has $instances"
    }
    if {$unpowered} {
      fail "$file leaves $unpowered supply pins of instances unconnected"
    }
    if {!$failures} {
      puts "HANDOFF read $file: $linked instances, supply nets {[lsort $supply_nets]}, $unpowered supply pins open"
    }
  }
}

if {$failures} {
  puts "HANDOFF $level: $failures failures"
  exit 1
}
puts "HANDOFF $level: $::env(HANDOFF_READ) read back"
