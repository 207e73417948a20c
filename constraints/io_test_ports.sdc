# Functional ports in scan modes

# The tester holds the functional inputs steady and does not strobe the functional
# outputs while it shifts and captures, so their paths are bounded by the tester period
# and their hold checks are removed. The inputs count from the tester edge, so that the
# flops they reach are timed.
set tester_period [get_property [get_clocks core_clk] period]
set functional_inputs [get_ports {in_valid in_data[*] in_id[*] in_first in_last out_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {in_ready out_valid out_data[*] out_first out_last reg_ack reg_rdata[*]}]
set_input_delay 0.0 -clock core_clk [get_ports {in_valid in_data[*] in_id[*] in_first in_last out_ready}]
set_input_delay 0.0 -clock reg_clk [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay $tester_period -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay $tester_period -to $functional_outputs
set_false_path -hold -to $functional_outputs
