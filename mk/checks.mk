# Project checks beside the sign-off command, one target each

CHECKS_BUILD = $(CURDIR)/build/checks
# The final database is the ECO variant's (flow/backend.mk)
CHECKS_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco
CHECKS_REPORTS = $(CURDIR)/build/flow/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

# The routed database once it exists, else the placed one with estimated parasitics
CHECKS_ODB = $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_place.odb)
CHECKS_SPEF = $(wildcard $(CHECKS_RESULTS)/6_final.spef)
export FLOW_HOME

.PHONY: checks check-reset-xprop check-scan-shift check-hold-buffers check-idle-power check-shift-ir \
	check-latency check-floorplan check-open-nets check-via-pairs check-test-clocks check-scan-reset ir-reports clock-report group-paths \
	correlation checks-fail-cases

CHECKS = check-reset-xprop check-scan-shift check-hold-buffers check-idle-power check-shift-ir check-latency \
	check-floorplan check-open-nets check-via-pairs check-test-clocks check-scan-reset mbist-netlist scan-table
checks: $(CHECKS)

check-reset-xprop:
	python3 scripts/reset_xprop.py --build $(CHECKS_BUILD)/reset_xprop

check-scan-shift:
	python3 scripts/scan_shift.py --odb $(CHECKS_ODB) --chains $(CHECKS_REPORTS)/scan_chains.rpt \
		--build $(CHECKS_BUILD)/scan_shift

check-hold-buffers:
	ECR_ODB=$(CHECKS_ODB) openroad -exit -no_splash scripts/hold_buffers.tcl

check-idle-power:
	python3 scripts/idle_power.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" --build $(CHECKS_BUILD)/idle_power

check-shift-ir:
	python3 scripts/shift_ir.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" --mode shift --build $(CHECKS_BUILD)/ir

check-latency:
	python3 scripts/latency.py "build/signoff/ecr_chip/bench/run.*.log"

# Utilization against the fixed core, keep-outs, pin sides, macro orientation, channel densities and chains, on the final layout
check-floorplan:
	ECR_ODB=$(CHECKS_ODB) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Signal nets with a pin that no wire reaches, on the final layout. Release 1.2's layout has 29, where
# antenna rounds had moved routed cells.
check-open-nets:
	ECR_ODB=$(CHECKS_ODB) openroad -exit -no_splash -threads 1 scripts/open_nets.tcl

# Via1 to Via4 cuts of different nets 0.22 um apart or closer, which Magic's GDS reader merges into one
# contact and LVS then reports as a short. It reads the final GDS with the DEF it was written from.
check-via-pairs:
	python3 scripts/check_via_pairs.py --gds $(CHECKS_RESULTS)/6_final.gds --def $(CHECKS_RESULTS)/6_final.def

# Data pins that a test clock pad reaches through combinational logic in shift and in capture, on the
# synthesized netlist with each mode's case analysis. One session for each mode, and both always run.
TEST_CLOCKS_ODB ?= $(RESULTS)/1_synth.odb
check-test-clocks:
	mkdir -p $(CHECKS_BUILD)/test_clocks
	status=0; for mode in shift capture; do \
		rm -f $(CHECKS_BUILD)/test_clocks/$$mode.rpt; \
		ECR_ODB=$(TEST_CLOCKS_ODB) ECR_MODE=$$mode ECR_OUT=$(CHECKS_BUILD)/test_clocks \
			timeout 600 openroad -exit -no_splash -threads 1 scripts/test_clocks.tcl || status=1; \
	done; exit $$status

check-scan-reset:
	status=0; for mode in shift capture; do \
		ECR_ODB=$(TEST_CLOCKS_ODB) ECR_MODE=$$mode \
			timeout 600 openroad -exit -no_splash -threads 1 scripts/scan_reset.tcl || status=1; \
	done; exit $$status

# IR reports of both modes for the hand-off, on the final database and its extracted parasitics. The
# functional one takes the workload activity of check-idle-power. A missing SPEF or activity file stops them.
IR_ODB ?= $(CHECKS_RESULTS)/6_final.odb
IR_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
IR_VCD ?= $(CHECKS_BUILD)/idle_power/workload.vcd
ir-reports:
	python3 scripts/shift_ir.py --odb $(IR_ODB) --spef $(IR_SPEF) --mode shift --build $(CHECKS_BUILD)/ir
	python3 scripts/shift_ir.py --odb $(IR_ODB) --spef $(IR_SPEF) --mode func --build $(CHECKS_BUILD)/ir \
		--vcd $(IR_VCD)

# Clock insertion delay and skew in each mode at the slow, typical and fast corners, one session each (make -j 3).
# The routed database is read with the extracted parasitics of its corner from build/views when they are
# newer than the database, else the flow's own, and a database from before routing with parasitics
# estimated from placement.
CLOCK_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/5_route.odb \
	$(CHECKS_RESULTS)/4_cts.odb) $(CHECKS_RESULTS)/6_final.odb)
CLOCK_SESSIONS = $(foreach mode,capture shift func mbist,$(mode)_slow $(mode)_typ $(mode)_fast)
clock_spef = $(if $(filter 6_final.odb,$(notdir $(CLOCK_ODB))),$(firstword $(foreach spef, \
	$(wildcard $(CURDIR)/build/views/ecr_chip_$(1).spef),$(if $(shell [ $(spef) -nt $(CLOCK_ODB) ] && echo new),$(spef))) \
	$(CHECKS_RESULTS)/6_final.spef))

