# Clock arrival by sink group

# Report the mean clock arrival, midway between early and late, of each kind
# of clock sink at every corner: the tiles' registers (the tile pin plus the
# tile's insertion delay from its timing view), the top's registers on the
# ungated tree and behind clock gates, and the SRAM clock pins.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Insertion delay of the tile at each corner, in ps, from its timing views
proc tile_insertion {corner} {
  set view [dict get {slow TILE_SLOW_LIB fast TILE_FAST_LIB} $corner]
  set text [read [open $::env($view)]]
  set values {}
  foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise.scalar. .\\s*values.\"(\[-0-9.\]+)\"" \
      $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Group of a clock pin: tile, sram, gated or ungated
proc clock_group {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "smp_tile"} {
    return tile
  }
  if {$ref eq "fakeram_256x128"} {
    return sram
  }
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      return ungated
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return gated
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}

proc clock_report {label {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set sums {}
  set pins [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -quiet -hierarchical */clk -filter "is_clock"]]
  foreach pin [lsort -unique $pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $ref] && $ref ni {smp_tile fakeram_256x128}} {
      continue
    }
    set group [clock_group $pin]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set clock [get_name [lindex [all_clocks] 0]]
    if {![dict exists $arrival $clock]} {
      continue
    }
    dict for {corner time} [dict get $arrival $clock] {
      set time [expr {1e12 * $time}]
      if {$group eq "tile"} {
        set time [expr {$time + [tile_insertion $corner]}]
      }
      dict lappend sums $group,$corner $time
    }
  }
  foreach key [lsort [dict keys $sums]] {
    set times [dict get $sums $key]
    puts [format "Clock report %s: %-14s %5d sinks, mean %6.1f ps, %6.1f to %6.1f ps" $label $key \
      [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
