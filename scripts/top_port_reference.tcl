# PORT REFERENCE OF THE TOP
# Sign-off times the top with its tiles and planes as blocks, so the top's port budgets count
# from the mean clock arrival at the top's own registers. Read flat, the tiles' registers would
# join that mean, and a scan clock copy that reaches only tiles would get a reference pin that it
# has no register for at the top. The flat and top sessions source this after the sign-off's SDC
# procedures, so that the top's ports keep the top's reference. ::top_blocks lists the instance
# paths whose registers are left out.
proc at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own {}
  dict for {pin corners} $pins {
    set path [sta::get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] in {hsr_tile fakeram7_256x34}} continue
    set inside 0
    foreach block $::top_blocks {
      if {[string first "$block/" $path] == 0} { set inside 1; break }
    }
    if {!$inside} { dict set own $pin $corners }
  }
  if {![dict size $own]} { return [list -clock $name] }

  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  set own_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "at_mean_arrival: $name reaches the top's registers inverted only" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "REFERENCE $name [sta::get_full_name $pin], [dict size $own] of [dict size $pins] registers"
  return [list -clock $name -reference_pin $pin]
}
