source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
set corner $::env(TILE_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

read_db $::env(TILE_DB)

# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                 OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the tile's constraints are
# read without set_driving_cell. Case analysis is left out too, so that scan_en keeps its arcs
# for the test modes.
set source [open $::env(TILE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  lappend kept $line
}
set filtered $views/hsr_tile_views.sdc
set sink [open $filtered w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $filtered

# PARASITICS
source $platform/setRC.tcl
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# Before the tree is built the clock port drives every register, and a propagated clock would
# carry that single net's delay into every arc, so the clock stays ideal until then.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_loads <= 64} {
  set_propagated_clock [all_clocks]
}
puts "tile views: $corner corner, clock port drives $clock_loads pins"

# VIEWS
write_timing_model -library_name hsr_tile_$corner -cell_name hsr_tile $views/hsr_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/hsr_tile.lef
}
