source $::env(PROJECT_ROOT)/flow/hsr_top/open.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/eco/procs.tcl
open_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports

start_incremental_route
take_snapshot

# COUNTER NETLIST
# The counter synthesized alone, instance by instance. Its port bits are mapped to top nets by
# port_nets; a port bit mapped to "" must have no cell on it but the flops' clock.
proc read_counter {file port_nets} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\(\*[^*]*\*\)} $text {} text
  regsub -all {//[^\n]*} $text {} text
  if {[regexp {\massign\M} $text]} {
    error "the counter netlist has assigns, which this reader does not take"
  }
  regexp {module\s+\S+\s*\(([^)]*)\);(.*)endmodule} $text -> ports body
  set ports [lmap port [split $ports ,] {string trim $port}]
  set cells {}
  foreach {statement master name pins} [regexp -all -inline {([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:\s*\.[A-Za-z0-9_]+\([^()]*\)\s*,?)+)\s*\);} $body] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
      set net [string trim $net]
      if {$net eq ""} continue
      set net [string trimleft $net \\]
      dict set connections $pin $net
    }
    lappend cells [list $master [string trimleft $name \\] $connections]
  }
  set flops 0
  foreach cell $cells {
    lassign $cell master name connections
    if {[string match DFFHQN* $master]} {
      # The scan flop of the same drive and threshold, as the release's scan stage swaps them
      regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt
      set master SDFHx${drive}_ASAP7_75t_$vt
      incr flops
    } elseif {[string match DFF* $master]} {
      error "the counter has a flop without a scan twin: $master"
    }
    set pins {}
    dict for {pin net} $connections {
      if {[dict exists $port_nets $net]} {
        set mapped [dict get $port_nets $net]
        if {$mapped eq ""} {
          if {$pin ne "CLK"} {
            error "counter port bit $net drives [string trimleft $name \\]/$pin but has no top net"
          }
          continue
        }
        dict set pins $pin $mapped
      } elseif {[regsub {\[\d+\]$} $net {}] in $ports} {
        error "counter port bit $net has no top net"
      } else {
        dict set pins $pin "u_visible_count/$net"
      }
    }
    add_cell $master "u_visible_count/[escaped $name]" $pins
  }
  puts "COUNTER [llength $cells] cells, $flops flops, from $file"
}

# The flops of a register, by bit, found by the register's name in front of yosys's cell suffix
proc register_flops {register} {
  set flops {}
  set pattern "^[string map {[ \\[ ] \\] . \\. / /} $register](\\\[(\\d+)\\\])?\\$"
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [plain [$inst getName]] -> bus bit]} {
      dict set flops [expr {$bit eq "" ? 0 : $bit}] $inst
    }
  }
  if {![dict size $flops]} {
    error "no flops of $register"
  }
  return $flops
}

