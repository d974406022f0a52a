# Detailed route, fill and the flow's final report

# Global route and detailed route are recorded apart, so that a build that
# the route gate stopped goes on from the global route it already has.
route: cts
	$(STAGE_TIME) grt $(MAKE) $(RESULTS)/5_1_grt.odb
	$(STAMPS) record $(RESULTS)
	$(STAGE_TIME) route $(MAKE) $(RESULTS)/5_route.odb
	$(STAMPS) record $(RESULTS)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	ROUTE_GATE_STOP=$(ROUTE_GATE_STOP) $(ROUTE_GATE)
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final report of the routed database: extraction and 6_final.odb
finish: route
	$(STAGE_TIME) finish $(MAKE) $(RESULTS)/6_final.odb
	$(STAMPS) record $(RESULTS)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish
