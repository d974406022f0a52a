# Project checks beside the sign-off command, one target each

CHECKS_BUILD = $(CURDIR)/build/checks
CHECKS_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
CHECKS_REPORTS = $(CURDIR)/build/flow/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

# The routed database once it exists, else the placed one with estimated parasitics
CHECKS_ODB = $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb) $(CHECKS_RESULTS)/3_place.odb)
CHECKS_SPEF = $(wildcard $(CHECKS_RESULTS)/6_final.spef)
export FLOW_HOME

.PHONY: checks check-reset-xprop check-scan-shift check-hold-buffers check-idle-power check-shift-ir \
	check-latency ir-reports checks-fail-cases

checks: check-reset-xprop check-scan-shift check-hold-buffers check-idle-power check-shift-ir check-latency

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

# IR reports of both modes for the hand-off; the functional one takes the workload activity of check-idle-power
ir-reports:
	python3 scripts/shift_ir.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" --mode shift --build $(CHECKS_BUILD)/ir
	python3 scripts/shift_ir.py --odb $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" --mode func --build $(CHECKS_BUILD)/ir \
		--vcd $(CHECKS_BUILD)/idle_power/workload.vcd

# Each check on a bad input of its own, where it must fail
checks-fail-cases:
	sh tests/cases/reset_xprop_no_valid_reset.sh
	sh tests/cases/scan_shift_cut_link.sh $(CHECKS_BUILD)/scan_shift/ecr_chip_scan.v
	ECR_ODB=$(CHECKS_ODB) sh tests/cases/hold_buffers_excess.sh
	sh tests/cases/idle_power_busy_window.sh build/signoff/ecr_chip/bench
	sh tests/cases/shift_ir_dense_activity.sh $(CHECKS_BUILD)/ir/shift.vcd
	sh tests/cases/latency_ten_cycles.sh
