# Hand-off analyses of the final database, beside the checks of mk/checks.mk

HANDOFF_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco
HANDOFF_REPORTS = $(CURDIR)/build/flow/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
HANDOFF_BUILD = $(CURDIR)/build/checks

.PHONY: mbist-netlist scan-table handoff-fail-cases handoff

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

# The hand-off analyses of the final layout, after sign-off has written its parasitics: sign-off with
# the release bars on six threads, in a folder of its own so that the plain run's report stays, and beside
# it the correlation of estimate, flow extraction and sign-off's extraction, then the paths between test
# groups on sign-off's parasitics. Each runs whatever the others give.
HANDOFF_SIGNOFF_SPEF = $(CURDIR)/build/signoff/ecr_chip/parasitics
HANDOFF_RELEASE_LOG = $(CURDIR)/build/signoff_release.log
handoff:
	status=0; \
	signoff run signoff/ecr_chip.toml --release -j 6 --out $(CURDIR)/build/signoff_release \
		> $(HANDOFF_RELEASE_LOG) 2>&1 & release_pid=$$!; \
	$(MAKE) correlation || status=1; \
	$(MAKE) group-paths GROUP_PATHS_ODB=$(HANDOFF_RESULTS)/6_final.odb \
		GROUP_PATHS_SPEF_slow=$(HANDOFF_SIGNOFF_SPEF)/slow_1p08V_125C.spef \
		GROUP_PATHS_SPEF_fast=$(HANDOFF_SIGNOFF_SPEF)/fast_1p32V_m40C.spef || status=1; \
	wait $$release_pid || status=1; \
	cat $(HANDOFF_RELEASE_LOG); \
	exit $$status
