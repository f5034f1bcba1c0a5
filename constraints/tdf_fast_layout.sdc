# 1.3 GHz grade: the core clock at 769 ps; otherwise as the 1.2 GHz constraints

# clocks
create_clock -name core_clk -period 769 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan_en and scan_mode get no case analysis here, so that the layout also repairs hold on the shift paths
source [file join [file dirname [info script]] tdf_fast_interfaces.sdc]

# scan_en also reaches the clock gates and chain 15 of the bus side, and the tester changes it only while the clocks are settled
set_max_delay -ignore_clock_latency 769 -from [get_ports scan_en] -to [get_clocks fabric_clk]
# for the same reason scan_en has no hold relation to fabric_clk
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fabric_clk]
