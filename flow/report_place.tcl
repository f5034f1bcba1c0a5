source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the flow's constraints leave the test controls free, so func mode is set here
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
report_design_area

puts "setup at the slow corner, func"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1
}

puts "hold at the fast corner, func"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# congestion of a trial route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose

puts "placed report complete"
