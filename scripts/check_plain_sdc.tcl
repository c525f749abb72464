# Timing of the hand-off views

# Read the corner's Liberty, the netlist, the plain SDC and the parasitics
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
} else {
  suppress_message STA 1212
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
puts "check_plain_sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Time as sign-off does, with recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check that every driver with a load has its parasitics. The clock tree's
# dummy loads and a few placement cells drive no net, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "check_plain_sdc: cannot read report_parasitic_annotation"
}
set idle 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    error "check_plain_sdc: $name drives loads without parasitics"
  }
  incr idle
}
if {$idle != $bare || $partial} {
  error "check_plain_sdc: $bare unannotated and $partial partially annotated drivers, $idle of them idle"
}
puts "check_plain_sdc: parasitics on every driver with a load ($idle idle drivers)"

# Check the constraints
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report the worst setup and hold slack with their endpoints
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "check_plain_sdc: no $check path"
  }
  set end [lindex $ends 0]
  if {abs([sta::time_sta_ui [$end slack]] - $slack) > 0.001} {
    error "check_plain_sdc: the worst $check path disagrees with the worst $check slack"
  }
  puts [format "check_plain_sdc: worst %s %.4f ps at %s" $check $slack [get_full_name [$end pin]]]
}

# Report the worst slack from scan_en, which only shift mode leaves free
set scan_enable [get_ports -quiet scan_en]
foreach {side check} {max setup min hold} {
  set ends {}
  if {[llength $scan_enable]} {
    set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "check_plain_sdc: scan_en %s %.4f ps at %s" $check [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end pin]]]
  } else {
    puts "check_plain_sdc: scan_en $check untimed"
  }
}
puts "check_plain_sdc: done"
