# Vt moves on the routed database

# Apply the moves that vt_recover.tcl chose for this database
proc vt_move {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "vt_apply: no instance $name"
  }
  # A clock delay cell moved for port skew is dont_touch against resizing
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
  incr ::vt_moved
}

set ::vt_moved 0
source $::env(RESULTS_DIR)/vt_moves.tcl
puts "vt_apply: $::vt_moved cells moved"
