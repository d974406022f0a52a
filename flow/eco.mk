# ECO, GDS and sign-off on the routed database of FLOW_VARIANT

# Each ECO round starts from the routed and extracted database of the last
# good round (round 0 is the main flow's 6_final.odb) and writes its own, so
# a round that fails loses only itself. A round has two halves, each routed
# and extracted before the next step. The first half takes the clock leaf
# drivers (round 1 only), electrical repair and setup repair. The second
# half, on the first half's extraction, resizes the first half's own cells
# and repairs hold. Electrical repair never runs after hold, because it
# would resize or buffer the hold cells, and no cell is resized after the
# round's last route. flow/eco_rounds.tcl picks the round that goes on.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/ecr_chip/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_ORFS_ONE = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=1

# Sign-off reads its one extraction with the capacitance unit scaled by
# corner (*C_UNIT 1.12 PF slow, 0.88 PF fast), as flow/corner_rc.tcl scales
# the estimates. The ECO reads every extraction scaled the same way, and the
# typical corner of the clock leaf step reads it unscaled.
ECO_SPEF_SCALES = slow:1.12 fast:0.88
ECO_SETUP_STEPS = func:setup:slow mbist:setup:slow capture:setup:slow
ECO_HOLD_STEPS = func:hold:slow mbist:hold:slow shift:hold:slow capture:hold:slow \
	func:hold:fast mbist:hold:fast shift:hold:fast capture:hold:fast
ECO_TIME_ENTRIES = $(foreach corner,slow fast,$(foreach mode,$(GATE_MODES),$(mode):$(corner)))
ECO_ROUNDS = 3
ECO_ANTENNA_ROUNDS = 3

# The first half gets one antenna round. check_antennas reads the whole design,
# so the second half's rounds take what the first half left. On the release 1.3
# run the first half's first round took 18 minutes on 10 nets, and its second
# went back to u_core.scan_lockup_4_5_reset_n, which the route stage's three
# rounds had not mended either.
ECO_FIRST_ANTENNA_ROUNDS = 1

# Hold margin of the hold steps by corner, in ns. On release 1.2's two rounds the
# round's own route took back at most 0.011 ns from a repaired endpoint at the
# fast corner (eg_data[7]) and gave back at least 0.081 ns at the slow one, so
# 0.05 ns covers both; at the fast corner it asks for 15 cells on that round's
# re-time, whose setup at slow-corner delay still leaves +0.78 ns.
ECO_HOLD_MARGIN_SLOW = 0.05
ECO_HOLD_MARGIN_FAST = 0.05

# No round starts after ECO_DEADLINE (seconds since the epoch) when it is
# set, and the report lists the rounds it cut as open.
ECO_DEADLINE ?=

eco: finish
	$(STAGE_TIME) eco $(MAKE) $(ECO_RESULTS)/6_final.odb
	$(STAMPS) record $(ECO_RESULTS) eco

# Sessions on one thread each, at most NUM_CORES at a time: $(1) lists
# mode:corner pairs, $(2) is the run's arguments with $$mode and $$corner
define eco_parallel
	pids=""; failed=0; \
	for entry in $(1); do \
		mode=$${entry%%:*}; corner=$${entry##*:}; \
		$(ECO_ORFS_ONE) run $(2) > /dev/null & pids="$$pids $$!"; \
		if [ $$(echo $$pids | wc -w) -ge $(NUM_CORES) ] || [ $(NUM_CORES) -lt 1 ]; then \
			for pid in $$pids; do wait $$pid || failed=1; done; pids=""; \
		fi; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ]
endef

# Corner copies of the extraction $(1).spef, and the links that the
# sessions read
define eco_scale
	for entry in $(ECO_SPEF_SCALES); do \
		sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT '$${entry##*:}' PF/' $(ECO_RESULTS)/$(1).spef \
			> $(ECO_RESULTS)/$(1)_$${entry%%:*}.spef; \
		head -40 $(ECO_RESULTS)/$(1)_$${entry%%:*}.spef | grep -qx "\*C_UNIT $${entry##*:} PF" || \
			{ echo "ECO: $(1).spef has no *C_UNIT 1 PF line to scale"; exit 1; }; \
	done
