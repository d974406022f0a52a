# Detailed route, fill and the flow's final report

# Global route and detailed route are recorded apart, so that a build that
# the route gate stopped goes on from the global route it already has.
route: cts
	$(STAGE_TIME) grt $(MAKE) $(RESULTS)/5_1_grt.odb
	$(STAMPS) record $(RESULTS)
	$(STAGE_TIME) route $(MAKE) $(RESULTS)/5_route.odb
	$(STAMPS) record $(RESULTS)

# The first detailed route writes its database before any antenna round, and
# each round then runs in a session of its own (flow/route_rounds.sh). In the
# release 1.2 run the first round stopped with DRT-0206 on bank 7's SRAM read
# enable, a net it had not repaired, and the route stage, which wrote its
# database only at its end, kept nothing.
BACKEND_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/ecr_chip/$(FLOW_VARIANT)
ANTENNA_ROUNDS = 3

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	ROUTE_GATE_STOP=$(ROUTE_GATE_STOP) $(ROUTE_GATE)
	$(BACKEND_ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_0_droute.odb
	sh $(CURDIR)/flow/route_rounds.sh 5_2_0_droute.odb 5_2_route.odb $(ANTENNA_ROUNDS) 5_2_antenna \
		$(RESULTS) $(BACKEND_REPORTS) $(BACKEND_LOGS) $(BACKEND_ORFS)
	$(BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final report of the routed database: extraction and 6_final.odb
finish: route
	$(STAGE_TIME) finish $(MAKE) $(RESULTS)/6_final.odb
	$(STAMPS) record $(RESULTS)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish
