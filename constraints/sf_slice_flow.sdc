source constraints/sf_slice_func.sdc

# SCAN ENABLE
# The flow times scan_en as an ordinary clk input, so that its 7,000 loads
# are buffered and the shift paths get hold repair. Sign-off's modes hold it
# at 0 or 1 by case analysis.
unset_case_analysis [get_ports scan_en]

# SLEW MARGIN
# The specification allows 320 ps of transition. The flow repairs to 280 ps,
# because the routed and extracted slews of the first full run came out up to
# 18 ps above the estimates that repair had worked from.
set_max_transition 280 [current_design]
