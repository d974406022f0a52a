# Hand-off analyses of the final database, beside the checks of mk/checks.mk

HANDOFF_RESULTS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco
HANDOFF_REPORTS = $(CURDIR)/build/flow/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
HANDOFF_BUILD = $(CURDIR)/build/checks

.PHONY: scan-table

SCAN_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(HANDOFF_REPORTS)/scan_chains.rpt
scan-table:
	python3 scripts/scan_table.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --build $(HANDOFF_BUILD)/scan_table
