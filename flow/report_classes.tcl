source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLASS_STAGE)
load_design $stage.odb $stage.sdc

# the flow's constraints leave the test controls free, so func mode is set here
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# wires as the stage has them: placement, global route, or the extracted routes for each corner
switch $::env(CLASS_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
  default {
    puts "FAIL unknown parasitics $::env(CLASS_PARASITICS)"
    exit 1
  }
}

# worst setup path of each class at the slow corner, and its worst hold at the fast one
proc path_class {name delay args} {
  set scene [expr {$delay == "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
    -slack_max 1e6 {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL class $name finds no path"
    exit 1
  }
  # one path a path group comes back, so the class takes the worst of them
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[$candidate slack] < [$path slack]} {
      set path $candidate
    }
  }
  # the path's pins run from the endpoint back to the clock source, so the launch is the last register clock pin or input port
  set pins [[$path path] pins]
  set end [get_full_name [lindex $pins 0]]
  set start ""
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $pin_name] && [regexp {DFF|SDF|fakeram} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set start $pin_name
    } elseif {[regexp {^[a-z_]+(\[\d+\])?$} $pin_name] && $pin_name ni {core_clk fabric_clk} && $start eq ""} {
      set start $pin_name
    }
  }
  puts [format "class %-30s %-4s %8.1f ps %4d pins  %s -> %s" $name $delay [sta::time_sta_ui [$path slack]] \
    [llength $pins] $start $end]
}

set macros [get_cells -filter "ref_name =~ fakeram*" *]
set gates [get_pins -hierarchical *u_icg/ENA]

path_class "all" max
path_class "S2 to S3 outer parse" max -to [get_pins u_outer_parser.s3_*/D]
path_class "S1 to S2 outer parse" max -to [get_pins u_outer_parser.s2_*/D]
path_class "S4 shifter" max -to [get_pins u_shifter.s4_*/D]
path_class "S5 front parse" max -to [get_pins u_front_parser.s5_*/D]
path_class "S6 key" max -to [get_pins u_key_extractor.s6_*/D]
path_class "S6 select and operator" max -to [get_pins {u_lanes.s6_select*/D u_lanes.s6_operation*/D}]
path_class "S7 lane compare" max -to [get_pins u_lanes.s7_result*/D]
path_class "S8 and S9 terms and verdict" max -to [get_pins {u_terms.s8_*/D u_terms.verdict_*/D}]
path_class "counters" max -to [get_pins u_config_path.u_counters.*/D]
path_class "clock gate enables" max -to $gates
path_class "macro read data" max -from $macros
path_class "macro inputs" max -to $macros
path_class "header input" max -from [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
path_class "hdr_ready output" max -to [get_ports hdr_ready]
path_class "verdict output" max -to [get_ports {verdict_valid verdict_data[*]}]
path_class "bus side endpoints" max -to [get_clocks fabric_clk]
path_class "all" min
path_class "macro inputs" min -to $macros

report_checks -path_delay max -scenes slow -group_path_count 40 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -to [get_pins u_lanes.s7_result*/D] -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -to [get_pins u_outer_parser.s3_*/D] -fields {fanout capacitance slew} -digits 1

puts "class report complete"
