# RAW RESETS
# rst_n and cfg_rst_n are asynchronous. Besides their synchronizers they clear
# the handshake outputs directly (req_ready, rsp_valid and binv_valid on rst_n,
# cfg_ack on cfg_rst_n), so every path from them is bounded by one period of
# its own clock instead of being timed against a clock edge. rst_n also clears
# the register port's view of the clk-domain reset on the cfg_clk side, which
# stops a new acknowledge at once.
set clk_period [get_property [get_clocks clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]

# Asynchronous input, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# Asynchronous input, bounded to one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports cfg_rst_n]

# REGISTER PORT CROSSINGS
# Request and acknowledge levels cross through two-flop synchronizers, and the
# captured address, data and held read data are qualified by them. One clk
# period bounds the skew between a level and the data it qualifies.

# cfg_clk to clk crossing, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# clk to cfg_clk crossing, bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
