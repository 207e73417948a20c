# Scan ports in operation

# scan_in reaches only the scan inputs of the chains' first flops and scan_out carries the
# chains' last flops, and neither is used outside shift. Both are bounded by one core period
# and their hold checks are removed. scan_in counts from the clock edge, so that the
# chains' first flops are timed.
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay 8.0 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 8.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
