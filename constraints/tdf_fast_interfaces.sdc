# 1.3 GHz grade: the crossing and reset bounds at one core period of 769 ps; otherwise as the 1.2 GHz constraints

# drive and load at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.898 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# header port
# the neighbor's delays stay as at 1.2 GHz, which is stricter than the grade's scaled budgets of 346, 383 and 309 ps
set header_inputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
set_input_delay {*}$core_outside -max 375 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 415 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# verdict port
set verdict_outputs [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_outside -max 335 $verdict_outputs
set_output_delay {*}$core_outside -min 0 $verdict_outputs

# AHB-Lite port and its bus reset
set bus_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n}]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1100 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 1100 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# scan chains 0 to 14 shift on core_clk, chain 15 on fabric_clk
for {set chain 0} {$chain < 16} {incr chain} {
  set outside [expr {$chain < 15 ? $core_outside : $fabric_outside}]
  set_input_delay {*}$outside -max 250 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 250 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan controls, held by case analysis in the sign-off modes
# the tester changes them well clear of a clock edge, so the earliest arrival equals the latest
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 250 $scan_controls
set_input_delay {*}$core_outside -min 250 $scan_controls

# core reset
# core_rst_n is asynchronous at the pin and is taken by the reset synchronizer, or by the bypass in scan mode
set_max_delay -ignore_clock_latency 769 -from [get_ports core_rst_n]
# no clock launches core_rst_n, so it has no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# configuration path crossings
set core_sync_inputs [get_pins {u_config_path.u_request_sync.first_stage*/D u_config_path.u_flush_sync.first_stage*/D}]
set bundle_inputs [get_pins u_config_path.u_engine.bundle_*/D]
set fabric_sync_inputs [get_pins {u_config_path.u_acknowledge_sync.first_stage*/D u_config_path.u_flush_answer_sync.first_stage*/D u_config_path.u_running_sync.first_stage*/D}]
set read_data_inputs [get_pins u_config_path.u_slave.ahb_hrdata*/D]

# request and flush enter the core through synchronizers, and one core period keeps their skew below a cycle
set_max_delay -ignore_clock_latency 769 -from [get_clocks fabric_clk] -to $core_sync_inputs
# the clocks are asynchronous, so the synchronizers have no hold relation to the bus side
set_false_path -hold -from [get_clocks fabric_clk] -to $core_sync_inputs

# the bundle is held still while request is high, and the core copies it two cycles after the request's first stage
set_max_delay -ignore_clock_latency 769 -from [get_clocks fabric_clk] -to $bundle_inputs
# the bundle does not change around the copy, so it has no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to $bundle_inputs

# acknowledge, flush answer and the running flag enter the bus side through synchronizers
set_max_delay -ignore_clock_latency 769 -from [get_clocks core_clk] -to $fabric_sync_inputs
# the clocks are asynchronous, so the synchronizers have no hold relation to the core
set_false_path -hold -from [get_clocks core_clk] -to $fabric_sync_inputs

# read data is held still while acknowledge is high, and the slave takes it two fabric cycles after the first stage
set_max_delay -ignore_clock_latency 769 -from [get_clocks core_clk] -to $read_data_inputs
# read data does not change around the capture, so it has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $read_data_inputs
