lassign $argv out_dir run
file mkdir $out_dir

# libraries at the slow corner, the cells ahead of the macros because the first one sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# cells
# every flop must have a scan twin (DFFHQN to SDFH), because the layout swaps them in, and flops stay LVT
# the fractional sizes are barred, as in the platform's own flow
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *DFF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# design
set rtl [list rtl/tdf_pkg.sv rtl/tdf_parse_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $rtl} {
    lappend rtl $file
  }
}
# the lane count is a parameter of the top, 16 unless the environment sets another for a trial
if {[info exists ::env(TDF_LANES)]} {
  read_rtl -top tdf -parameter LANES=$::env(TDF_LANES) {*}$rtl
} else {
  read_rtl -top tdf {*}$rtl
}

# registers keep their names and values for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# the unit count keeps every module, while the netlist for layout is flat
if {$run eq "units"} {
  set_keep_hierarchy -all -across
}

# the 1.3 GHz grade synthesizes against its own constraints at 769 ps
set grade ""
if {[info exists ::env(TDF_GRADE)]} {
  set grade $::env(TDF_GRADE)
}
if {$grade eq "fast"} {
  set func_sdc constraints/tdf_fast_func.sdc
  set layout_sdc constraints/tdf_fast_layout.sdc
  set interfaces_sdc constraints/tdf_fast_interfaces.sdc
} elseif {$grade eq "final"} {
  set func_sdc constraints/tdf_func.sdc
  set layout_sdc constraints/tdf_final_layout.sdc
  set interfaces_sdc constraints/tdf_interfaces.sdc
} elseif {$grade eq ""} {
  set func_sdc constraints/tdf_func.sdc
  set layout_sdc constraints/tdf_layout.sdc
  set interfaces_sdc constraints/tdf_interfaces.sdc
} else {
  puts "unknown grade $grade"
  exit 1
}

read_sdc -read_dir /opt/signoff $func_sdc

# the crossing exceptions name flat registers and find nothing in the kept hierarchy, so the count run parts the clocks instead
if {$run eq "units"} {
  set_clock_groups -asynchronous -group core_clk -group fabric_clk
  synthesize
} else {
  synthesize -stages $out_dir/stages
}

# cells by unit
# the configuration path splits into the core's access (engine and counters) and the bus side with its synchronizers
set units {
  u_input "input, FIFO and head queue"
  u_merge merge
  u_outer_parser "outer parser"
  u_shifter shifter
  u_front_parser "front parser"
  u_key_extractor "key extractor"
  u_lanes lanes
  u_terms "terms and verdict"
  u_config_path/u_engine "configuration access"
  u_config_path/u_counters "configuration access"
  u_config_path "AHB slave and crossing"
}

proc unit_of {units name} {
  set path [split $name /]
  foreach depth {2 1} {
    set head [join [lrange $path 0 [expr {$depth - 1}]] /]
    if {[llength $path] > $depth && [dict exists $units $head]} {
      return [dict get $units $head]
    }
  }
  return "top and reset synchronizer"
}

set total 0
set slvt 0
set macros 0
set by_unit [dict create]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  incr total
  if {[string match *_ASAP7_75t_SL $type]} {
    incr slvt
  }
  if {[string match fakeram* $type]} {
    incr macros
  }
  dict incr by_unit [unit_of $units [get_full_name $cell]]
}

set summary [open $out_dir/$run.cells.txt w]
if {$run eq "units"} {
  dict for {unit cells} $by_unit {
    puts $summary [format "%-32s %8d" $unit $cells]
  }
}
puts $summary [format "%-32s %8d" "all cells" $total]
puts $summary [format "%-32s %8d" macros $macros]
puts $summary [format "%-32s %8d (%.1f%%)" SLVT $slvt [expr {100.0 * $slvt / $total}]]
close $summary

report_results > $out_dir/$run.results.txt
report_cell_usage > $out_dir/$run.usage.txt

if {$run eq "units"} {
  exit 0
}

report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_checks -path_count 2000 -format end > $out_dir/endpoints.txt
report_wns > $out_dir/wns.txt
report_check_types > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/tdf.v

# the constraints that the layout reads, beside the netlist
file copy -force $layout_sdc $out_dir/tdf.sdc
file copy -force $interfaces_sdc $out_dir/[file tail $interfaces_sdc]
