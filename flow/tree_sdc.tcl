# The committed SDC is read again at each stage after the tree, because the copy that the flow
# writes out has no derates and no case analysis. With the tree built, its port budgets count
# from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PLOVER_SDC)
set_propagated_clock [all_clocks]

# scan enable
# The tester changes scan_en only between shift and capture, with the clocks held, so it has
# no hold check. Timed for hold from an input delay of zero, each of its 22,000 pins missed by
# the clock's insertion delay, 500 ps, and would have taken a delay chain.
set_false_path -hold -from [get_ports scan_en]
