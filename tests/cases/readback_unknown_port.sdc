# ==============================================================================
# readback_unknown_port.sdc : an input budget on a port the block lacks
# ==============================================================================
set_input_delay 330 -clock [get_clocks clk] -max [get_ports sin_parity]
