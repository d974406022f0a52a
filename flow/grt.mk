# Global route with its repair sessions and the route gate

# Global routing repairs setup in the functional mode (the flow's own step).
# The sessions after it repair the other modes' setup on global route
# parasitics, each routing the design globally again, because placement
# estimates missed the routed figure by 1.4 ns (run cts-7 against
# signoff-2). Slew and capacitance go first, because buffers that
# repair_design put on the drain's search select after the setup pass cost it
# 1.1 ns in a trial. The last setup session routes the clock nets for the
# last time, and the clock antenna pass puts their diodes in on that route.
#
# From there on every session reads the route of the one before and routes
# only the nets it changes (flow/grt_repair_mode.tcl). A full route in each
# hold session undid the antenna pass (0 nets over the ratio after it, 536
# to 565 after each hold session in release 1.2) and routed the clock nets
# again under repaired hold paths. Hold comes after setup, so that no later
# route of the clock nets undoes it: on route-9 a setup session after the
# hold sessions took the channels' BIST compare from +0.05 back to -0.197 ns.
# Each mode's setup is first timed at the slow corner (kind table,
# flow/setup_table.tcl), then each mode's hold is repaired at each corner
# alone, with a guard that keeps hold cells off the endpoints and cell
# outputs whose setup some mode cannot spare (flow/hold_guard.tcl). The
# tables are timed again after every hold session that added cells, so that
# the next session's guard sees them: with tables from before the first
# session, an endpoint with 2.0 ns could take one cell in func and two more
# in capture and end below zero. With both corners in one session the timer
# gives the fast corner slow delays on part of the tree and hides hold
# misses: on a copy of route-9 the capture session with both corners ended at
# -0.127 ns in its own timing, and the gate, with the fast corner alone, read
# -0.221 ns on stage B's copies into the channels. One corner a session also
# times clk_div2 as sign-off does, so the divided clock needs no sessions of
# its own here.
#
# The signal nets that the hold cells changed get their diodes after the last
# hold session. The tables are then timed again, and a second round of hold
# sessions repairs whatever endpoint the diodes reopened.
GRT_HOLD_STEPS = func:hold:slow mbist:hold:slow shift:hold:slow capture:hold:slow \
	func:hold:fast mbist:hold:fast shift:hold:fast capture:hold:fast
GRT_TABLE_STEPS = func:table:slow mbist:table:slow shift:table:slow capture:table:slow
GRT_REPAIR_STEPS = func:design:slow func:setup:slow mbist:setup:slow capture:setup:slow \
	func:setup:slow capture:setup:slow func:clock_antenna:slow \
	$(GRT_TABLE_STEPS) $(GRT_HOLD_STEPS) \
	func:antenna:slow $(GRT_TABLE_STEPS) $(GRT_HOLD_STEPS)
GATE_MODES = func mbist shift capture

# Setup sessions keep a margin for what the estimate still misses at sign-off's
# RC: on route-6 the local paths (bitmap search, drain pointer) landed 0.22 to
# 0.42 ns below their estimate (make correlation, runs/route-6.rst), so the
# margin is the largest of them, rounded up. Hold sessions keep no setup
# margin, so that it does not hold back hold cells.
GRT_SETUP_MARGIN = 0.45
GRT_HOLD_MARGIN = 0.05

# The route gate times every mode at each corner alone on the final global
# route and writes 5_1_grt_gate.rpt. In a working build a miss stops the build
# before detailed routing; make signoff exports ROUTE_GATE_STOP=0 and goes on.
ROUTE_GATE_STOP ?= 1
ROUTE_GATE = tclsh $(CURDIR)/flow/route_gate.tcl $(BACKEND_REPORTS)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	rm -f $(BACKEND_REPORTS)/setup_table_grt_stale $(RESULTS)/5_1_grt.segs
	$(BACKEND_ORFS) do-5_1_grt
	step=1; for entry in $(GRT_REPAIR_STEPS); do \
		set -- $$(echo $$entry | tr : ' '); \
		if [ $$2 = table ]; then \
			$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_table.tcl CORNERS=$$3 SIGNOFF_MODE=$$1 \
				SETUP_TABLE_STAGE=grt RUN_LOG_NAME_STEM=5_1_$${step}_table_$$1_$$3 || exit 1; \
		else \
			$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair_mode.tcl CORNERS="$$(echo $$3 | tr _ ' ')" \
				RUN_LOG_NAME_STEM=5_1_$${step}_repair_$$1_$$2_$$3 SIGNOFF_MODE=$$1 \
				SETUP_SLACK_MARGIN=$$([ $$2 = setup ] && echo $(GRT_SETUP_MARGIN) || echo 0) \
				HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) REPAIR_KIND=$$2 REPAIR_STEP=$$step || exit 1; \
		fi; \
		if [ -f $(BACKEND_REPORTS)/setup_table_grt_stale ]; then \
			rm $(BACKEND_REPORTS)/setup_table_grt_stale; \
			for mode in $(GATE_MODES); do \
				$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_table.tcl CORNERS=slow SIGNOFF_MODE=$$mode \
					SETUP_TABLE_STAGE=grt RUN_LOG_NAME_STEM=5_1_$${step}_table_$${mode}_after || exit 1; \
			done; \
		fi; \
		step=$$((step + 1)); \
	done
	rm -f $(BACKEND_REPORTS)/5_1_grt_gate.rpt $(BACKEND_REPORTS)/5_1_grt_antennas.txt $(BACKEND_REPORTS)/5_1_grt_slew_*.txt
	for mode in $(GATE_MODES); do \
		for corner in slow fast; do \
			$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_gate.tcl CORNERS=$$corner SIGNOFF_MODE=$$mode \
				RUN_LOG_NAME_STEM=5_1_gate_$${mode}_$$corner || exit 1; \
		done; \
	done
	$(ROUTE_GATE)
