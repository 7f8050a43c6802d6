# Asynchronous reset ports of barbtail_dpa, for every mode

# A reset port only clears reset synchronizers, which release it on their own clock,
# so the port is bounded like a crossing.
set reset_ports [get_ports {lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n core_rst_n trace_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