# Follows a flop's D pin back through hold buffers to the cell that computes it
proc logic_driver {flop} {
  set net [pin_net $flop D]
  while 1 {
    set output [driver $net]
    if {$output eq ""} {
      error "nothing drives [$net getName]"
    }
    set inst [$output getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# RELEASED REGISTERS
set hold_data [register_flops u_regs/hold_data]
set core_read_data [register_flops u_regs/core_read_data]
set reg_rdata [register_flops u_regs/reg_rdata]
set hold_address [register_flops u_regs/hold_address]
set hold_write [dict get [register_flops u_regs/hold_write] 0]
set acknowledge [dict get [register_flops u_regs/acknowledge] 0]
set disp_data [register_flops u_resolver/disp_data]
set disp_valid [dict get [register_flops u_resolver/disp_valid] 0]
foreach {register bits} [list hold_data 24 core_read_data 24 reg_rdata 24 hold_address 8 disp_data 32] {
  if {[dict size [set $register]] != $bits} {
    error "$register has [dict size [set $register]] flops, not $bits"
  }
}

# The register port's own selects, read off the released bit 0 of each register
# hold_data:  D = AO21(A1 reg_wdata, A2 start, B NOR2(QN, start))
# reg_rdata:  D = OA21(A1 reg_rdata, A2 complete, B ...)
set hold_cell [logic_driver [dict get $hold_data 0]]
set rdata_cell [logic_driver [dict get $reg_rdata 0]]
if {![string match AO21* [[$hold_cell getMaster] getName]] || ![string match OA21* [[$rdata_cell getMaster] getName]]} {
  error "the register port's selects are not the released AO21 and OA21"
}
set start [pin_net $hold_cell A2]
set complete [pin_net $rdata_cell A2]
set request_seen [find_net u_regs/request_seen]
set acknowledge_n [pin_net $acknowledge QN]
set hold_write_n [pin_net $hold_write QN]
puts "ECO start [$start getName], complete [$complete getName]"

lassign [location [dict get $core_read_data 0]] regs_x regs_y
lassign [location $disp_valid] count_x count_y

# 0x04 DECODES
# The address flops give inverted outputs: 0x04 is bit 2 high and the others low.
set address_n [lmap bit {0 1 2 3 4 5 6 7} {pin_net [dict get $hold_address $bit] QN}]
add_cell INVx1_ASAP7_75t_R u_regs/eco_address_2 [list A [lindex $address_n 2] Y u_regs/eco_address_2] $regs_x $regs_y
add_cell AND4x1_ASAP7_75t_R u_regs/eco_address_high [list A [lindex $address_n 7] B [lindex $address_n 6] \
  C [lindex $address_n 5] D [lindex $address_n 4] Y u_regs/eco_address_high] $regs_x $regs_y
add_cell AND4x1_ASAP7_75t_R u_regs/eco_address_low [list A [lindex $address_n 3] B [lindex $address_n 1] \
  C [lindex $address_n 0] D u_regs/eco_address_2 Y u_regs/eco_address_low] $regs_x $regs_y
add_cell AND2x2_ASAP7_75t_R u_regs/eco_access [list A $request_seen B $acknowledge_n Y u_regs/eco_access] $regs_x $regs_y
add_cell AND3x1_ASAP7_75t_R u_regs/eco_read_count [list A u_regs/eco_address_high B u_regs/eco_address_low \
  C u_regs/eco_access Y u_regs/eco_read_count] $regs_x $regs_y
add_cell NAND3x1_ASAP7_75t_R u_regs/eco_read_count_n [list A u_regs/eco_address_high B u_regs/eco_address_low \
  C u_regs/eco_access Y u_regs/eco_read_count_n] $regs_x $regs_y
# load = access & hold_write & address 0x04. The load crosses to the counter, about 60 um, on a
# path that the crossing's one-period bound times from hold_address: driven by the NOR2x1 itself
# it had 414 ps of slew and missed setup by 144 ps at SS, so a BUFx4 drives the long wire.
add_cell NOR2x1_ASAP7_75t_R u_regs/eco_count_load [list A u_regs/eco_read_count_n B $hold_write_n \
  Y u_regs/eco_count_load_near] $regs_x $regs_y
add_cell BUFx4_ASAP7_75t_R u_regs/eco_count_load_buffer [list A u_regs/eco_count_load_near \
  Y u_regs/count_load] $regs_x $regs_y
add_cell INVx1_ASAP7_75t_R u_regs/eco_complete_n [list A $complete Y u_regs/eco_complete_n] $regs_x $regs_y

# REGISTER BITS 31 TO 24
# New flops take the names of the released bits. The register-domain ones get their clock and
# scan connections below.
set new_register_flops {}
set new_core_flops {}
set flop_master SDFHx1_ASAP7_75t_L
set output_buffers {}
foreach bit {24 25 26 27 28 29 30 31} {
  lassign [location [dict get $hold_data [expr {$bit - 24}]]] x y
  # port buffer for reg_wdata
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL"} { incr index }
  set wdata_port [$block findBTerm "reg_wdata\[$bit\]"]
  if {[$wdata_port getNet] eq "NULL"} {
    $wdata_port connect [odb::dbNet_create $block "reg_wdata\[$bit\]"]
  }
  lassign [location $disp_valid] px py
  set pin_box [[lindex [$wdata_port getBPins] 0] getBBox]
  add_cell BUFx4_ASAP7_75t_L port_buffer_$index [list A [$wdata_port getNet] Y port_buffer_${index}_out] \
    [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]

  # hold_data: loaded on start from reg_wdata
  set hold [add_cell $flop_master [escaped "u_regs/hold_data\[$bit\]\$_DFFE_PP_"] \
    [list D u_regs/eco_hold_data_d_$bit QN u_regs/eco_hold_data_n_$bit] $x $y]
  add_cell NOR2x1_ASAP7_75t_R u_regs/eco_hold_data_keep_$bit [list A u_regs/eco_hold_data_n_$bit B $start \
    Y u_regs/eco_hold_data_keep_$bit] $x $y
  add_cell AO21x1_ASAP7_75t_R u_regs/eco_hold_data_next_$bit [list A1 port_buffer_${index}_out A2 $start \
    B u_regs/eco_hold_data_keep_$bit Y u_regs/eco_hold_data_d_$bit] $x $y
  add_cell INVx3_ASAP7_75t_R u_regs/eco_hold_data_$bit [list A u_regs/eco_hold_data_n_$bit Y "count_value\[$bit\]"] $x $y
  lappend new_register_flops $hold

  # core_read_data: the count's top byte on a read of 0x04, zero on other reads
  lassign [location [dict get $core_read_data [expr {$bit - 24}]]] x y
  set read [add_cell $flop_master [escaped "u_regs/core_read_data\[$bit\]\$_SDFFCE_PN0P_"] \
    [list D u_regs/eco_core_read_data_d_$bit QN u_regs/eco_core_read_data_n_$bit] $x $y]
  add_cell NOR2x1_ASAP7_75t_R u_regs/eco_core_read_data_keep_$bit [list A u_regs/eco_access \
    B u_regs/eco_core_read_data_n_$bit Y u_regs/eco_core_read_data_keep_$bit] $x $y
  add_cell AO21x1_ASAP7_75t_R u_regs/eco_core_read_data_next_$bit [list A1 u_regs/eco_read_count \
    A2 "visible_count\[$bit\]" B u_regs/eco_core_read_data_keep_$bit Y u_regs/eco_core_read_data_d_$bit] $x $y
  lappend new_core_flops $read

  # reg_rdata: loaded on complete from core_read_data, and driving its port through the
  # released port buffer, which drove the tie before
  lassign [location [dict get $reg_rdata [expr {$bit - 24}]]] x y
  set rdata [add_cell $flop_master [escaped "u_regs/reg_rdata\[$bit\]\$_DFFE_PP_"] \
    [list D u_regs/eco_reg_rdata_d_$bit QN u_regs/eco_reg_rdata_n_$bit] $x $y]
  add_cell AOI22x1_ASAP7_75t_R u_regs/eco_reg_rdata_next_$bit [list A1 $complete A2 u_regs/eco_core_read_data_n_$bit \
    B1 u_regs/eco_complete_n B2 u_regs/eco_reg_rdata_n_$bit Y u_regs/eco_reg_rdata_d_$bit] $x $y
  add_cell INVx1_ASAP7_75t_R u_regs/eco_reg_rdata_$bit [list A u_regs/eco_reg_rdata_n_$bit Y u_regs/eco_reg_rdata_$bit] $x $y
  lappend new_register_flops $rdata
  set rdata_port [$block findBTerm "reg_rdata\[$bit\]"]
  set port_driver [[driver [$rdata_port getNet]] getInst]
  dict set output_buffers $bit $port_driver
}

# TIES
# The released port buffers of reg_rdata[31:24] are driven by one tie-low cell, which goes.
set tie_nets {}
dict for {bit buffer} $output_buffers {
  set tie_net [pin_net $buffer A]
  set tie [[driver $tie_net] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "reg_rdata\[$bit\]'s buffer is not driven by a tie"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [find_net u_regs/eco_reg_rdata_$bit]
  dict set tie_nets [$tie_net getName] $tie
}
set removed_cells {}
dict for {name tie} $tie_nets {
  set tie_net [find_net $name]
  if {[llength [$tie_net getITerms]] != 1 || [llength [$tie_net getBTerms]]} {
    error "tie net $name still has loads"
  }
  lappend removed_cells [$tie getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
puts "ECO removed ties: $removed_cells"

# hold_data[23:0] to the counter's load value. The load value crosses from u_regs to the
# counter, about 60 um: an INVx1 there gave 400 to 525 ps of slew on the routed ECO, against the
# limit of 320 ps, so the drivers are INVx3.
for {set bit 0} {$bit < 24} {incr bit} {
  lassign [location [dict get $hold_data $bit]] x y
  add_cell INVx3_ASAP7_75t_R u_regs/eco_hold_data_$bit [list A [pin_net [dict get $hold_data $bit] QN] \
    Y "count_value\[$bit\]"] $x $y
}

# READ OF 0x04 IN THE RELEASED BITS
# The released read mux gives 0 at 0x04, so each core_read_data[23:0] flop takes the count ORed in.
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [dict get $core_read_data $bit]
  set released_d [pin_net $flop D]
  lassign [location $flop] x y
  [$flop findITerm D] disconnect
  add_cell AO21x1_ASAP7_75t_R u_regs/eco_core_read_data_next_$bit [list A1 u_regs/eco_read_count \
    A2 "visible_count\[$bit\]" B $released_d Y u_regs/eco_core_read_data_d_$bit] $x $y
  [$flop findITerm D] connect [find_net u_regs/eco_core_read_data_d_$bit]
}

# COUNTER INPUTS
# The dispatch register's flops give inverted outputs, so the counter reads them through
# inverters of its own, off the port nets.
proc inverted_output {flop name} {
  lassign [location $flop] x y
  add_cell INVx1_ASAP7_75t_R u_visible_count/eco_$name [list A [pin_net $flop QN] Y u_visible_count/$name] $x $y
  return u_visible_count/$name
}
set port_nets [dict create clk "" rst "" load u_regs/count_load disp_ready u_visible_count/disp_ready]
dict set port_nets disp_valid [inverted_output $disp_valid disp_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets "load_value\[$bit\]" "count_value\[$bit\]"
  dict set port_nets "count\[$bit\]" "u_visible_count/count_out\[$bit\]"
}
# Only the entry bits that the counter reads get an inverter.
set handle [open $::env(ECO_COUNTER)]
set counter_text [read $handle]
close $handle
for {set bit 0} {$bit < 32} {incr bit} {
  if {[string first "disp_data\[$bit\])" $counter_text] >= 0} {
    dict set port_nets "disp_data\[$bit\]" [inverted_output [dict get $disp_data $bit] "disp_data\[$bit\]"]
  } else {
    dict set port_nets "disp_data\[$bit\]" ""
  }
}

# disp_ready reaches the counter through a buffer of its own beside the port's buffer.
set ready_port_buffer [[lindex [[[$block findBTerm disp_ready] getNet] getITerms] 0] getInst]
lassign [location $ready_port_buffer] x y
add_cell BUFx4_ASAP7_75t_L u_visible_count/eco_disp_ready [list A [pin_net $ready_port_buffer Y] \
  Y u_visible_count/disp_ready] $x $y

# The core reset comes from the reset buffer nearest the counter.
set core_reset [find_net core_rst]
set reset_net $core_reset
set nearest 1e12
foreach iterm [$core_reset getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  set distance [expr {abs($x - $count_x) + abs($y - $count_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set reset_net [pin_net $inst Y]
  }
}
dict set port_nets rst $reset_net
puts "ECO counter reset from [$reset_net getName]"

set first_counter_cell [llength $added_cells]
read_counter $::env(ECO_COUNTER) $port_nets

# The count crosses back to the register read mux in u_regs, about 60 um: the counter's own
# output gates gave 420 to 480 ps of slew there on the routed ECO, against the limit of 320 ps,
# so a BUFx4 beside the counter drives each bit.
for {set bit 0} {$bit < 32} {incr bit} {
  add_cell BUFx4_ASAP7_75t_R u_visible_count/eco_count_out_$bit \
    [list A "u_visible_count/count_out\[$bit\]" Y "visible_count\[$bit\]"]
}
foreach inst [lrange $added_cells $first_counter_cell end] {
  $inst setLocation [expr {round($count_x * $dbu)}] [expr {round($count_y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_core_flops $inst
  }
}
puts "ECO [llength $added_cells] cells added before placement and repair"

# INITIAL PLACES
# The count flops stand in a block west of the dispatch port registers, so that disp_ready and
# the port-register clock leaves stay short. Every other new cell then moves, a
# number of rounds, to the mean place of the other pins on its nets, with released cells and
# ports held where they are. A counter cell looks only at the counter's side of its nets and a
# register port cell only at its own side, so that the long nets between the two run between
# two compact groups. Nets with many pins (clock, scan, reset, selects) are left out.
set counter_flops [lrange $new_core_flops 8 end]

# The block goes where fill and decap leave the most room within 40 um west of the dispatch
# register, so that the room it takes does not close in on released flops: placed 12 um west of
# it, in the resolver's densest rows, the count flops took all the fill around
# u_resolver/record_tag[48]$_DFF_P_, whose scan input the route then could not reach (DRT-1231).
set window_x 16.0
set window_y 8.0
set fill_area {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  if {$x < $count_x - 40.0 - $window_x || $x > $count_x || abs($y - $count_y) > 10.0 + $window_y} continue
  set key "[expr {int(floor($x))}],[expr {int(floor($y))}]"
  dict incr fill_area $key [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set best_room -1
for {set dx 8.0} {$dx <= 40.0} {set dx [expr {$dx + 2.0}]} {
  for {set dy -10.0} {$dy <= 10.0} {set dy [expr {$dy + 1.08}]} {
    set cx [expr {$count_x - $dx}]
    set cy [expr {$count_y + $dy}]
    set room 0
    for {set gx [expr {int(floor($cx - $window_x / 2))}]} {$gx < $cx + $window_x / 2} {incr gx} {
      for {set gy [expr {int(floor($cy - $window_y / 2))}]} {$gy < $cy + $window_y / 2} {incr gy} {
        if {[dict exists $fill_area "$gx,$gy"]} {
          incr room [dict get $fill_area "$gx,$gy"]
        }
      }
    }
    if {$room > $best_room} {
      set best_room $room
      set anchor_x $cx
      set anchor_y $cy
    }
  }
}
puts [format "ECO count flops at %.1f %.1f um, %.1f um2 of fill and decap within %.0f x %.0f um" \
  $anchor_x $anchor_y [expr {double($best_room) / $dbu / $dbu}] $window_x $window_y]
set index 0
foreach flop $counter_flops {
  set column [expr {$index / 8}]
  set row [expr {$index % 8}]
  $flop setLocation [expr {round(($anchor_x + 2.0 * ($column - 2)) * $dbu)}] \
    [expr {round(($anchor_y + 0.54 * ($row - 4)) * $dbu)}]
  $flop setPlacementStatus PLACED
  incr index
}
proc side {inst} {
  return [expr {[string match u_visible_count/* [plain [$inst getName]]] ? "counter" : "register"}]
}
set added_set {}
set moving {}
foreach inst $added_cells {
  dict set added_set $inst 1
  if {$inst ni $counter_flops} {
    lappend moving $inst
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $moving {
    set own_side [side $inst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 12} continue
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $added_set $other_inst] && [side $other_inst] ne $own_side} continue
        if {$own_side eq "counter" && [string match u_regs/* [plain [$other_inst getName]]]} continue
        lassign [location $other_inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + double([$box xMin]) / $dbu}]
        set sum_y [expr {$sum_y + double([$box yMin]) / $dbu}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    }
  }
}

# CLOCKS
# New flops join the released leaves of their register group, the nearest leaf first and at
# most a few flops a leaf, so that they arrive with the flops beside them. The count flops are
# disp_ready port registers and join the leaves of the dispatch and depth port registers.
proc attach_to_leaves {flops references per_leaf} {
  set leaves {}
  foreach reference $references {
    set leaf [pin_net $reference CLK]
    dict set leaves [$leaf getName] [list $leaf [[driver $leaf] getInst] 0]
  }
  foreach flop $flops {
    lassign [location $flop] x y
    set best ""
    set nearest 1e12
    dict for {name entry} $leaves {
      lassign $entry leaf buffer added
      if {$added >= $per_leaf} continue
      lassign [location $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $name
      }
    }
    if {$best eq ""} {
      error "no leaf left for [$flop getName]"
    }
    lassign [dict get $leaves $best] leaf buffer added
    [$flop findITerm CLK] connect $leaf
    dict set leaves $best [list $leaf $buffer [expr {$added + 1}]]
  }
  dict for {name entry} $leaves {
    lassign $entry leaf buffer added
    if {$added} {
      puts "ECO $added flops on $name"
    }
  }
}
set port_registers [concat [dict values $disp_data] [list $disp_valid] \
  [dict values [register_flops u_resolver/depth_data]] [dict values [register_flops u_resolver/depth_valid]]]
set count_flops [lsort -command {apply {{a b} {expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1}}}} \
  [lrange $new_core_flops 8 end]]
attach_to_leaves $count_flops $port_registers 4
attach_to_leaves [lrange $new_core_flops 0 7] [dict values $core_read_data] 2
attach_to_leaves $new_register_flops [concat [dict values $hold_data] [dict values $reg_rdata]] 3

# SCAN
# Every new flop takes scan_en from the nearest released flop, and joins a chain of its own
# domain: the register flops chain 32, the core flops chains 33 to 35, a few flops each, spliced
# in after a released flop near them. A chain is traced from its scan_in port.
proc nearest_flop {inst candidates} {
  lassign [location $inst] x y
  set best ""
  set nearest 1e12
  foreach candidate $candidates {
    lassign [location $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $candidate
    }
  }
  return $best
}
# The splice goes after the nearest chain flop whose next scan input lies on a flop at least 12 um
# from every new cell, or else on the flop farthest from them (chain 32 lies wholly beside
# u_regs). That input gets a new net, and the kept wires around a released pin beside the new
# cells left it without an access point (DRT-1231 on u_resolver/record_tag[48]$_DFF_P_/SI,
# after which chain 34's flops had been spliced).
proc clearance {inst} {
  lassign [location $inst] x y
  set nearest 1e12
  foreach cell $::added_cells {
    lassign [location $cell] cx cy
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
  }
  return $nearest
}
proc splice {chain_index flops} {
  set chain [chain_flops $chain_index]
  if {[llength $chain] < 2} {
    error "chain $chain_index traced to [llength $chain] flops"
  }
  lassign [location [lindex $flops 0]] x y
  set candidates {}
  foreach flop [lrange $chain 0 end-1] {
    lassign [location $flop] cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $flop]
  }
  set after ""
  set widest -1
  foreach candidate [lsort -real -index 0 $candidates] {
    set flop [lindex $candidate 1]
    set si [chain_next_si [pin_net $flop QN]]
    if {$si eq ""} continue
    set room [clearance [$si getInst]]
    if {$room >= 12.0} {
      set after $flop
      set next_si $si
      break
    }
    if {$room > $widest} {
      set widest $room
      set after $flop
      set next_si $si
    }
  }
  if {$after eq ""} {
    error "chain $chain_index has no flop to splice after"
  }
  # The new flops go between the delay cells of the released link and its next scan input.
  set net [$next_si getNet]
  $next_si disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [pin_net $flop QN]
  }
  $next_si connect $net
  lappend ::opened_cells [$next_si getInst]
  puts "ECO chain $chain_index: [llength $flops] flops after [$after getName], before [[$next_si getInst] getName], [llength $chain] before"
}
set released_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $before_cells [$inst getName]]} {
    lappend released_flops $inst
  }
}
foreach flop [concat $new_register_flops $new_core_flops] {
  [$flop findITerm SE] connect [pin_net [nearest_flop $flop $released_flops] SE]
}
splice 32 $new_register_flops
splice 33 [lrange $new_core_flops 0 7]
splice 33 [lrange $count_flops 0 5]
splice 34 [lrange $count_flops 6 19]
splice 35 [lrange $count_flops 20 end]

# ROOM
index_fill
make_room $added_cells
legalize

# HOLD REPAIR BEFORE THE ROUTE
# The released nets carry their extracted parasitics and the new ones none yet, which leaves
# a new path's hold no better than it will be once routed. New input, crossing and scan paths
# get their delay cells now, with the release's pre-route hold margin; the routed ECO is timed
# again in the next stage. Released nets that the ECO left as they were are kept, so that only
# new paths are repaired.
set ::clock_tree_built 1
load_timing $::env(SDC) $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
puts "ECO timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  }
}
set cells_before_repair {}
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(ECO_PLACED_HOLD_MARGIN) -setup_margin 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "ECO timing after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before_repair [$inst getName]]} {
    lappend hold_cells $inst
  }
}
puts "ECO [llength $hold_cells] hold cells"
if {[llength $hold_cells]} {
  make_room $hold_cells
  legalize
}

tie_supply_pins
global_connect

# ROUTE AND OUTPUTS
# Released cells with a pin that an earlier route of this ECO stopped on for want of an access
# point (DRT-1231) have every net of theirs, and every signal net whose pins span them, routed
# again too, which frees the wires around the pin.
foreach name [list {u_resolver/u_pixel_fifo/g_entry\[4\].word\[21\]$_DFF_P_} {u_resolver/record_tag\[48\]$_DFF_P_}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  lappend opened_cells $inst
  lappend cleared_cells $inst
}
set rerouted [route_changed 12_count]
fill_and_write 12_count $rerouted

# The cells and nets that the ECO made, for the repair stage
set file [open $out/12_count_new.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $file "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {![dict exists $before_nets [$net getName]] && ![$net isSpecial]} {
    puts $file "net [$net getName]"
  }
}
close $file
