# Flat timing of one mode and corner

set run_dir $::env(FLAT_RUN_DIR)
set top $::env(FLAT_TOP)
set tile_cell $::env(FLAT_TILE_CELL)
set started [clock seconds]

proc step {text} {
  set memory ""
  catch {
    regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> kilobytes
    set memory [format "  (%.1f GB)" [expr {$kilobytes / 1048576.0}]]
  }
  puts [format "flat: %5d s  %s%s" [expr {[clock seconds] - $::started}] $text $memory]
  flush stdout
}

# Read the cells of this corner alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
step "read [llength $::env(FLAT_LIBS)] Liberty files"

# Link the top with the tile's own netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# Find the tile instances and check that the tile's netlist filled them
set tiles {}
foreach cell [get_cells -filter "ref_name == $tile_cell" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  error "$top holds no instance of $tile_cell"
}
set tile_cells [llength [get_cells [lindex $tiles 0]/*]]
step "linked $top: [llength $tiles] instances of $tile_cell, $tile_cells cells in [lindex $tiles 0]"
puts "flat: tiles [llength $tiles] [join $tiles ,]"
puts "flat: cells_per_tile $tile_cells"

# Read the top's wires first, since a net read at the top replaces every piece of it that a tile added
read_spef $::env(FLAT_TOP_SPEF)
step "read $::env(FLAT_TOP_SPEF)"
set skipped $::env(FLAT_SKIP_TILE_SPEF)
foreach tile $tiles {
  if {$tile in $skipped} {
    step "not reading the tile parasitics of $tile"
    continue
  }
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
step "read the tile parasitics into [expr {[llength $tiles] - [llength $skipped]}] instances"

# List every driver whose net lacks parasitics
report_parasitic_annotation -report_unannotated > $run_dir/annotation.rpt
step "wrote annotation.rpt"

# Count the loads of each unannotated driver. Dummy clock loads and buffers whose loads were
# removed drive nothing, so the extractor writes no wires for them.
set report [open $run_dir/annotation.rpt]
set loads [open $run_dir/unannotated_loads.txt w]
set section ""
while {[gets $report line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[catch {sta::get_port_pin_error pin $name} pin]} {
    puts $loads "$name unresolved"
    continue
  }
  set net [$pin net]
  puts $loads "$name [expr {$net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]"
}
close $report
close $loads
step "wrote unannotated_loads.txt"

# Constrain it as the routed top, or with ideal clocks for a database without a clock tree
if {$::env(FLAT_IDEAL_CLOCKS)} {
  set ::clock_tree_built 0
  read_sdc $::env(FLAT_SDC)
  step "read $::env(FLAT_SDC) with ideal clocks"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  step "read $::env(FLAT_SDC) with propagated clocks"
}

# Report the worst paths of each kind
set path_count $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $run_dir/setup.rpt
step "wrote setup.rpt"
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $run_dir/hold.rpt
step "wrote hold.rpt"

# Write the slack figures
set figures [open $run_dir/figures.txt w]
puts $figures "endpoints [sta::endpoint_count]"
foreach {check side} {setup max hold min} {
  puts $figures [format "%s_wns %.2f" $check [worst_slack -$side]]
  puts $figures [format "%s_tns %.2f" $check [total_negative_slack -$side]]
  puts $figures "${check}_violators [sta::endpoint_violation_count $side]"
}

# Time the scan enable's tree alone, into the tiles too, where the mode leaves it free
set scan_enable [get_ports -quiet scan_en]
foreach {check side} {setup max hold min} {
  set ends {}
  if {[llength $scan_enable]} {
    set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set slack [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : 1e30}]
  puts $figures [format "scan_enable_%s_wns %.2f" $check $slack]
}
close $figures
step "wrote figures.txt"
puts "flat: done"
