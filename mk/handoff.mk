# Hand-off analyses of the final database, beside the checks of mk/checks.mk

HANDOFF_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco
HANDOFF_REPORTS = $(CURDIR)/build/flow/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
HANDOFF_BUILD = $(CURDIR)/build/checks

.PHONY: mbist-netlist scan-table handoff-fail-cases handoff idle-power-signoff

# March C- on the final netlist, at the slow and at the fast corner. Each corner's parasitics come from the
# hand-off views when they have been built, else from the flow's own extraction. Both corners run even if
# the first one fails.
MBIST_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
MBIST_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
MBIST_SPEF ?= $(CURDIR)/build/views/ecr_chip_slow.spef $(HANDOFF_RESULTS)/6_final.spef
MBIST_FAST_SPEF ?= $(CURDIR)/build/views/ecr_chip_fast.spef $(HANDOFF_RESULTS)/6_final.spef
mbist-netlist:
	status=0; \
	python3 scripts/mbist_netlist.py --corner slow --odb $(MBIST_ODB) --netlist $(MBIST_NETLIST) \
		--spef $(MBIST_SPEF) --build $(HANDOFF_BUILD)/mbist_netlist || status=1; \
	python3 scripts/mbist_netlist.py --corner fast --odb $(MBIST_ODB) --netlist $(MBIST_NETLIST) \
		--spef $(MBIST_FAST_SPEF) --build $(HANDOFF_BUILD)/mbist_netlist_fast || status=1; \
	exit $$status

SCAN_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(HANDOFF_REPORTS)/scan_chains.rpt
scan-table:
	python3 scripts/scan_table.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --build $(HANDOFF_BUILD)/scan_table

handoff-fail-cases:
	sh tests/cases/mbist_netlist_bank_read_cut.sh $(MBIST_ODB) $(MBIST_NETLIST) $(MBIST_SPEF)

# The hand-off analyses of the final layout, after sign-off has written its bench logs and parasitics, side
# by side: the correlation of estimate, flow extraction and sign-off's extraction in every mode; latency,
# then idle power and the IR reports of both modes on sign-off's typical parasitics; the paths between test
# groups on sign-off's parasitics. The release bars (signoff run --release) are a second whole sign-off
# that any open item fails, so they run only after a SIGNOFF PASS verdict, and the log says so when not.
HANDOFF_SIGNOFF = $(CURDIR)/build/signoff/ecr_chip
HANDOFF_SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_RELEASE_LOG = $(CURDIR)/build/signoff_release.log
CORRELATION_MODES = func mbist shift capture
handoff:
	mkdir -p $(HANDOFF_BUILD)
	status=0; \
	$(MAKE) correlation CORRELATION_MODES="$(CORRELATION_MODES)" > $(HANDOFF_BUILD)/correlation.log 2>&1 & correlation_pid=$$!; \
	{ $(MAKE) check-latency; latency=$$?; \
		$(MAKE) idle-power-signoff && $(MAKE) ir-reports IR_SPEF=$(HANDOFF_SIGNOFF_SPEF)/typ_1p20V_25C.spef \
			IR_VCD=$(HANDOFF_BUILD)/idle_power_signoff/workload.vcd && [ $$latency = 0 ]; \
	} > $(HANDOFF_BUILD)/power.log 2>&1 & power_pid=$$!; \
	$(MAKE) -j 2 group-paths GROUP_PATHS_ODB=$(HANDOFF_RESULTS)/6_final.odb \
		GROUP_PATHS_SPEF_slow=$(HANDOFF_SIGNOFF_SPEF)/slow_1p08V_125C.spef \
		GROUP_PATHS_SPEF_fast=$(HANDOFF_SIGNOFF_SPEF)/fast_1p32V_m40C.spef || status=1; \
	wait $$correlation_pid || status=1; \
	wait $$power_pid || status=1; \
	cat $(HANDOFF_BUILD)/correlation.log $(HANDOFF_BUILD)/power.log; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
		$(HANDOFF_SIGNOFF)/report.json) || { verdict=unread; status=1; }; \
	if [ "$$verdict" = PASS ]; then \
		signoff run signoff/ecr_chip.toml --release -j 8 --out $(CURDIR)/build/signoff_release \
			> $(HANDOFF_RELEASE_LOG) 2>&1 || status=1; \
		cat $(HANDOFF_RELEASE_LOG); \
	else \
		echo "handoff: signoff run --release not run, because sign-off's verdict is $$verdict" \
			"(any open item fails the release bars)" | tee $(HANDOFF_RELEASE_LOG); \
	fi; \
	exit $$status

# Idle power on sign-off's typical-corner extraction of the final layout
idle-power-signoff:
	test -f $(HANDOFF_SIGNOFF_SPEF)/typ_1p20V_25C.spef || \
		{ echo "idle power: no sign-off parasitics at $(HANDOFF_SIGNOFF_SPEF)/typ_1p20V_25C.spef"; exit 1; }
	python3 scripts/idle_power.py --odb $(HANDOFF_RESULTS)/6_final.odb \
		--spef $(HANDOFF_SIGNOFF_SPEF)/typ_1p20V_25C.spef --build $(HANDOFF_BUILD)/idle_power_signoff
