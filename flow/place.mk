# Placement

export PLACE_DENSITY = 0.60
# Timing-driven global placement took clk_core from -0.34 to +0.09 ns at
# placement and used 7% less wire. The chains are stitched after it.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Tie cells shared after global placement (tie_share.tcl): at most 8 pins a
# tie cell, the kit's Liberty default_max_fanout that sign-off holds every
# output to, and each group's pins within a box of 300 um (width plus height).
# Such a net needs at most about 450 um of wire, under 0.1 pF, a third of the
# tie cell's 0.3 pF limit. On the placement of 1.1 the 4,886 tied pins need 612
# tie cells at the fanout bound alone, 627 with the span bound, 654 with
# 200 um and 965 with 80 um. Release 1.0 kept one tie cell per pin.
export TIE_MAX_FANOUT = 8
export TIE_MAX_SPAN = 300

# Spare cells after global placement (spares.tcl, doc/eco.rst, Spare cells):
# clusters of SPARE_MIX with their own tie cells, on a checkerboard lattice of
# SPARE_PITCH um (the reach, width plus height, of its points), with the
# lattice's other points added where SPARE_DENSE_REGISTERS registers of the
# modules where changes are likely lie within reach, and a cluster on each
# register still out of reach. Cluster points stay SPARE_MARGIN um clear of
# the notch, the macros' halos and the core's edge.
export SPARE_MIX = sg13g2_sdfrbp_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_nor3_1 1 \
	sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_inv_1 1 sg13g2_mux2_1 1 \
	sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_antennanp 1
export SPARE_PITCH = 100
export SPARE_MARGIN = 8
export SPARE_DENSE_MODULES = u_segmenter u_burst_logger u_registers u_register_port
export SPARE_DENSE_REGISTERS = 30
