# CI: the function checks, the flow through global placement, and the checks on the placed database

CI_BUILD = $(CURDIR)/build/ci
CI_PLACED = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-function ci-early ci-floorplan

ci:
	sh scripts/ci_steps.sh

ci-function:
	signoff run signoff/ecr_chip.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

ci-early:
	signoff run signoff/ecr_chip.toml --early $(CI_PLACED) --out $(CI_BUILD)/early

ci-floorplan:
	ECR_ODB=$(CI_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
