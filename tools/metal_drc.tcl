# revision 3's changed layout (METAL_DEF) against the router's design rules, with laypnr's own checks: the
# wiring's opens, dead ends and overlaps are counted and listed, and every rule violation fails the stage
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
puts "metal wiring: [check_wiring -verbose] faults"
drt::check_drc -output_file $::env(METAL_DRC_REPORT) -fixed_pairs on -fixed_pairs_spacing on
