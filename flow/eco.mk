# ECO, GDS and sign-off on the routed database of FLOW_VARIANT

# Timing ECO on the routed and extracted database, in a flow variant of its
# own, in the order of the global route: setup in each mode, then hold in
# every mode at each corner, each in a session of its own on the extracted
# parasitics (flow/eco_repair_mode.tcl). Each mode's setup is timed first
# (flow/setup_table.tcl), and every hold session keeps the setup guard of all
# four modes (flow/hold_guard.tcl). Then only the nets whose pins changed or
# moved are routed again, globally (flow/eco_route.tcl) and in detail in a new
# session (flow/eco_droute.tcl), the variant extracts the result, and every
# mode is timed at each corner alone (6_eco_after_ROUND.rpt). Where that shows
# a hold miss, the hold sessions, the route and the timing run again, at most
# twice more, so the ECO always ends on a route and its timing.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
# Sign-off reads its one extraction with the capacitance unit scaled by
# corner (*C_UNIT 1.12 PF slow, 0.88 PF fast), as flow/corner_rc.tcl scales
# the estimates. The ECO reads the flow's extraction scaled the same way.
ECO_SPEF_SCALES = slow:1.12 fast:0.88
ECO_SETUP_STEPS = func:setup:slow mbist:setup:slow capture:setup:slow
ECO_HOLD_STEPS = func:hold:slow mbist:hold:slow shift:hold:slow capture:hold:slow \
	func:hold:fast mbist:hold:fast shift:hold:fast capture:hold:fast
ECO_ROUNDS = 3

eco: finish
	$(STAGE_TIME) eco $(MAKE) $(ECO_RESULTS)/6_final.odb
	$(STAMPS) record $(ECO_RESULTS) eco

# Corner copies of the variant's extraction, then every mode timed at each
# corner into the report named by the argument
define eco_time
	for entry in $(ECO_SPEF_SCALES); do \
		set -- $$(echo $$entry | tr : ' '); \
		sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT '$$2' PF/' $(ECO_RESULTS)/6_final.spef > $(ECO_RESULTS)/6_final_$$1.spef; \
		head -40 $(ECO_RESULTS)/6_final_$$1.spef | grep -qx "\*C_UNIT $$2 PF" || \
			{ echo "ECO: 6_final.spef has no *C_UNIT 1 PF line to scale"; exit 1; }; \
	done; \
	rm -f $(ECO_REPORTS)/$(1).rpt; \
	for mode in $(GATE_MODES); do \
		for corner in slow fast; do \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slack.tcl CORNERS=$$corner SIGNOFF_MODE=$$mode \
				ECO_SLACK_REPORT=$(1) RUN_LOG_NAME_STEM=$(1)_$${mode}_$$corner || exit 1; \
		done; \
	done
endef

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/eco_unchanged $(ECO_RESULTS)/6_eco.odb $(ECO_RESULTS)/eco_pins.txt $(ECO_REPORTS)/6_eco_after_*.rpt \
		$(ECO_REPORTS)/setup_table_eco_stale
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(call eco_time,6_eco_before)
	round=1; step=1; while :; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_mode.tcl CORNERS=slow \
			RUN_LOG_NAME_STEM=6_eco_$${step}_func_prepare_slow SIGNOFF_MODE=func \
			REPAIR_KIND=prepare REPAIR_STEP=$$step || exit 1; \
		step=$$((step + 1)); \
		steps="$(ECO_HOLD_STEPS)"; \
		if [ $$round = 1 ]; then steps="$(ECO_SETUP_STEPS) $$steps"; fi; \
		tables=0; for entry in $$steps; do \
			set -- $$(echo $$entry | tr : ' '); \
			if [ $$2 != setup ] && [ $$tables = 0 ]; then \
				for mode in $(GATE_MODES); do \
					$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_table.tcl CORNERS=slow SIGNOFF_MODE=$$mode \
						SETUP_TABLE_STAGE=eco RUN_LOG_NAME_STEM=6_eco_$${step}_table_$${mode}_slow || exit 1; \
					step=$$((step + 1)); \
				done; \
				tables=1; \
			fi; \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_mode.tcl CORNERS="$$(echo $$3 | tr _ ' ')" \
				RUN_LOG_NAME_STEM=6_eco_$${step}_$$1_$$2_$$3 SIGNOFF_MODE=$$1 \
				REPAIR_KIND=$$2 REPAIR_STEP=$$step || exit 1; \
			if [ -f $(ECO_REPORTS)/setup_table_eco_stale ]; then \
				rm $(ECO_REPORTS)/setup_table_eco_stale; \
				for mode in $(GATE_MODES); do \
					$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_table.tcl CORNERS=slow SIGNOFF_MODE=$$mode \
						SETUP_TABLE_STAGE=eco RUN_LOG_NAME_STEM=6_eco_$${step}_table_$${mode}_after || exit 1; \
				done; \
			fi; \
			step=$$((step + 1)); \
		done; \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round || exit 1; \
		if [ -f $(ECO_RESULTS)/eco_unchanged ]; then \
			if [ $$round = 1 ]; then \
				cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc \
					$(RESULTS)/6_1_fill.* $(RESULTS)/6_final.* $(RESULTS)/route.guide $(ECO_RESULTS)/; \
				touch $@; \
			fi; \
			break; \
		fi; \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl RUN_LOG_NAME_STEM=6_eco_droute_$$round || exit 1; \
		$(ECO_ORFS) do-finish || exit 1; \
		$(call eco_time,6_eco_after_$${round}); \
		awk 'NF == 6 && $$5 + 0 < 0 { miss = 1 } END { exit !miss }' $(ECO_REPORTS)/6_eco_after_$$round.rpt || break; \
		if [ $$round = $(ECO_ROUNDS) ]; then break; fi; \
		round=$$((round + 1)); \
	done

# The flow's GDS of the ECO database, then the kit's seal ring and metal fill
# and the project's Activ, GatPoly and Metal1 fill (flow/density_fill.py). The
# kit's own Activ and GatPoly fill is left out: on a die of this size it runs
# for most of an hour.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' $(CURDIR)/flow/config.mk))

gds: eco
	$(STAGE_TIME) gds $(MAKE) $(ECO_RESULTS)/6_final.gds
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
