# 1.3 GHz grade, scan shift: as in the 1.2 GHz shift mode, with the grade's crossing bounds

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# the tester holds both high while it shifts, so the flops take scan_in and the pin drives the resets
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] tdf_fast_interfaces.sdc]
