# Sign-off of the final layout

# The whole sign-off beside the views and the project's checks, then the hand-off
# analyses (mk/handoff.mk), which read sign-off's parasitics. Sign-off runs on six
# threads and the views and checks one after another beside it, so the run keeps to
# eight. Every one runs whatever sign-off's verdict, and the target fails at the end
# if any of them failed. The views go before the checks because March C- with SDF and
# the clock report read the corner parasitics they write. Latency, idle power and the IR
# reports wait for the hand-off, because they read the bench logs that sign-off rewrites
# (release 1.1's idle power, run beside it, found them gone) or its typical parasitics.
# The run writes its figures to runs/signoff.csv (--record), so that its record check
# compares the layout with its own figures and the file can be committed with the release.
SIGNOFF_LOG = $(CURDIR)/build/signoff_run.log
signoff: export ROUTE_GATE_STOP = 0
signoff: gds
	status=0; \
	$(STAGE_TIME) signoff signoff run signoff/ecr_chip.toml --record -j 6 > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	$(STAGE_TIME) views $(MAKE) views || status=1; \
	$(STAGE_TIME) checks $(MAKE) -k $(filter-out check-idle-power check-latency,$(CHECKS)) clock-report || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	$(STAGE_TIME) handoff $(MAKE) -k handoff || status=1; \
	exit $$status
