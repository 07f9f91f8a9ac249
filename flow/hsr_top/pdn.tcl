read_db $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD bumps sit at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at (37.5 + 50i, 37.5 + 50j) um
# from the die origin. Each M8 and M9 strap of a net below runs under a column or row of its bumps.
set bump_pitch 50.0
set vdd_first 12.5
set vss_first 37.5
set dense_pitch [expr {$bump_pitch / 3}]

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 reach only the strips and channels around the tiles, and most of the top's current
# is drawn in the south strip. With the first pass's pitches (5.4 um on M5 and M6, 10.8 um on M7)
# sign-off read 3.25% of VDD drop there. On the placed top with the shift IR script, halving
# each pitch cut the strip's drop by 23% on VDD and 37% on VSS.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 is three times denser over the south strip, whose planes draw about ten times the density
# of the logic. Above it the straps follow the bump rows.
set strip_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsr_tile"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set strap 1.6
set dense_start [expr {$vss_first - 2 * $dense_pitch}]
set dense_pairs [expr {int(ceil(($strip_top - $dense_start) / $dense_pitch))}]
set dense_last [expr {$dense_start + $dense_pitch / 2 + ($dense_pairs - 1) * $dense_pitch}]
add_pdn_stripe -grid top -layer M8 -width $strap -starts_with GROUND \
  -offset [expr {$dense_start - $core_y}] \
  -spacing [expr {$dense_pitch / 2 - $strap}] -pitch $dense_pitch -number_of_straps $dense_pairs
set first_row [expr {$vss_first + $bump_pitch * ceil(($dense_last - $vss_first) / $bump_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $strap -starts_with GROUND \
  -offset [expr {$first_row - $core_y}] \
  -spacing [expr {$bump_pitch / 2 - $strap}] -pitch $bump_pitch
# M9 keeps the dense pitch over the whole die, which costs no signal tracks above M7.
add_pdn_stripe -grid top -layer M9 -width $strap -starts_with GROUND \
  -offset [expr {$dense_start - $core_x}] \
  -spacing [expr {$dense_pitch / 2 - $strap}] -pitch $dense_pitch

# TWIN STRAPS
# The planes draw about 16 mW from the south strip's east half, where the nearest VDD bumps stand
# 26 um away, so the current runs along the strip's M8 straps. With one strap a net per dense
# pitch, sign-off read 2.36% of VDD drop at the south-east plane against the top's 2.1%. Every
# M8 strap over the strip and every M9 strap gets a twin of its own net a quarter of the dense
# pitch below it, or to its west, which read 1.91%. The twins start with a power strap, a
# quarter pitch above the first ground strap.
set twin [expr {$dense_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $strap -starts_with POWER \
  -offset [expr {$dense_start + $twin - $core_y}] \
  -spacing [expr {$dense_pitch / 2 - $strap}] -pitch $dense_pitch -number_of_straps $dense_pairs
add_pdn_stripe -grid top -layer M9 -width $strap -starts_with POWER \
  -offset [expr {$dense_start + $twin - $core_x}] \
  -spacing [expr {$dense_pitch / 2 - $strap}] -pitch $dense_pitch

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's own V8 arrays break the wide-wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells hsr_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLANES
define_pdn_grid -name planes -voltage_domains CORE -macro -cells fakeram7_256x34 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid planes -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid planes -layers {M4 M5}
add_pdn_connect -grid planes -layers {M5 M6}

pdngen

write_db $::env(TOP_BUILD)/3_pdn.odb
