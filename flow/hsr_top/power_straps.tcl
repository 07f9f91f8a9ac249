# POWER STRAPS ON M8 AND M9
# Sign-off read 2.36% of VDD drop at the south-east plane against the top's 2.1%. Its nearest VDD
# bumps are 26 um to the west, so the current reaches it along the strip's M8 straps, and with
# M8 and M9 made nearly ideal the shift IR script read a third of the drop. Each net's straps
# are doubled: every M8 strap over the south strip gets a twin of its own net a quarter of the
# dense pitch below it, and every M9 strap one a quarter pitch to its west, each joined to the
# straps of its net above and below by the grid's own via arrays. Neither layer carries signals,
# so the routed top keeps its wires.
proc add_power_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set offset [expr {round(50.0 / 3 / 4 * $dbu)}]
  set strip_top inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hsr_tile"} {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {M7 {} M8 {} M9 {}}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          dict set vias [string range [$via getName] 0 5] $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach key {via7_8 via8_9} {
      if {![dict exists $vias $key]} {
        error "$net_name has no $key array to copy"
      }
    }

    # M8 twins over the strip
    set added_m8 {}
    foreach strap [dict get $straps M8] {
      lassign $strap x0 y0 x1 y1
      if {($y0 + $y1) / 2 >= $strip_top} continue
      set y0 [expr {$y0 - $offset}]
      set y1 [expr {$y1 - $offset}]
      if {$y0 < [$core yMin]} continue
      lappend added_m8 [list $x0 $y0 $x1 $y1]
    }
    # M9 twins over the whole die, from the lowest M8 strap of the net to the highest
    set all_m8 [concat [dict get $straps M8] $added_m8]
    set bottom [tcl::mathfunc::min {*}[lmap strap $all_m8 {lindex $strap 1}]]
    set top [tcl::mathfunc::max {*}[lmap strap $all_m8 {lindex $strap 3}]]
    set added_m9 {}
    foreach strap [dict get $straps M9] {
      lassign $strap x0 y0 x1 y1
      set x0 [expr {$x0 - $offset}]
      set x1 [expr {$x1 - $offset}]
      if {$x0 < [$core xMin]} continue
      lappend added_m9 [list $x0 $bottom $x1 $top]
    }
    set m8 [[ord::get_db_tech] findLayer M8]
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach strap $added_m8 {
      odb::dbSBox_create $swire $m8 {*}$strap STRIPE
    }
    foreach strap $added_m9 {
      odb::dbSBox_create $swire $m9 {*}$strap STRIPE
    }

    # Vias at each crossing that involves a new strap
    set count 0
    foreach m8_strap $all_m8 {
      lassign $m8_strap x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      set new_m8 [expr {$m8_strap in $added_m8}]
      if {$new_m8} {
        foreach m7_strap [dict get $straps M7] {
          lassign $m7_strap a0 b0 a1 b1
          set x [expr {($a0 + $a1) / 2}]
          if {$x < $x0 || $x > $x1 || $y0 < $b0 || $y1 > $b1} continue
          odb::dbSBox_create $swire [dict get $vias via7_8] $x $y STRIPE
          incr count
        }
      }
      foreach m9_strap [concat [dict get $straps M9] $added_m9] {
        if {!$new_m8 && $m9_strap ni $added_m9} continue
        lassign $m9_strap a0 b0 a1 b1
        set x [expr {($a0 + $a1) / 2}]
        if {$x < $x0 || $x > $x1 || $y0 < $b0 || $y1 > $b1} continue
        odb::dbSBox_create $swire [dict get $vias via8_9] $x $y STRIPE
        incr count
      }
    }
    puts "POWER STRAPS $net_name: [llength $added_m8] on M8, [llength $added_m9] on M9, $count via arrays"
  }
}
