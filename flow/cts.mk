# Clock tree

# The fanout limit of 8 binds the tree too, so leaves take 8 registers at
# most. The clock gates and the macros' clock pins form the tree builder's
# macro tree; they are clustered 8 at a time within 300 um, where the default
# took 4 gates from up to 1,569 um apart onto one leaf buffer.
# sg13g2_buf_4 and sg13g2_buf_8 build the tree. With sg13g2_buf_16 alone, the
# latency balancing padded branches with chains of it (3.1 ns mean insertion at
# the slow corner against 2.7, 52,000 um2 more area and 2,037 hold buffers
# against 1,173).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# Release 1.1 (runs/tree.rst): a buffer every 200 um on the trunks, which the clock wires on
# Metal4 and Metal5 carry with slews under 0.1 ns (0.34 ns skew and 1.96 ns
# mean insertion at the tree against 0.38 and 2.24 with 100 um). The tree builder of this OpenROAD is obstruction-aware and balances
# levels without being asked (it reports both flags as obsolete).
export CTS_EXTRA_ARGS ?=
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) \
	-macro_clustering_size 8 -macro_clustering_max_diameter 300 \
	-buf_list {$(CTS_BUF_LIST)} -apply_ndr none $(CTS_EXTRA_ARGS)

# Clock wires: CLOCK_NDR = 1 gives the tree's nets above the leaves (those that
# drive buffers and clock gates, no register) a rule of double width and
# double spacing on Metal4 and Metal5. It is off: with the rule on, the
# incremental global route of the route-stage balancing stopped with
# GRT-0183 (heap underflow during 3D maze routing), and at global route the
# rule moved the mean arrival by 7 ps only (runs/tree.rst).
export CLOCK_NDR ?= 0

# Leaf buffers that drive sinks only are sized down to sg13g2_buf_4 where
# their sinks' slew at the slow corner on placement estimates stays within
# this (clock.tcl); the others keep sg13g2_buf_8.
export CLOCK_LEAF_SIZE_SLEW ?= 0.10

# Branch balancing (clock_balance.tcl): delay buffers for every branch more
# than 60% of a buffer's delay ahead of its clock's latest leaf at the slow
# corner, up to six in a row. The first pass takes 0.15 ns for an
# sg13g2_buf_2 in front of one clock pin, later ones measure it.
export CLOCK_BALANCE_STEP ?= 0.15
export CLOCK_BALANCE_CELL ?= sg13g2_buf_2
export CLOCK_BALANCE_PASSES ?= 6
# A second balancing on the global routes chased the leaves that the split
# there had put behind a buffer: 1,354 more buffers took the skew at global
# route from 0.47 to 0.53 ns and the mean insertion from 2.21 to 2.53 ns
# (runs/tree.rst), so it is off.
export CLOCK_BALANCE_ROUTE ?= 0

# Hold is repaired at the slow and fast corners together. A margin of 0.03 ns
# left nothing at sign-off on a block of this kit.
export HOLD_SLACK_MARGIN = 0.1

# Setup margin at the tree and global route. On the first full pass the
# extracted slack after detailed routing came out 0.07 ns under the global
# route figure once the repair there had rerouted 2,220 nets.
export SETUP_SLACK_MARGIN = 0.1

# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
