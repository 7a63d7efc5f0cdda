# ==============================================================================
# zconv_3_func.sdc : release 3.0 function mode clocks and port budgets
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 739.8 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 24.5 [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]
set_clock_uncertainty -setup 300  [get_clocks cfg_clk]
set_clock_uncertainty -hold  8    [get_clocks cfg_clk]

# Scan enable is low in function mode, so the scan multiplexers and the
# test enables of the clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports sout_*]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the port registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set cfg_clk_arrival [at_mean_arrival cfg_clk]

# samples in
set_input_delay  {*}$clk_arrival -max 330  [get_ports {sin_valid sin_data[*]}]
set_input_delay  {*}$clk_arrival -min 0    [get_ports {sin_valid sin_data[*]}]
set_output_delay {*}$clk_arrival -max 330  [get_ports sin_ready]
set_output_delay {*}$clk_arrival -min 0    [get_ports sin_ready]

# samples out
set_output_delay {*}$clk_arrival -max 410  [get_ports {sout_valid sout_data[*]}]
set_output_delay {*}$clk_arrival -min 0    [get_ports {sout_valid sout_data[*]}]
set_input_delay  {*}$clk_arrival -max 410  [get_ports sout_ready]
set_input_delay  {*}$clk_arrival -min 0    [get_ports sout_ready]

# tap link
set_input_delay  {*}$clk_arrival -max 285  [get_ports {tap_valid tap_data[*]}]
set_input_delay  {*}$clk_arrival -min 0    [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$clk_arrival -max 285  [get_ports tap_ready]
set_output_delay {*}$clk_arrival -min 0    [get_ports tap_ready]

# register port
set_input_delay  {*}$cfg_clk_arrival -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$cfg_clk_arrival -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_clk_arrival -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_clk_arrival -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Scan ports are idle here and take the general 410 ps budget. Chain 23 holds
# the cfg_clk flops, so its ports count from cfg_clk.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_arrival     -max 410 [get_ports $clk_scan_in]
set_input_delay  {*}$clk_arrival     -min 0   [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival     -max 410 [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival     -min 0   [get_ports $clk_scan_out]
set_input_delay  {*}$cfg_clk_arrival -max 410 [get_ports {scan_in[23]}]
set_input_delay  {*}$cfg_clk_arrival -min 0   [get_ports {scan_in[23]}]
set_output_delay {*}$cfg_clk_arrival -max 410 [get_ports {scan_out[23]}]
set_output_delay {*}$cfg_clk_arrival -min 0   [get_ports {scan_out[23]}]