endef

define eco_link
	for entry in $(ECO_SPEF_SCALES); do \
		ln -sf $(1)_$${entry%%:*}.spef $(ECO_RESULTS)/6_final_$${entry%%:*}.spef; \
	done; \
	ln -sf $(1).spef $(ECO_RESULTS)/6_final_typ.spef
endef

define eco_retime
	$(call eco_parallel,$(ECO_TIME_ENTRIES),RUN_SCRIPT=$(CURDIR)/flow/eco_slack.tcl ECO_ROUND=$(1) ECO_BASE=$(2) \
		CORNERS=$$corner SIGNOFF_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_$(1)_time_$${mode}_$$corner)
endef

# Setup tables of the four modes for the hold guard, named by $(1)
define eco_tables
	$(call eco_parallel,$(foreach mode,$(GATE_MODES),$(mode):slow),RUN_SCRIPT=$(CURDIR)/flow/setup_table.tcl \
		CORNERS=slow SIGNOFF_MODE=$$mode SETUP_TABLE_STAGE=eco RUN_LOG_NAME_STEM=6_eco_$(1)_table_$$mode)
endef

# One repair session: $(1) mode, $(2) kind, $(3) corner, $(4) more arguments.
# The first session of a half opens $$start.
define eco_repair
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_mode.tcl ECO_ROUND=$$round ECO_BASE=$$base \
		ECO_HALF=$$half ECO_START=$$start REPAIR_STEP=$$step SIGNOFF_MODE=$(1) REPAIR_KIND=$(2) CORNERS=$(3) $(4) \
		RUN_LOG_NAME_STEM=6_eco_$${round}_$${step}_$(1)_$(2)_$(3); \
	step=$$((step + 1)); start=
endef

# One detailed route step ($(1) route or antenna) from $(2) to $(3), logged
# as $(4). A step that stops runs once more in a new session from $(2), with
# the wires of the nets its log names destroyed. If that stops too, the
# step fails, and the nets of the second stop go into the round's notes.
define eco_droute_step
	{ $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl ECO_ROUND=$$round ECO_DROUTE_STEP=$(1) \
		ECO_DROUTE_INPUT=$(2) ECO_DROUTE_OUTPUT=$(3) RUN_LOG_NAME_STEM=$(4) || \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_droute.tcl ECO_ROUND=$$round ECO_DROUTE_STEP=$(1) \
		ECO_DROUTE_INPUT=$(2) ECO_DROUTE_OUTPUT=$(3) RUN_LOG_NAME_STEM=$(4)_retry \
		ECO_DROUTE_RETRY_LOG=$(ECO_LOGS)/$(4).log || \
	{ nets=$$(sed -n -e 's/.*checkConnectivity break, net \([^ ]*\).*/\1/p' \
			-e 's/^Error: \([^ ]*\) [0-9]* pins* not visited.*/\1/p' \
			-e 's/.*No access point for \([^ ]*\) (.*/\1/p' \
			-e 's/^ECO route: open net \([^ ]*\)$$/\1/p' $(ECO_LOGS)/$(4)_retry.log | sort -u | tr '\n' ' '); \
		echo "ECO round $$round: $(1) step stopped again after the retry, on $$nets"; \
		echo "note $(1) step stopped again after the retry, on $$nets" >> $$info; \
		if [ -n "$$nets" ]; then echo "cut $$nets" >> $$info; fi; \
		echo "$(1) step stopped again after the retry, on $$nets" >> $(ECO_REPORTS)/6_eco_droute_$$round.rpt; \
		false; }; }
endef

