# Kostanay-TEP top, clock-domain crossings and the asynchronous main reset
#
# Every crossing between clk and hclk is bounded by one functional main-clock
# period, measured from the launching register with clock latency ignored. The
# hold checks of these paths have no meaning, because the receiving side takes the
# value through a synchronizer or only once a synchronized handshake says that it
# is stable.
set crossing_bound 7.27

# The pin asserts the main reset asynchronously. In functional mode it reaches the
# main reset synchronizer and, as the main-domain-alive flag, the bridge's hclk
# synchronizer. In shift mode it also reaches every main-domain reset pin through
# the test bypass, so its bound is one period of clk in the mode at hand. It has
# no port budget of its own, since it is bounded here.
set_input_delay {*}$main 0.0 [get_ports rst_n]
set reset_bound [get_property [get_clocks clk] period]
# The bound ends at the pins that check the reset: register inputs and the lanes'
# reset pins. Without -to it would also end at leaves that check nothing: the
# antenna diodes that the router adds on the reset nets, and the bypass mux input
# that test_mode blocks. Their number follows the routing, and a rebuild whose
# router placed one diode fewer counted one endpoint fewer.
set reset_ends [concat [all_registers -data_pins] [get_pins {u_lane_*/rst_n}]]
# Asynchronous assertion of the main reset, released through its synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_ends
# Asynchronous assertion of the main reset, no hold relation to either clock
set_false_path -hold -from [get_ports rst_n] -to $reset_ends

# Bridge request, hclk to the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_register_bridge.request$*}] -to [get_pins {u_register_bridge.u_request_sync.stage1$*/D}]
# Bridge request, synchronized on clk
set_false_path -hold -from [get_cells {u_register_bridge.request$*}] -to [get_pins {u_register_bridge.u_request_sync.stage1$*/D}]

# Bridge acknowledge, clk to the hclk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_register_bridge.acknowledge$*}] -to [get_pins {u_register_bridge.u_acknowledge_sync.stage1$*/D}]
# Bridge acknowledge, synchronized on hclk
set_false_path -hold -from [get_cells {u_register_bridge.acknowledge$*}] -to [get_pins {u_register_bridge.u_acknowledge_sync.stage1$*/D}]

# Address, direction and write data held on hclk while the request is up. The clk
# side copies them two clk edges after the request reaches its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_register_bridge.hold_*}] -to [get_clocks clk]
# Held request words, taken only after the synchronized request
set_false_path -hold -from [get_cells {u_register_bridge.hold_*}] -to [get_clocks clk]

# Read data and error flag held on clk while the acknowledge is up. The AHB slave
# takes them when the synchronized acknowledge arrives.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_register_bridge.bridge_read_data* u_register_bridge.error_hold$*}] -to [get_clocks hclk]
# Held response words, taken only after the synchronized acknowledge
set_false_path -hold -from [get_cells {u_register_bridge.bridge_read_data* u_register_bridge.error_hold$*}] -to [get_clocks hclk]
