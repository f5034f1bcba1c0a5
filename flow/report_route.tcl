source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the flow's constraints leave the test controls free, so func mode is set here
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# each corner reads the extracted wires, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    incr physical
  } else {
    incr cells
  }
}
puts "cells $cells, fill and taps $physical"
report_design_area

proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr {$total + $slack}]
    incr failing
  }
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "%s %s: worst %.1f ps, total %.1f ps, %d failing ends" $corner $delay $worst $total $failing]
}

puts "func mode"
foreach corner {slow fast} {
  corner_slack $corner max
  corner_slack $corner min
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_clock_skew -setup -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "routed report complete"
