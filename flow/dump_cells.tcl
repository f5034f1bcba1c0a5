set odb_file $::env(ODB_FILE)
if {![file readable $odb_file] || [catch {read_db $odb_file} message]} {
  puts "FAIL cannot read $odb_file"
  exit 1
}
set block [ord::get_db_block]
if {$block == "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL $odb_file holds no instances"
  exit 1
}

# one line an instance: name, master and kind
set stream [open $::env(CELLS_FILE) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller]} {
    set kind filler
  } elseif {[$master isBlock]} {
    set kind block
  } elseif {$type == "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ENDCAP* $type]} {
    set kind endcap
  } else {
    set kind cell
  }
  puts $stream "[$inst getName] [$master getName] $kind"
  incr count
}
close $stream
puts "cells dump: $count instances of $odb_file in $::env(CELLS_FILE)"
