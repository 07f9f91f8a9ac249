# Worst setup paths with their start, end and logic levels, counted as the cells that the
# data passes through after the launching pin.
proc report_worst_paths {count} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  puts [format "%-9s %-6s  %-60s %s" slack levels start end]
  foreach path_end $paths {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set cells 0
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
      if {[$pin is_driver] && [$pin instance] ne "NULL"} { incr cells }
    }
    puts [format "%-9.1f %-6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] $cells \
      [get_full_name $start] [get_full_name [lindex $pins end]]]
  }
}

# Share of each threshold voltage among the cells, taps, fill and decap left out.
proc report_vt_share {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} continue
    dict incr counts $vt
    incr total
  }
  dict for {vt count} $counts {
    puts [format "VT %-3s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
}
