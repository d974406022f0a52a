# The kit's whole DRC, extra rules included, on the final GDS

DRC_EXTRA_BUILD = $(CURDIR)/build/drc_extra
DRC_EXTRA_GDS = $(CURDIR)/build/flow/results/ihp-sg13g2/ecr_chip/eco/6_final.gds
DRC_EXTRA_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_EXTRA_JOBS ?= 2

.PHONY: drc-extra

# Decks run DRC_EXTRA_JOBS at a time with one thread each. run_drc.py gives
# every deck as many threads as --density_thr asks, all cores by default, and
# with --mp=1 it ignores --run_dir, so DRC_EXTRA_JOBS must stay above one.
drc-extra:
	test -f $(DRC_EXTRA_GDS)
	rm -rf $(DRC_EXTRA_BUILD)
	mkdir -p $(DRC_EXTRA_BUILD)

# The run takes hours and every deck reads the GDS afresh, so it works on a
# copy that a new layout written meanwhile cannot change.
	cp $(DRC_EXTRA_GDS) $(DRC_EXTRA_BUILD)/6_final.gds
	@echo "drc-extra: log in $(DRC_EXTRA_BUILD)/drc_extra.log"
	status=0; python3 $(DRC_EXTRA_KIT)/run_drc.py --path=$(DRC_EXTRA_BUILD)/6_final.gds --topcell=ecr_chip \
		--run_dir=$(DRC_EXTRA_BUILD) --mp=$(DRC_EXTRA_JOBS) --density_thr=1 \
		>$(DRC_EXTRA_BUILD)/drc_extra.log 2>&1 || status=$$?; \
	python3 scripts/drc_markers.py --run-dir $(DRC_EXTRA_BUILD) --log $(DRC_EXTRA_BUILD)/drc_extra.log \
		--status $$status --deck sg13g2_maximal --deck density >$(DRC_EXTRA_BUILD)/markers.txt; \
	result=$$?; cat $(DRC_EXTRA_BUILD)/markers.txt; exit $$result
