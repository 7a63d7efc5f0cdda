# ==============================================================================
# zconv_shift.sdc : scan shift mode clocks and port budgets
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks come from the tester at 5 ns. scan_en is left free here, so the
# scan multiplexers and the test enables of the clock gates are timed.
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 150 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk cfg_clk}]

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

# every port 1.5 ns; chain 23 holds the cfg_clk flops
set clk_inputs      {sin_valid sin_data[*] sout_ready tap_valid tap_data[*]}
set clk_outputs     {sin_ready sout_valid sout_data[*] tap_ready}
set cfg_clk_inputs  {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[23]}
set cfg_clk_outputs {reg_ack reg_rdata[*] scan_out[23]}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend clk_inputs  "scan_in\[$chain\]"
    lappend clk_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_arrival     -max 1500 [get_ports $clk_inputs]
set_input_delay  {*}$clk_arrival     -min 0    [get_ports $clk_inputs]
set_output_delay {*}$clk_arrival     -max 1500 [get_ports $clk_outputs]
set_output_delay {*}$clk_arrival     -min 0    [get_ports $clk_outputs]
set_input_delay  {*}$cfg_clk_arrival -max 1500 [get_ports $cfg_clk_inputs]
set_input_delay  {*}$cfg_clk_arrival -min 0    [get_ports $cfg_clk_inputs]
set_output_delay {*}$cfg_clk_arrival -max 1500 [get_ports $cfg_clk_outputs]
set_output_delay {*}$cfg_clk_arrival -min 0    [get_ports $cfg_clk_outputs]

# scan enable reaches flops and clock gates of both clocks
set_input_delay  {*}$clk_arrival     -max 1500 [get_ports scan_en]
set_input_delay  {*}$clk_arrival     -min 0    [get_ports scan_en]
set_input_delay  {*}$cfg_clk_arrival -max 1500 [get_ports scan_en] -add_delay
set_input_delay  {*}$cfg_clk_arrival -min 0    [get_ports scan_en] -add_delay
