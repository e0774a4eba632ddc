# ------------------------------------------------------------------------------
# reserve_tracks.tcl
# Routing obstructions on the chip's M7 tracks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

set tracks [$block findTrackGrid $m7]
if {$tracks eq "NULL" || [$tracks getNumGridPatternsX] != 1} {
    error "reserve_tracks.tcl: expected one vertical M7 track pattern"
}
lassign [$tracks getGridPatternX 0] first_track track_count track_pitch

# Every third track from the first one of the die, over the full die height.
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set index 0} {$index < $track_count} {incr index 3} {
    set x [expr {$first_track + $index * $track_pitch}]
    odb::dbObstruction_create $block $m7 \
        [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "reserve_tracks.tcl: $reserved M7 tracks reserved, [expr {3 * $track_pitch / double($dbu)}] um apart"
