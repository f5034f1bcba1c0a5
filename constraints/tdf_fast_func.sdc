# 1.3 GHz grade: the core clock at 769 ps; otherwise as the 1.2 GHz constraints

# clocks
create_clock -name core_clk -period 769 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan is off in functional operation, so the scan muxes and the reset bypass select the functional paths
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] tdf_fast_interfaces.sdc]
