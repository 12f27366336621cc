# Feed points of other bump placements

read_db $::env(FLOORPLAN_ODB)

# Write one feed-point file for each bump list
# Each list holds the chip's bumps where they fall on the slice in one placement, and the pads meet
# the same M9 straps that the floorplan stage built.
foreach placement $::env(BUMP_PLACEMENTS) {
    set ::env(BUMP_PLACEMENT) $placement
    set ::env(BUMPS_CSV) [file join $::env(FEED_DIR) $placement.csv]
    set ::env(POWER_SOURCES) [file join $::env(FEED_DIR) $placement.toml]
    source [file join [file dirname [info script]] feed_points.tcl]
}
