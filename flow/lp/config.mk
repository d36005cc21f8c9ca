# Release 1.2 keeps release 1.0's floorplan and flow, and changes the clock gates and the clock tree
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# PLACE
# No enable net has more than 85 registers, so each enable net and clock keeps one gate
export PRE_GLOBAL_PLACE_TCL = $(NUC_ROOT)/flow/lp/gate_merge.tcl
export GATE_MERGE_LIMIT = 256

# CLOCK TREE
# A strong trunk for the insertion delay, and small buffers at the leaves, where most of the tree's
# cells and power are
export CTS_ARGS = -sink_clustering_size 8 -tree_buf sg13g2_buf_16 \
  -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4} $(LAYOUT_CTS_ARGS)
export POST_CTS_TCL = $(NUC_ROOT)/flow/lp/post_cts.tcl
