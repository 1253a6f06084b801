# Routing

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Clock nets are routed on Metal4 (vertical) and Metal5 (horizontal), whose
# resistance per um is a quarter of Metal2's and 40% of Metal3's (the
# platform's layer values), and the estimates use those layers for clock
# wires (set_rc.tcl).
export CLOCK_MIN_LAYER ?= Metal4
export CLOCK_MAX_LAYER ?= Metal5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Plain fill only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Slew, capacitance and timing repaired again on extracted parasitics after
# detailed routing, and the changed nets routed again
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Clock leaves split to the slew limit, branches balanced, then slew,
# capacitance and timing repaired again on global-route parasitics, ahead of
# detailed routing. Without the stock repair ahead of it (SKIP_INCREMENTAL_
# REPAIR) the first estimate of this script stopped with EST-0104.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# Slow clock leaves at global route: split (the far group behind a buffer of
# its own) or upsize (a sg13g2_buf_16 for the leaf's sg13g2_buf_8)
export CLOCK_LEAF_FIX ?= split

# Clock-tree slew repaired at the typical corner on extracted parasitics:
# repeaters on long clock wires, the changed nets routed again
export PRE_FILLCELL_TCL = $(FLOW_DIR)/clock_repair.tcl

# Capacitance scale of each corner's copy of the extraction after routing
# (corner_spef.tcl): as sign-off reads its slow and fast corners
export EXTRACT_CAP_SCALE = slow 1.12 fast 0.88 typ 1