clock-report: $(addprefix $(CHECKS_BUILD)/clock/,$(addsuffix .rpt,$(CLOCK_SESSIONS)))
	cat $^ > $(CHECKS_BUILD)/clock/clock_report.txt
	@echo "clock report: $(CHECKS_BUILD)/clock/clock_report.txt"

$(CHECKS_BUILD)/clock/%.rpt: FORCE
	mkdir -p $(CHECKS_BUILD)/clock
	ECR_ODB=$(CLOCK_ODB) ECR_MODE=$(word 1,$(subst _, ,$*)) ECR_CORNER=$(word 2,$(subst _, ,$*)) \
		ECR_SPEF=$(call clock_spef,$(word 2,$(subst _, ,$*))) ECR_OUT=$(CHECKS_BUILD)/clock \
		openroad -exit -no_splash -threads 1 scripts/clock_skew.tcl > $(CHECKS_BUILD)/clock/$*.log 2>&1 || \
		{ tail -n 20 $(CHECKS_BUILD)/clock/$*.log; exit 1; }

# Capture paths between test groups on a global route, by start and end unit, as a list-table for a run
# record. Each corner is timed in a session of its own (make -j 2). The setup bar is the margin that the
# global route's setup repair keeps, and hold repair keeps none.
GROUP_PATHS_ODB ?= $(RESULTS)/5_1_grt.odb
GROUP_PATHS_BAR ?= $(GRT_SETUP_MARGIN)
# Per-corner parasitics of a routed layout (empty: the global route estimate)
GROUP_PATHS_SPEF_slow ?=
GROUP_PATHS_SPEF_fast ?=
GROUP_PATHS_HOLD_BAR ?= 0.0
GROUP_PATHS_BUILD = $(CHECKS_BUILD)/group_paths
group-paths: $(GROUP_PATHS_BUILD)/slow.tsv $(GROUP_PATHS_BUILD)/fast.tsv
	tclsh scripts/group_paths.tcl $(GROUP_PATHS_BAR) $(GROUP_PATHS_HOLD_BAR) $(GROUP_PATHS_BUILD)/group_paths.rst $^
	cat $(GROUP_PATHS_BUILD)/group_paths.rst

$(GROUP_PATHS_BUILD)/%.tsv: FORCE
	mkdir -p $(GROUP_PATHS_BUILD)
	ECR_ODB=$(GROUP_PATHS_ODB) ECR_CORNER=$* ECR_SPEF=$(GROUP_PATHS_SPEF_$*) ECR_OUT=$@ timeout 1800 openroad -exit -no_splash -threads 1 \
		scripts/group_paths.tcl > $(GROUP_PATHS_BUILD)/$*.log 2>&1 || { tail -n 20 $(GROUP_PATHS_BUILD)/$*.log; exit 1; }

# Slow-corner setup and fast-corner hold of the worst paths under the global
# route estimate and the flow's extraction, against sign-off's parasitics
# where a sign-off run left them
CORRELATION_RESULTS ?= $(RESULTS)
CORRELATION_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CORRELATION_SIGNOFF = $(CURDIR)/build/signoff/ecr_chip/parasitics
CORRELATION_MODES ?= func capture
correlation:
	python3 scripts/parasitic_correlation.py --grt-odb $(CORRELATION_RESULTS)/5_1_grt.odb \
		--final-odb $(CORRELATION_ODB) --flow-spef $(dir $(CORRELATION_ODB))6_final.spef \
		$(addprefix --signoff-spef ,$(wildcard $(CORRELATION_SIGNOFF)/slow_1p08V_125C.spef)) \
		$(addprefix --signoff-fast-spef ,$(wildcard $(CORRELATION_SIGNOFF)/fast_1p32V_m40C.spef)) \
		--modes "$(CORRELATION_MODES)" --out $(CHECKS_BUILD)/correlation

.PHONY: FORCE
FORCE:

# Each check on a bad input of its own, where it must fail
checks-fail-cases:
	sh tests/cases/reset_xprop_no_valid_reset.sh
	sh tests/cases/scan_shift_cut_link.sh $(CHECKS_BUILD)/scan_shift/ecr_chip_scan.v
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/hold_buffers_excess.sh
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/hold_buffers_delay_cells.sh
	sh tests/cases/idle_power_busy_window.sh build/signoff/ecr_chip/bench
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/shift_ir_dense_activity.sh $(CHECKS_BUILD)/ir/shift.vcd
	sh tests/cases/scan_shift_scan_en_late.sh $(CHECKS_BUILD)/scan_shift/ecr_chip_scan.v
	sh tests/cases/scan_shift_reset_late.sh $(CHECKS_BUILD)/scan_shift/ecr_chip_scan.v
	sh tests/cases/views_liberty_missing_arc.sh
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/ir_reports_missing_inputs.sh
	sh tests/cases/latency_ten_cycles.sh
	sh tests/cases/via_pairs_min_spacing.sh
	sh tests/cases/drc_topmetal2_wide_space.sh
	sh tests/cases/eco_route_unrouted.sh
	sh tests/cases/test_clocks_mosi_data.sh
	sh tests/cases/scan_reset_removal_cut.sh
	sh tests/cases/floorplan_dense_bank_band.sh
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/floorplan_routing_layer.sh
	sh tests/cases/route_gate_negative_zero.sh
	sh tests/cases/cts_leaves_weak_driver.sh
