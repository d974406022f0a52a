# Clock tree, routing, GDS and sign-off, on the placed database of FLOW_VARIANT

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
BACKEND_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)

BACKEND_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: cts route gds signoff

# The tree stage builds and balances the tree. The modes are then repaired in
# turn: setup and hold in the functional mode, hold in each test mode, and the
# functional mode once more.
REPAIR_MODES = func shift capture mbist func

cts:
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_build.tcl RUN_LOG_NAME_STEM=4_1_cts
	step=3; for mode in $(REPAIR_MODES); do \
		$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl \
			RUN_LOG_NAME_STEM=4_$${step}_repair_$$mode SIGNOFF_MODE=$$mode REPAIR_STEP=$$step || exit 1; \
		step=$$((step + 1)); \
	done

route:
	$(BACKEND_ORFS) do-5_1_grt
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's GDS, then the kit's seal ring and metal fill. The kit's Activ and
# GatPoly fill is left out: on a die of this size it runs for most of an hour.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' $(CURDIR)/flow/config.mk))

gds:
	$(BACKEND_ORFS) do-finish
	$(BACKEND_ORFS) do-gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
		-rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_2_sealed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(RESULTS)/6_final.gds \
		-rd no_activ $(RESULTS)/6_2_sealed.gds

signoff:
	signoff run signoff/ecr_chip.toml -D results=$(patsubst $(CURDIR)/%,%,$(RESULTS))
