# Hand-off views of the final database, under build/views

VIEWS = $(CURDIR)/build/views
ECR_ODB ?= $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco/6_final.odb
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture mbist

# One openroad session for each view, with one thread, so that make -j 3 runs three at a time
VIEW_SCRIPTS = scripts/write_views.tcl scripts/corner_liberty.tcl
define write_view
	mkdir -p $(VIEWS)/logs
	ECR_ODB=$(ECR_ODB) ECR_OUT=$(VIEWS) $(1) openroad -exit -no_splash -threads 1 scripts/write_views.tcl \
		> $(VIEWS)/logs/$(notdir $@).log 2>&1 || { tail -n 30 $(VIEWS)/logs/$(notdir $@).log; exit 1; }
endef

# The check runs on whatever the views folder holds, also after a view failed to build
.PHONY: views view-files
views:
	status=0; $(MAKE) view-files || status=1; \
	python3 scripts/check_views.py --views $(VIEWS) || status=1; \
	exit $$status

view-files: $(VIEWS)/ecr_chip.gds $(VIEWS)/ecr_chip.lef $(VIEWS)/ecr_chip.v $(VIEWS)/ecr_chip.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ecr_chip_$(corner).spef $(VIEWS)/ecr_chip_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/ecr_chip_$(mode).sdc)

$(VIEWS)/ecr_chip.gds: $(patsubst %.odb,%.gds,$(ECR_ODB))
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ecr_chip.lef: $(ECR_ODB) $(VIEW_SCRIPTS)
	$(call write_view,ECR_VIEW=lef)

# The netlist without and with supply pins
$(VIEWS)/ecr_chip.v $(VIEWS)/ecr_chip.pg.v &: $(ECR_ODB) $(VIEW_SCRIPTS)
	$(call write_view,ECR_VIEW=netlist)

$(VIEWS)/ecr_chip_%.spef: $(ECR_ODB) $(VIEW_SCRIPTS)
	$(call write_view,ECR_VIEW=spef ECR_CORNER=$*)

# Timing models in the functional mode, each corner in a session of its own. Before routing
# (stages 1 to 4) there is nothing to extract, and the parasitics are estimated from placement.
VIEWS_ROUTED = $(if $(filter 1_% 2_% 3_% 4_%,$(notdir $(ECR_ODB))),,yes)
$(VIEWS)/ecr_chip_%.lib: $(ECR_ODB) $(VIEW_SCRIPTS) constraints/ecr_chip.sdc \
		$(if $(VIEWS_ROUTED),$(VIEWS)/ecr_chip_%.spef)
	$(call write_view,ECR_VIEW=liberty ECR_CORNER=$*)

$(VIEWS)/ecr_chip_%.sdc: $(ECR_ODB) $(VIEW_SCRIPTS) constraints/ecr_chip.sdc
	$(call write_view,ECR_VIEW=sdc ECR_MODE=$*)