# Route and extraction of every net that the half $(1) changed, into $(2).
# The global route, the detailed route and every antenna round each check
# for open nets and route the cut ones again once. A half that changed no
# net writes nothing, and $$changed is then empty.
define eco_route_half
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ROUND=$$round RUN_LOG_NAME_STEM=6_eco_$${round}_$(1)_route; \
	changed=$$(cat $(ECO_RESULTS)/6_eco_changed.txt | wc -l); \
	echo "changed_$(1) $$changed" >> $$info; \
	if [ $$changed -gt 0 ]; then \
		stem=6_eco_$${round}_$(1); last=6_eco_grt.odb; route=ok; \
		if $(call eco_droute_step,route,6_eco_grt.odb,$${stem}_droute.odb,$${stem}_droute); then \
			last=$${stem}_droute.odb; \
			antenna=1; while [ $$antenna -le $(3) ]; do \
				output=$${stem}_antenna_$${antenna}.odb; \
				if ! $(call eco_droute_step,antenna,$$last,$$output,$${stem}_antenna_$${antenna}); then \
					echo "note antenna round $$antenna of the $(1) half stopped, $$last goes on" >> $$info; \
					sed -i '/^cut /d' $$info; break; \
				fi; \
				if [ ! -f $(ECO_RESULTS)/$$output ]; then break; fi; \
				last=$$output; antenna=$$((antenna + 1)); \
			done; \
		else \
			route="failed in the detailed route"; \
		fi; \
		echo "route_$(1) $$route" >> $$info; \
		[ "$$route" = ok ]; \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl ECO_ROUND=$$round ECO_HALF=$(1) \
			ECO_EXTRACT_INPUT=$$last ECO_EXTRACT_OUTPUT=$(2) RUN_LOG_NAME_STEM=6_eco_$${round}_$(1)_extract; \
		$(call eco_scale,$(2)); \
	fi
