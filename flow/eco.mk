# ECO, GDS and sign-off on the routed database of FLOW_VARIANT

# Timing ECO on the routed and extracted database, in a flow variant of its
# own. Each mode is repaired in a session of its own on the extracted
# parasitics, in the order of the global route sessions
# (flow/eco_repair_mode.tcl); then only the nets whose pins changed or moved
# are routed again (flow/eco_route.tcl), and the variant extracts the result.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_STEPS = func:prepare:slow func:setup:slow mbist:setup:slow capture:setup:slow func:hold:slow_fast \
	mbist:hold:slow_fast shift:hold:slow_fast capture:hold:slow_fast func:div2hold:fast mbist:div2hold:fast \
	func:setup:slow capture:setup:slow

eco: finish
	$(MAKE) $(ECO_RESULTS)/6_final.odb
	$(STAMPS) record $(ECO_RESULTS) eco

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/eco_unchanged $(ECO_RESULTS)/6_eco.odb $(ECO_RESULTS)/eco_pins.txt
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	step=1; for entry in $(ECO_STEPS); do \
		set -- $$(echo $$entry | tr : ' '); \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_mode.tcl CORNERS="$$(echo $$3 | tr _ ' ')" \
			RUN_LOG_NAME_STEM=6_eco_$${step}_$$1_$$2_$$3 SIGNOFF_MODE=$$1 \
			REPAIR_KIND=$$2 REPAIR_STEP=$$step || exit 1; \
		step=$$((step + 1)); \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	if [ -f $(ECO_RESULTS)/eco_unchanged ]; then \
		cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc \
			$(RESULTS)/6_1_fill.* $(RESULTS)/6_final.* $(RESULTS)/route.guide $(ECO_RESULTS)/; \
		touch $@; \
	else \
		$(ECO_ORFS) do-finish; \
	fi

# The flow's GDS of the ECO database, then the kit's seal ring and metal fill
# and the project's Activ, GatPoly and Metal1 fill (flow/density_fill.py). The
# kit's own Activ and GatPoly fill is left out: on a die of this size it runs
# for most of an hour.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' $(CURDIR)/flow/config.mk))

gds: eco
	$(MAKE) $(ECO_RESULTS)/6_final.gds
	$(STAMPS) record $(ECO_RESULTS) eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
		-rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$(ECO_RESULTS)/6_2_sealed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_RESULTS)/6_3_metal_fill.gds \
		-rd no_activ $(ECO_RESULTS)/6_2_sealed.gds
	klayout -b -r $(CURDIR)/flow/density_fill.py -rd input_file=$(ECO_RESULTS)/6_3_metal_fill.gds \
		-rd output_file=$@

# Picture of the final layout: cell density, macro outlines, slots and clock trunks
picture: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_WIDTH=800 \
		IMAGE_FILE=$(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)/6_final.png \
		openroad -no_splash -exit $(CURDIR)/flow/save_image.tcl

# The whole sign-off, then the project's checks, reports and views; every one runs
signoff: gds
	status=0; signoff run signoff/ecr_chip.toml || status=1; \
	$(MAKE) -k checks ir-reports clock-report views || status=1; \
	exit $$status
