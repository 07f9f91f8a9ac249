set description_file $::env(SCAN_DESCRIPTION)
set units [$block getDbUnitsPerMicron]

# TILE INSTANCES
# A tile's number is what its tile_id pins are tied to.
set tiles {}
foreach inst $macros {
  set number 0
  foreach bit {0 1 2} {
    set tie ""
    set net [pin_net $inst "tile_id\[$bit\]"]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {[string match TIEHI* $tie]} {
      incr number [expr {1 << $bit}]
    } elseif {![string match TIELO* $tie]} {
      problem "[plain_name [$inst getName]]: tile_id\[$bit\] is not tied"
    }
  }
  set name [plain_name [$inst getName]]
  if {![regexp {^g_tile\[(\d+)\]} $name -> named] || $named != $number} {
    problem "$name is tied to tile number $number"
  }
  if {[dict exists $tiles $number]} {
    problem "$name and [dict get $tiles $number name] are both tied to tile number $number"
  }
  lassign [$inst getLocation] x y
  dict set tiles $number [dict create name $name x [expr {double($x) / $units}] y [expr {double($y) / $units}] \
    orient [$inst getOrient] top_chains {} shift_clock ""]
}

# CHAINS AGAINST THE INTERFACE
# Chains 4t to 4t+3 run through tile t, its chains 0 to 3, on scan_clk<t/2>. The top's own chains
# shift on scan_clk0.
dict for {index chain} $chains {
  lassign [lindex [dict get $chain clocks] 0] test_clock
  set passes [dict get $chain passes]
  if {![dict size $tiles]} continue
  if {![llength $passes]} {
    if {$test_clock ne "scan_clk0"} {
      problem "chain $index of the top shifts on $test_clock, not scan_clk0"
    }
    continue
  }
  if {[llength $passes] != 1} {
    problem "chain $index passes through [llength $passes] tile chains"
    continue
  }
  lassign [lindex $passes 0] tile tile_index first count
  set number ""
  dict for {candidate data} $tiles {
    if {[dict get $data name] eq $tile} {
      set number $candidate
    }
  }
  if {$number eq ""} {
    problem "chain $index runs through $tile, which is no tile instance"
    continue
  }
  set expected_clock scan_clk[expr {$number / 2}]
  if {$index != 4 * $number + $tile_index} {
    problem "chain $index runs through tile $number chain $tile_index, not chain [expr {$index - 4 * $number}]"
  }
  if {$test_clock ne $expected_clock} {
    problem "chain $index through tile $number shifts on $test_clock, not $expected_clock"
  }
  if {$first != 1 || $count != [llength [dict get $chain order]]} {
    problem "chain $index holds flops of the top beside tile $number chain $tile_index"
  }
  set data [dict get $tiles $number]
  dict lappend data top_chains $index
  dict set data shift_clock $test_clock
  dict set tiles $number $data
}
dict for {number data} $tiles {
  if {[llength [dict get $data top_chains]] != [dict size $tile_chains]} {
    problem "tile $number carries [llength [dict get $data top_chains]] of its [dict size $tile_chains] chains"
  }
}

# DESCRIPTION
file delete $description_file
if {[llength $problems]} {
  puts "SCAN description not written: [llength $problems] problems"
  return
}
set database [file normalize $::env(SCAN_DB)]
file mkdir [file dirname $description_file]
set handle [open $description_file w]
puts $handle "# Scan chains of $level. Shift with test_mode 1 and scan_en 1, one bit a rising edge of"
puts $handle "# the chain's clock. Flops are listed from scan_in to scan_out. Inversion 1 means that"
puts $handle "# scan_out shows the complement of the bit that entered scan_in length cycles earlier."
puts $handle "level $level"
puts $handle "database [file tail [file dirname $database]]/[file tail $database]"
puts $handle "sha256 [lindex [exec sha256sum $database] 0]"
puts $handle "scan_enable scan_en 1"
if {[$block findBTerm test_mode] ne "NULL"} {
  puts $handle "test_mode test_mode 1"
}
puts $handle "chains [dict size $chains]"
if {[dict size $tiles]} {
  puts $handle ""
  puts $handle "# tile number, instance, lower left x and y (um), orientation, clock, top chains"
  foreach number [lsort -integer [dict keys $tiles]] {
    set data [dict get $tiles $number]
    puts $handle [format "tile %d %s %.3f %.3f %s %s %s" $number [dict get $data name] [dict get $data x] \
      [dict get $data y] [dict get $data orient] [dict get $data shift_clock] [join [dict get $data top_chains] " "]]
  }
}
puts $handle ""
puts $handle "# chain, scan_in, scan_out, clock, functional domain, length, inversion"
dict for {index chain} $chains {
  lassign [lindex [dict get $chain clocks] 0] test_clock functional_clock
  puts $handle [format "summary %d %s %s %s %s %d %d" $index "scan_in\[$index\]" [dict get $chain scan_out] $test_clock \
    $functional_clock [llength [dict get $chain order]] [dict get $chain inversion]]
}
dict for {index chain} $chains {
  lassign [lindex [dict get $chain clocks] 0] test_clock functional_clock
  puts $handle ""
  puts $handle "chain $index"
  puts $handle "scan_in scan_in\[$index\]"
  puts $handle "scan_out [dict get $chain scan_out]"
  puts $handle "clock $test_clock"
  puts $handle "domain $functional_clock"
  puts $handle "length [llength [dict get $chain order]]"
  puts $handle "inversion [dict get $chain inversion]"
  foreach pass [dict get $chain passes] {
    lassign $pass tile tile_index first count
    puts $handle "segment $first [expr {$first + $count - 1}] $tile chain $tile_index"
  }
  set position 0
  foreach flop [dict get $chain order] {
    puts $handle "flop [incr position] $flop"
  }
}
close $handle
puts "SCAN hand-off description written to $description_file"
