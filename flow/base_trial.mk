# Courser-CSD base-layer trial

# Route one net of the final layout again, merge and fill the GDS, and compare the base
# The trial runs in a layout variant of its own and writes its final views to its own folder,
# so the release's layout stays as it is. Its sign-off configuration keeps base_layers against
# the final layout.
BASE_TRIAL_VARIANT := base_trial
BASE_TRIAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/$(BASE_TRIAL_VARIANT)
BASE_TRIAL_DIR := $(CURDIR)/build/trial/base_layers
BASE_TRIAL_NET ?= u_core.u_cfg.status_enable

.PHONY: base-layer-trial

base-layer-trial:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "base-layer-trial: route the layout first" >&2; false; }
	rm -rf $(BASE_TRIAL_RESULTS) $(BASE_TRIAL_DIR) && mkdir -p $(BASE_TRIAL_RESULTS) $(BASE_TRIAL_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc $(BASE_TRIAL_RESULTS)/
	TRIAL_NET=$(BASE_TRIAL_NET) $(ROUTE_MAKE) FLOW_VARIANT=$(BASE_TRIAL_VARIANT) run \
		RUN_SCRIPT=$(CURDIR)/flow/reroute_trial.tcl RUN_LOG_NAME_STEM=reroute_trial
	@test -f $(BASE_TRIAL_RESULTS)/reroute_trial.odb
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(BASE_TRIAL_VARIANT) \
		FINAL_DB=$(BASE_TRIAL_RESULTS)/reroute_trial.odb FINAL_DIR=$(BASE_TRIAL_DIR)/final
	-$(SIGNOFF) run tests/cases/trials/base_layers.toml --only frozen -v --out $(BASE_TRIAL_DIR)/signoff
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"] != "pass")' \
		$(BASE_TRIAL_DIR)/signoff/report.json
