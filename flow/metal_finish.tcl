# revision 3: the changed layout, read from the DEF that scripts/metal_wires.py splice wrote, extracted afresh
# and timed at each corner, and saved as the variant's database for the final report and the GDS
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_timing.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
read_sdc $::env(RESULTS_DIR)/6_0_routed.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# the whole layout is extracted again and read for each corner, since extraction in a session that had read the
# routed parasitics timed the changed verdict paths 800 ps slower than a fresh extraction did
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
set moved_slack [report_moved_ends changed]
report_slack changed $::env(RESULTS_DIR)/6_1_metal_failing.txt
if {[report_new_failures $::env(RESULTS_DIR)/6_0_metal_failing_before.txt $::env(RESULTS_DIR)/6_1_metal_failing.txt] > 0
    || $moved_slack < 0} {
  puts "FAIL the changed layout misses timing, which only spares and wires may mend"
  exit 1
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal change complete"
