# Tile pins on the south edge

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# Group the scan inputs at the east end and the scan outputs at the west end.
# The top threads its chains through the tiles from the east, so each tile's
# outputs face the next tile's inputs across the channel.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_in "$::env(SCAN_IN_PORT)\[$chain\]"
  lappend scan_out "$::env(SCAN_OUT_PORT)\[$chain\]"
}
set_io_pin_constraint -pin_names $scan_out -region bottom:0-6 -group -order
set_io_pin_constraint -pin_names $scan_in \
  -region [format "bottom:%.2f-%.2f" [expr {$die_width - 6}] $die_width] -group -order

# Fix the clock pin on the M5 track nearest the middle of the edge, under the
# centre of the tile's tree and above the top's branch for this tile column
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set dbu [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid $layer] getGridX]
set middle [lindex $tracks [expr {[llength $tracks] / 2}]]
set middle [expr {double($middle) / $dbu}]
set width [expr {double([$layer getWidth]) / $dbu}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] \
  -pin_size [list $width [expr {3.5 * $width}]] -force_to_die_boundary

# Keep every other pin on the same edge, next to the registers it feeds
set_io_pin_constraint -direction INPUT -region bottom:*
set_io_pin_constraint -direction OUTPUT -region bottom:*
