# The stock tree-step repair runs before the SDC is read with the tree's
# latencies; cts.tcl reads it again and repairs after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SGE_ROOT)/flow/$(DESIGN_NAME)/cts.tcl

# LEAF CLUSTERS
# With the stock diameter one slice leaf gathered ten registers over 35 x
# 32 um, and the pass-through register at its far end saw a clock slew of
# 71.5 ps at typical, against a limit of 60. A leaf now spans at most 20 um.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 24
