# Power grid of dfe_top, from the cell rails to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The spine's east-west buses run on M6 over every memory, so the core's M6 straps come
# at half the usual density. The top's own cells draw little current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps are single wires on the two free tracks between reserved ones, VSS then VDD,
# since any wider strap would cover a reserved track. The reservation itself is added after
# the grid, because pdngen keeps more than the minimum spacing from an obstruction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$m7_pitch - 0.032}] \
  -pitch [expr {36 * $m7_pitch}] -offset [expr {[lindex $m7_tracks 1] / double($dbu)}]

# M8 and M9 carry power only, in interleaved pairs
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, fed on their M6 supply pins from the M7 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dfe_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: M5 straps across their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64 fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The history macro blocks M1 to M4 across the spine, so the east-west buses pass over it
# on M6. Its own grid keeps only a few M6 straps there.
define_pdn_grid -name history -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid history -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid history -layer M6 -width 0.288 -spacing 0.096 -pitch 27.0 -offset 13.5
add_pdn_connect -grid history -layers {M4 M5}
add_pdn_connect -grid history -layers {M5 M6}
add_pdn_connect -grid history -layers {M6 M7} -cut_pitch {0.078 0.078}
