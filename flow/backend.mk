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
# repair_timing leaves a hold miss (flow/cts_port_hold.tcl).
#
# The setup and hold steps pull the test groups apart again in capture, so
# the capture means are balanced a second time once the last capture hold
# and port steps are done. Its chains sit on the mux scan inputs, which the
# functional steps after it do not time, and the capture timing it moves is
# repaired again on the global route (flow/grt.mk). Clock nets that repair
# left with more than eight loads are then split. Each sg13g2_buf_2 that
# drives a long register clock leaf is then stepped up (flow/cts_leaves.tcl).
# The repair steps' legalizations stretch a few bank channel leaves, so the
# step comes after the last of them. The last step holds every clock cell in
# place for the legalizations after the tree (flow/cts_hold_cells.tcl).
REPAIR_STEPS = func:taps:slow func:groups:slow capture:groups:slow func:setup:slow capture:setup:slow \
	shift:setup:slow func:hold:slow_fast \
	shift:hold:slow_fast capture:hold:slow_fast mbist:hold:slow_fast func:div2hold:fast mbist:div2hold:fast \
	func:ports:fast shift:ports:fast capture:ports:fast shift:all:slow capture:all:slow mbist:all:slow \
	func:all:slow capture:hold:slow_fast func:hold:slow_fast func:ports:fast capture:groups:slow \
	func:all:slow func:unchain:slow \
	func:size:slow func:fanout:slow func:leaves:slow func:firm:slow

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
