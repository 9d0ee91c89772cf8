# Power grid of dfe_top, from the cell rails to M9, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, with the supply pins on the M9 straps, where the chip's bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The spine's east-west buses run on M6, so the core keeps its M6 straps at half the usual
# density. The memories get their own, denser M6 below.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps are single wires on the two free tracks between reserved ones, VSS then VDD,
# since the next width in the rules (0.16 um) would cover a reserved track. A 32 nm strap
# has 12.5 ohm/um, so one pair stands in every second free pair. The first pair is on
# tracks 4 and 5, which keeps the last pair clear of the east die edge. The reservation
# itself is added after the grid, because pdngen keeps more than the minimum spacing from
# an obstruction.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$m7_pitch - 0.032}] \
  -pitch [expr {6 * $m7_pitch}] -offset [expr {[lindex $m7_tracks 4] / double($dbu)}]

# M8 and M9 carry power only. Both are at their widest (2.0 um) and closest (1.0 um for
# wires over 1 um), so each net covers a third of the layer.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# An M7 strap ends flush with the outermost M8 strap of its net at the die edge. With the
# default 78 nm pitch the via array then stands 4 nm from the M7 line end, and V7 needs
# 11 nm there. At 80 nm the 25 cuts leave 24 nm at both ends of a 2 um strap.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, fed on their M6 supply pins from the M7 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dfe_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: wide M5 straps across their M4 supply stripes, and M6 at twice the core's
# density, because a 128x64 draws about 50 uA/um2 at the sign-off power
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64 fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}

# The history macro blocks M1 to M4 across the spine, so the east-west buses pass over it
# on M6 and the tile pins beside its ends reach the spine on M5. Its own grid keeps only a
# few M6 straps and narrow M5 straps: wide M5 there (79% of the layer) left global routing
# with overflow in the 3.4 um gaps between its ends and the tiles, and the drop estimate
# with narrow straps is the same (2.18% VDD, 2.11% VSS, worst at the spine ends).
define_pdn_grid -name history -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid history -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid history -layer M6 -width 0.288 -spacing 0.096 -pitch 27.0 -offset 13.5
add_pdn_connect -grid history -layers {M4 M5}
add_pdn_connect -grid history -layers {M5 M6}
add_pdn_connect -grid history -layers {M6 M7} -cut_pitch {0.078 0.078}
