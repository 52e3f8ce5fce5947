# ds_fec functional mode

set core_period 888.8
set cfg_period 5000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10% because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold scan_enable low, because functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_enable]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Subcarrier port
set subcarrier_inputs [get_ports {sc_valid sc_i* sc_q* sc_reliability* sc_profile* sc_index* sc_cw_start sc_cw_info_bits*}]
set_input_delay {*}$core_outside -max 355 $subcarrier_inputs
set_input_delay {*}$core_outside -min 0 $subcarrier_inputs
set_output_delay {*}$core_outside -max 355 [get_ports sc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sc_ready]

# MAC port
set_input_delay {*}$core_outside -max 445 [get_ports mac_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mac_ready]
set mac_outputs [get_ports {mac_valid mac_data* mac_first mac_last mac_corrected* mac_failed mac_info_bits*}]
set_output_delay {*}$core_outside -max 445 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# Through bus
set_input_delay {*}$core_outside -max 490 [get_ports thru_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports thru_in_*]
set_output_delay {*}$core_outside -max 445 [get_ports thru_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports thru_out_*]

# Register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 2500 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2500 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 355 [concat [get_ports scan_enable] $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat [get_ports scan_enable] $core_scan_in]
set_output_delay {*}$core_outside -max 355 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 355 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay {*}$core_outside -max 355 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 355 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Bound the reset pins to two core periods and drop their hold check. Both are
# asynchronous to every clock and are sampled only by the reset synchronizers.
# After the tree their input delay counts from the mean clock arrival (about
# 640 ps on core_clk), so one period would leave the pin's own wire no room.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Bound every path between the two clocks to one core period and drop its hold
# check. The clocks are asynchronous, and each crossing is either a two-flop
# synchronizer or data that the handshake holds stable while its request is up.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
