# Every third M7 track over the whole die is kept free for the neighbouring subcarriers'
# buses. The obstruction is one wire wide, so the tracks beside it stay usable.
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]

for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
}
utl::info FLW 903 "reserved [expr {([llength $tracks] + 2) / 3}] of [llength $tracks] M7 tracks"
