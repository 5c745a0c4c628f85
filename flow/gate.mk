# ============================================================================
# gate.mk -- gate on the router's rule violations and slack
# ============================================================================

# Reads the route stage's report and log as they stand and never reruns
# them. Rows route_drc_LEVEL and route_slack_LEVEL in signoff/pending let
# a level through with its figure stated.
route-gate:
	python3 flow/route_gate.py --level $(LEVEL) --folder $(RESULTS_DIR) --corners $(REPAIR_CORNERS) \
	  --pending signoff/pending

.PHONY: route-gate
