# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# scan_en and scan_mode get no case analysis here, so that the layout also repairs hold on the shift paths
source [file join [file dirname [info script]] tdf_interfaces.sdc]

# scan_en also reaches the clock gates and chain 15 of the bus side, and the tester changes it only while the clocks are settled
set_max_delay -ignore_clock_latency 833 -from [get_ports scan_en] -to [get_clocks fabric_clk]
# for the same reason scan_en has no hold relation to fabric_clk
set_false_path -hold -from [get_ports scan_en] -to [get_clocks fabric_clk]

# scan_mode selects the reset bypass for a whole test and is held constant by case analysis in both sign-off modes,
# so no signed-off path starts at it; its setup is not timed here, which keeps the repair off the reset tree, and
# its hold still is
set_false_path -setup -from [get_ports scan_mode]
