# Clock tree, routing, GDS and sign-off, on the placed database of FLOW_VARIANT

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
BACKEND_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

# Wall time of every stage, appended to one table for the build
STAGE_TIME = sh $(CURDIR)/flow/stage_time.sh $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/stage_times.txt

BACKEND_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: cts route finish eco gds signoff picture
.DELETE_ON_ERROR:

# The tree stage builds the tree, sizes its buffers and balances its
# branches. The clock pins that sit ahead of a local tree of their own are
# then tapped, and the group means brought together in functional mode and
# in capture (flow/cts_groups.tcl). The divider is tapped on a feed of its
# own from the group 3 mux (flow/cts_taps.tcl), in a session with the slow
# corner alone, because with
# both corners loaded the timer read the divider's output slew as 0.85 ns
# where one corner gives 0.11 ns. The modes are then repaired in turn, setup
# in a session with the slow corner alone. Setup is repaired in the
# functional, capture and shift modes first (shift times the scan_en and
# scan-mode reset trees, which the functional mode holds constant). Hold is
# then repaired in every mode with both corners loaded (slow_fast), so that
# hold cells keep off paths whose setup the slow corner needs: in run cts-5,
# hold repaired at the fast corner alone took capture setup from 0.00 to
# -1.98 ns and functional setup to -2.25 ns. Those sessions leave out the
# divided clock's hold checks, which a fast-corner session (div2hold) takes
# alone (flow/divided_hold.tcl). Every mode gets a last slow pass, paths
# between a pad and a register get delay cells of their own where
# repair_timing leaves a hold miss (flow/cts_port_hold.tcl), and clock nets
# that repair left with more than eight loads are split. The last step holds
# every clock cell in place for the legalizations after the tree
# (flow/cts_hold_cells.tcl).
REPAIR_STEPS = func:taps:slow func:groups:slow capture:groups:slow func:setup:slow capture:setup:slow \
	shift:setup:slow func:hold:slow_fast \
	shift:hold:slow_fast capture:hold:slow_fast mbist:hold:slow_fast func:div2hold:fast mbist:div2hold:fast \
	func:ports:fast shift:ports:fast capture:ports:fast shift:all:slow capture:all:slow mbist:all:slow \
	func:all:slow capture:hold:slow_fast func:hold:slow_fast func:ports:fast func:all:slow func:unchain:slow \
	func:size:slow func:fanout:slow func:firm:slow

cts: place
	$(STAGE_TIME) cts $(MAKE) $(RESULTS)/4_cts.odb
	$(STAMPS) record $(RESULTS)

# The chain works on 4_repair.odb, and 4_cts.odb appears only at its end.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_build.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_repair.odb
	step=3; for entry in $(REPAIR_STEPS); do \
		set -- $$(echo $$entry | tr : ' '); \
		$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl CORNERS="$$(echo $$3 | tr _ ' ')" \
			RUN_LOG_NAME_STEM=4_$${step}_repair_$$1_$$2_$$3 SIGNOFF_MODE=$$1 \
			REPAIR_KIND=$$2 REPAIR_STEP=$$step || exit 1; \
		step=$$((step + 1)); \
	done
	cp $(RESULTS)/4_1_cts.sdc $(RESULTS)/4_cts.sdc
	cp $(RESULTS)/4_repair.odb $@

# Global route and detailed route are recorded apart, so that a build that
# the route gate stopped goes on from the global route it already has.
route: cts
	$(STAGE_TIME) grt $(MAKE) $(RESULTS)/5_1_grt.odb
	$(STAMPS) record $(RESULTS)
	$(STAGE_TIME) route $(MAKE) $(RESULTS)/5_route.odb
	$(STAMPS) record $(RESULTS)

# Global routing repairs setup in the functional mode (the flow's own step).
# The sessions after it repair the other modes' setup on global route
# parasitics, each routing the design globally again, because placement
# estimates missed the routed figure by 1.4 ns (run cts-7 against
# signoff-2). Slew and capacitance go first, because buffers that
# repair_design put on the drain's search select after the setup pass cost it
# 1.1 ns in a trial. Antenna diodes go in on the global routes.
#
# Hold comes last, so that no later route of the clock nets undoes it: on
# route-9 a setup session after the hold sessions took the channels' BIST
# compare from +0.05 back to -0.197 ns. Each mode's setup is first timed at
# the slow corner (kind table, flow/setup_table.tcl), then each mode's hold is
# repaired at each corner alone, with a guard that keeps hold cells off the
# endpoints and cell outputs whose setup some mode cannot spare
# (flow/hold_guard.tcl). The tables are timed again after every hold session
# that added cells, so that the next session's guard sees them: with tables
# from before the first session, an endpoint with 2.0 ns could take one cell
# in func and two more in capture and end below zero. With both corners in
# one session the timer gives the fast corner slow delays on part of the tree
# and hides hold misses: on a copy of route-9 the capture session with both
# corners ended at -0.127 ns in its own timing, and the gate, with the fast
# corner alone, read -0.221 ns on stage B's copies into the channels. One corner a session also times clk_div2
# as sign-off does, so the divided clock needs no sessions of its own here.
GRT_REPAIR_STEPS = func:design:slow func:setup:slow mbist:setup:slow capture:setup:slow \
	func:setup:slow capture:setup:slow func:antenna:slow \
	func:table:slow mbist:table:slow shift:table:slow capture:table:slow \
	func:hold:slow mbist:hold:slow shift:hold:slow capture:hold:slow \
	func:hold:fast mbist:hold:fast shift:hold:fast capture:hold:fast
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
	rm -f $(BACKEND_REPORTS)/setup_table_grt_stale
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
	rm -f $(BACKEND_REPORTS)/5_1_grt_gate.rpt
	for mode in $(GATE_MODES); do \
		for corner in slow fast; do \
			$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_gate.tcl CORNERS=$$corner SIGNOFF_MODE=$$mode \
				RUN_LOG_NAME_STEM=5_1_gate_$${mode}_$$corner || exit 1; \
		done; \
	done
	$(ROUTE_GATE)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	ROUTE_GATE_STOP=$(ROUTE_GATE_STOP) $(ROUTE_GATE)
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final report of the routed database: extraction and 6_final.odb
finish: route
	$(STAGE_TIME) finish $(MAKE) $(RESULTS)/6_final.odb
	$(STAMPS) record $(RESULTS)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish
