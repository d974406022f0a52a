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

# ORFS does not track its hook scripts, so a step's database that is older
# than one of its scripts is removed, and ORFS rebuilds from that step on.
STEP_SCRIPTS = \
	2_1_floorplan:setup.tcl,pad_ring.tcl,make_tracks.tcl,fastroute.tcl,floorplan_post.tcl,scan_swap.tcl \
	2_2_floorplan_macro:macro_place.tcl \
	2_3_floorplan_tapcell:rows.tcl \
	2_4_floorplan_pdn:pdn.tcl \
	3_3_place_gp:global_place_post.tcl,bank_channels.tcl,scan_stitch.tcl \
	3_4_place_resized:resize_pre.tcl \
	3_5_place_dp:place_repair.tcl

.PHONY: stale-steps
stale-steps:
	@for entry in $(STEP_SCRIPTS); do \
		step=$${entry%%:*}; \
		for script in $$(echo $${entry#*:} | tr , ' '); do \
			if [ -e $(RESULTS)/$$step.odb ] && [ $(RESULTS)/$$step.odb -ot flow/$$script ]; then \
				echo "flow/$$script changed: rebuilding from $$step"; \
				rm -f $(RESULTS)/$$step.odb; \
			fi; \
		done; \
	done

synth: | $(FLOW_BUILD)
	$(ORFS) synth

floorplan: stale-steps | $(FLOW_BUILD)
	$(ORFS) floorplan

place: stale-steps | $(FLOW_BUILD)
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=3_path_groups
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RESULTS)/3_place.odb \
		IMAGE_FILE=$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)/3_place.png \
		IMAGE_WIDTH=600 openroad -no_splash -exit $(CURDIR)/flow/save_image.tcl


# CI: global placement, then the checks on the placed database
ci-flow: stale-steps | $(FLOW_BUILD)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check

model:
	$(MAKE) -C model

flow-clean:
	rm -rf $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/logs/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT) \
		$(FLOW_BUILD)/objects/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

include flow/backend.mk mk/checks.mk mk/ci.mk
