# ECR fail-capture chip

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(CURDIR)/build/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

export FLOW_HOME
ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

.PHONY: synth floorplan place ci-flow model flow-clean

$(FLOW_BUILD):
	mkdir -p $@

# Stages are judged by the content of their inputs, not by file dates, so a
# fresh checkout reuses what the build folder holds (flow/stamps.tcl).
STAMPS = tclsh $(CURDIR)/flow/stamps.tcl
.PHONY: stamps
stamps: | $(FLOW_BUILD)
	mkdir -p $(RESULTS) $(ECO_RESULTS)
	$(STAMPS) check $(RESULTS)
	$(STAMPS) check $(ECO_RESULTS) eco

synth: stamps
	$(ORFS) synth
	$(STAMPS) record $(RESULTS)

floorplan: stamps
	$(ORFS) floorplan
	$(STAMPS) record $(RESULTS)

place: stamps
	$(ORFS) place
	$(STAMPS) record $(RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_path_groups
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS)/3_place.odb \
		IMAGE_FILE=$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)/3_place.png \
		IMAGE_WIDTH=600 openroad -no_splash -exit $(CURDIR)/flow/save_image.tcl


# CI: global placement, then the checks on the placed database
ci-flow: stamps
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(STAMPS) record $(RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check

model:
	$(MAKE) -C model

flow-clean:
	rm -rf $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/logs/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/objects/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

include flow/backend.mk flow/grt.mk flow/route.mk flow/eco.mk mk/signoff.mk mk/checks.mk mk/ci.mk mk/views.mk mk/drc_extra.mk mk/handoff.mk
