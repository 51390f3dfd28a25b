# Clock gating tests

GATING_DIR := build/gating
GATING_CASES := tests/cases/gating
GATING_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
GATING_BENCH := tb/courser_tb_pkg.sv tb/sample_host.sv tb/report_monitor.sv tb/jtag_host.sv
GATING_MODELS := $(wildcard tb/models/*.sv)

# Runs, each with its top and plusargs
GATING_RUNS := link_reset run_restart lost_hop

gating_top_link_reset := link_reset_tb
gating_args_link_reset := +cases=$(GATING_CASES)/link_reset
gating_top_run_restart := courser_tb
gating_args_run_restart := +test=restart_run +cases=$(GATING_CASES)/run_restart
gating_top_lost_hop := courser_tb
gating_args_lost_hop := +test=restart_run +cases=$(GATING_CASES)/lost_hop
gating_top_tones := courser_tb
gating_args_tones := +test=tones
gating_top_bist := courser_tb
gating_args_bist := +test=bist

gating_source_courser_tb := tb/courser_tb.sv
gating_source_link_reset_tb := tb/gating/link_reset_tb.sv

# Planted faults, each with the runs that must end BENCH FAIL on it
# Each fault takes one term out of a clock gate's enable. The tones and bist runs are those of the
# main testbench.
GATING_FAULTS := chirp_link_hold delay_link_hold delay_restart_all delay_hop_lost sched_restart_all \
	track_restart track_refine march_start control_bist_clear

gating_catch_chirp_link_hold := link_reset
gating_catch_delay_link_hold := link_reset
gating_catch_delay_restart_all := run_restart
gating_catch_delay_hop_lost := lost_hop
gating_catch_sched_restart_all := run_restart
gating_catch_track_restart := link_reset run_restart lost_hop
gating_catch_track_refine := tones
gating_catch_march_start := bist
gating_catch_control_bist_clear := bist

.PHONY: gating-tests gating-tests-fails

# Simulate one run on the RTL of a folder, keeping its log, exit code and time
# $(1) is the RTL folder, $(2) the run and $(3) the log.
gating_run = printf '%s\n' $(patsubst rtl/%,$(1)/%,$(RTL)) $(GATING_MODELS) $(GATING_BENCH) \
	$(gating_source_$(gating_top_$(2))) > $(3).f; \
	start=$$(date +%s.%N); \
	$(call sim_rtl_run,$(3).f,$(gating_top_$(2))) $(gating_args_$(2)) +period_ns=$(GATING_PERIOD) \
	> $(3) 2>&1; echo $$? > $(3).status; \
	printf '%s: %-34s %-11s %5.1f s\n' "$@" "$(notdir $(1:/rtl=)) $(2)" \
	"$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1)" $$(echo "$$(date +%s.%N) - $$start" | bc)

# A run passes on exit 0 with BENCH PASS as its last verdict, and is seen failing only on a
# BENCH FAIL verdict, so that a crash or a build error does not count as caught.
gating_passed = test "$$(cat $(1).status)" = 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS"
gating_failed = test "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH FAIL"

# Copy the RTL and plant one fault in the copy
gating_plant = rm -rf $(GATING_DIR)/faults/$(1) && mkdir -p $(GATING_DIR)/faults/$(1) \
	&& cp -r rtl $(GATING_DIR)/faults/$(1)/ \
	&& patch -s -d $(GATING_DIR)/faults/$(1) -p1 < $(GATING_CASES)/faults/$(1).patch

# Run the gating cases on the RTL
gating-tests:
	@mkdir -p $(GATING_DIR)/logs
	@failed=""; \
	$(foreach run,$(GATING_RUNS),$(call gating_run,rtl,$(run),$(GATING_DIR)/logs/$(run).log); \
		$(call gating_passed,$(GATING_DIR)/logs/$(run).log) || failed="$$failed $(run)"; ) \
	if [ -n "$$failed" ]; then echo "gating-tests: failed:$$failed" >&2; exit 1; fi; \
	echo "gating-tests: every run ended BENCH PASS"

# Show each run failing on the faults that it must catch
gating-tests-fails:
	@mkdir -p $(GATING_DIR)/faults
	@missed=""; \
	$(foreach fault,$(GATING_FAULTS),echo "gating-tests-fails: $(fault)"; \
		$(call gating_plant,$(fault)) || missed="$$missed $(fault)"; \
		$(foreach run,$(gating_catch_$(fault)),\
			$(call gating_run,$(GATING_DIR)/faults/$(fault)/rtl,$(run),$(GATING_DIR)/faults/$(fault)/$(run).log); \
			$(call gating_failed,$(GATING_DIR)/faults/$(fault)/$(run).log) || missed="$$missed $(fault):$(run)"; )) \
	if [ -n "$$missed" ]; then echo "gating-tests-fails: not caught:$$missed" >&2; exit 1; fi; \
	echo "gating-tests-fails: every fault was caught"
