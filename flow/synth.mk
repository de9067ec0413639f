# The slow corner drives synthesis and placement. LVT comes first, so flops, ties and
# clock buffers are LVT, and RVT and SLVT are left to mapping and repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The kit's adder map (FAx1, HAxp5) and the generic ABC pass give slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 850

# The stock speed script maps with &nf, which left ripple chains of 15 to 40 gates in
# comparators, counters and adders. The area script's standard-cell mapper (map) maps for
# delay first, and took the placed slack from -164 to -99 ps for 1% fewer cells.
export ABC_AREA = 1

# The beat queue keeps each spilled beat's address and mask in a flop array (256 x 31 bits),
# over the stock guard of 4096 bits for memories built from flops.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

