# Top power grid

source [file join [file dirname [info script]] sizes.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, as in the tile
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the spine, channels and margins, one of each rail every 5.4 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 \
  -snap_to_grid -extend_to_boundary

# M8 straps at the layer's widest (2 um) and the least spacing of wide metal, one of each rail every 6 um. Start
# them 3 um from the die edge, so that the lowest bump row and the bottom of the lower tiles have M8 above them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0 \
  -starts_with POWER -extend_to_boundary

# Four M9 straps of a rail under each column of its bumps, 2 um wide (the kit's widest M9) with 3 um gaps, so that
# each has its middle under the 16 um pad. pdngen silently drops an M9 strap closer than about 3 um to the next one
# (1.5 um gaps kept every other strap), and the deck flags M9 only over 4 um, so check_placed.py holds the width.
set vdd_column [lindex [dict get $bump_origin VDD] 0]
set vss_column [lindex [dict get $bump_origin VSS] 0]
set strap_count 4
set strap_gap 3.0
set strap_width 2.0
set strap_span [expr {$strap_count * $strap_width + ($strap_count - 1) * $strap_gap}]
for {set strap 0} {$strap < $strap_count} {incr strap} {
  set offset [expr {$vdd_column - ($strap_span - $strap_width) / 2 + $strap * ($strap_width + $strap_gap)}]
  add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch \
    -spacing [expr {$vss_column - $vdd_column - $strap_width}] -offset $offset \
    -starts_with POWER -extend_to_boundary
}

# Vias, with cut pitches above M6 that keep the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land M7 on the tiles' M6 straps, which are their supply pins. The IR solver feeds a block's current in at the
# middle of each pin strap, so a VDD and a VSS strap of M7 straddle that middle on every tile, and the rest follow
# at 2.7 um. Top signals only cross the tiles, so the straps may take 40% of M7 there.
set tile_pin [lindex [[lindex [[$tile_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set tile_middle [ord::dbu_to_microns [expr {([$tile_pin xMin] + [$tile_pin xMax]) / 2}]]
set tile_strap 0.544
set tile_gap 0.128
set tile_offset [expr {fmod($tile_middle - ($tile_strap + $tile_gap) / 2, 2.7)}]
define_pdn_grid -name tile -macro -cells smp_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $tile_strap -spacing $tile_gap -pitch 2.7 -offset $tile_offset
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

# Cross the SRAMs' M4 rails with M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo "$row_halo $row_halo $row_halo $row_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