endef

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_eco* $(ECO_RESULTS)/6_final* $(ECO_REPORTS)/6_eco* $(ECO_REPORTS)/setup_table_eco*
	for ext in odb spef v def; do cp $(RESULTS)/6_final.$$ext $(ECO_RESULTS)/6_eco_round_0.$$ext; done
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	echo "state before" > $(ECO_RESULTS)/6_eco_round_0.txt
	$(call eco_scale,6_eco_round_0)
	$(call eco_retime,0,)
	round=1; base=0; while [ $$round -le $(ECO_ROUNDS) ]; do \
		info=$(ECO_RESULTS)/6_eco_round_$$round.txt; \
		if [ -n "$(ECO_DEADLINE)" ] && [ $$(date +%s) -ge $(ECO_DEADLINE) ]; then \
			echo "state open" > $$info; \
			echo "note not started, the deadline $$(date -u -d @$(ECO_DEADLINE) +%H:%M:%S) UTC had passed" >> $$info; \
			break; \
		fi; \
		started=$$(date +%s); \
		echo "state failed" > $$info; \
		echo "base $$base" >> $$info; \
		( set -e; \
			$(call eco_link,6_eco_round_$${base}); \
			step=1; half=first; start=6_eco_round_$$base.odb; \
			if [ $$round = 1 ]; then \
				$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_leaves.tcl ECO_ROUND=$$round ECO_HALF=$$half \
					ECO_START=$$start CORNERS=typ SIGNOFF_MODE=func RUN_LOG_NAME_STEM=6_eco_$${round}_$${step}_clock_leaves; \
				step=$$((step + 1)); start=; \
			fi; \
			$(call eco_repair,func,design,slow); \
			for entry in $(ECO_SETUP_STEPS); do \
				set -- $$(echo $$entry | tr : ' '); \
				if [ -s $(ECO_RESULTS)/6_eco_round_$${base}_flagged_$$1.txt ]; then \
					$(call eco_repair,$$1,flagged,$$3); \
				fi; \
				$(call eco_repair,$$1,$$2,$$3); \
			done; \
			$(call eco_route_half,first,6_eco_$${round}_first,$(ECO_FIRST_ANTENNA_ROUNDS)); \
			if [ $$changed -gt 0 ]; then \
				second_start=6_eco_$${round}_first.odb; \
				$(call eco_link,6_eco_$${round}_first); \
			else \
				second_start=6_eco_round_$$base.odb; \
			fi; \
			echo "first_seconds $$(($$(date +%s) - started))" >> $$info; \
			second_started=$$(date +%s); \
			half=second; start=$$second_start; \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_leaves.tcl ECO_ROUND=$$round ECO_HALF=$$half \
				ECO_START=$$start CORNERS=typ SIGNOFF_MODE=func RUN_LOG_NAME_STEM=6_eco_$${round}_$${step}_clock_leaves; \
			step=$$((step + 1)); start=; \
			for entry in $(ECO_SETUP_STEPS); do \
				set -- $$(echo $$entry | tr : ' '); \
				$(call eco_repair,$$1,resize,$$3); \
			done; \
			$(call eco_tables,$${round}_$${step}); \
			rm -f $(ECO_REPORTS)/setup_table_eco_stale; \
			for entry in $(ECO_HOLD_STEPS); do \
				set -- $$(echo $$entry | tr : ' '); \
				if [ $$3 = fast ]; then margin=$(ECO_HOLD_MARGIN_FAST); else margin=$(ECO_HOLD_MARGIN_SLOW); fi; \
				$(call eco_repair,$$1,$$2,$$3,HOLD_SLACK_MARGIN=$$margin); \
				if [ -f $(ECO_REPORTS)/setup_table_eco_stale ]; then \
					rm $(ECO_REPORTS)/setup_table_eco_stale; \
					$(call eco_tables,$${round}_$${step}); \
				fi; \
			done; \
			first_changed=$$changed; \
			$(call eco_route_half,second,6_eco_round_$${round},$(ECO_ANTENNA_ROUNDS)); \
			if [ $$changed = 0 ]; then \
				if [ $$first_changed = 0 ]; then echo "state unchanged" >> $$info; exit 0; fi; \
				for ext in odb spef v def; do \
					cp $(ECO_RESULTS)/6_eco_$${round}_first.$$ext $(ECO_RESULTS)/6_eco_round_$$round.$$ext; \
				done; \
				counts=$$(sed -n 's/^\(cells\|open_nets\|antenna_nets\)_first /\1_second /p' $$info); \
				echo "$$counts" >> $$info; \
				$(call eco_scale,6_eco_round_$${round}); \
			fi; \
			echo "second_seconds $$(($$(date +%s) - second_started))" >> $$info; \
			echo "route ok" >> $$info; \
			$(call eco_link,6_eco_round_$${round}); \
			$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_leaves.tcl ECO_ROUND=$$round ECO_CLOCK_CHECK=1 \
				ECO_CLOCK_ODB=6_eco_round_$$round.odb CORNERS=typ SIGNOFF_MODE=func \
				RUN_LOG_NAME_STEM=6_eco_$${round}_clock_check; \
			$(call eco_retime,$${round},$${base}); \
			echo "state done" >> $$info; \
		); \
		status=$$?; \
		echo "round_seconds $$(($$(date +%s) - started))" >> $$info; \
		if [ $$status != 0 ] && grep -q "^cut " $$info; then \
			sed -n 's/^cut //p' $$info > $(ECO_RESULTS)/6_eco_round_$$((round + 1))_keepout.txt; \
			echo "note dropped for round $$base, whose database the next round takes" >> $$info; \
			round=$$((round + 1)); continue; \
		fi; \
		if [ $$status != 0 ] || grep -qx "state unchanged" $$info; then break; fi; \
		if awk '$$3 < 0 || $$5 < 0 || $$7 > 0 || $$8 > 0 { left = 1 } END { exit left }' \
			$(ECO_REPORTS)/6_eco_round_$${round}_*_slow.txt $(ECO_REPORTS)/6_eco_round_$${round}_*_fast.txt; then \
			break; \
		fi; \
		base=$$round; round=$$((round + 1)); \
	done
	tclsh $(CURDIR)/flow/eco_rounds.tcl $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_ROUNDS) > $(ECO_RESULTS)/6_eco_chosen.txt
	chosen=$$(tail -1 $(ECO_RESULTS)/6_eco_chosen.txt); \
	echo "ECO: round $$chosen goes on, see $(ECO_REPORTS)/6_eco_rounds.rpt"; \
	for ext in spef v def odb; do cp $(ECO_RESULTS)/6_eco_round_$$chosen.$$ext $(ECO_RESULTS)/6_final.$$ext; done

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
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_open_check.tcl RUN_LOG_NAME_STEM=6_final_open_nets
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
