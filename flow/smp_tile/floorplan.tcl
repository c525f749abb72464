# Tile outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, each flop counted as the scan flop that replaces it
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $::env(SCAN_FLOP_PATTERN) [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Keep the width and let the height follow the area, in whole row pairs
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(FLOORPLAN_CORE_MARGIN)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set pair [expr {2 * $row_height}]
set core_height [expr {ceil($cell_area / $utilization / $core_width / $pair) * $pair}]
set die_height [expr {$core_height + 2 * $margin}]

# Keep the outline frozen at RTL freeze where one is set. Synthesis moves the
# cell area by a percent or two with any edit of the RTL, which the height
# derived above would follow in whole row pairs.
if {[info exists ::env(FLOORPLAN_DIE_HEIGHT)]} {
  set die_height $::env(FLOORPLAN_DIE_HEIGHT)
  set core_height [expr {$die_height - 2 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: %.1f um2 of cells at %.2f%% in a %.3f x %.3f um core, die %s" \
  $cell_area [expr {100 * $cell_area / $core_width / $core_height}] $core_width $core_height $::env(DIE_AREA)]

# Record the figures for the placement check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization_pct $::env(FLOORPLAN_UTILIZATION)
