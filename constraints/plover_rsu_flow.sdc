# The flow times functional mode with scan_en left free, so that the scan enable reaches every
# scan flop through a buffered tree and the scan paths are timed and repaired as core paths.
# The sign-off modes hold scan_en by case analysis.
source constraints/plover_rsu_func.sdc

# scan enable
# The tester settles scan_en long before the capture edge, so the tree gets the whole period.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]

# fanout
# A fanout limit makes buffering build trees: with slew and capacitance alone, the 23,000
# scan enable pins got a chain of 33 buffers.
set_max_fanout 24 [current_design]
