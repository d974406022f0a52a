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

.PHONY: synth floorplan place cts route gds signoff ci-flow model flow-clean

$(FLOW_BUILD):
	mkdir -p $@

synth floorplan place: | $(FLOW_BUILD)
	$(ORFS) $@

cts route gds signoff:
	@echo "make $@: this stage is not built yet" >&2
	@exit 1

# CI: global placement, then the checks on the placed database
ci-flow: | $(FLOW_BUILD)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	cd $(FLOW_BUILD) && RESULTS_DIR=$(RESULTS) FLOW_DIR=$(CURDIR)/flow \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl

model:
	$(MAKE) -C model

flow-clean:
	rm -rf $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/logs/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/objects/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
