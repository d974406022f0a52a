# Back-end settings on top of the block's own configuration

BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(BACKEND_DIR)/config.mk

# Clock tree
# The IHP cells allow a fanout of 8, which binds the tree's leaf clusters too.
# The tree stage is flow/cts_build.tcl, which reads CTS_ARGS whole.
# Buffers every 200 um keep the branches from the hub to 7 levels or so,
# where 100 um gave up to 5.5 ns of insertion delay. The tree builder works
# with sg13g2_buf_16 throughout, and flow/cts_balance.tcl then sizes every
# buffer to its loads and balances the branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -distance_between_buffers 200 -apply_ndr none
export HOLD_SLACK_MARGIN = 0.05
# Setup passes after hold repair would otherwise take out the hold buffers of
# the modes that are not loaded in their session.
export SKIP_BUFFER_REMOVAL = 1
export SKIP_REPORT_METRICS = 1

# Global route
# Repair on the global route's parasitics: in run route-4 the functional
# mode read -3.74 ns there against -0.66 ns estimated after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/grt_repair.tcl

# Detailed route and fill
# The flow's own antenna loop is off. Antenna rounds after detailed routing are
# a stage of their own, each round in a session that writes its database
# (ANTENNA_ROUNDS in flow/route.mk, ECO_ANTENNA_ROUNDS in flow/eco.mk).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
