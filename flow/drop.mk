# Courser-CSD static drop and grid current in the workloads

DROP_DEF ?= $(FLOW_WORK)/final/courser_chip.def
DROP_NETLIST ?= $(FLOW_WORK)/final/courser_chip.v
DROP_SIGNOFF ?= build/signoff/courser_chip
DROP_DIR ?= $(CURDIR)/build/drop
DROP_CPUS ?= 12-14
DROP_THREADS ?= 3
DROP_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/courser_chip.limits.toml)
DROP_SCALE ?= 1.25
DROP_CORNERS := typ slow
DROP_FILLS ?= 2
DROP_SPEF_typ = $(DROP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
DROP_SPEF_slow = $(DROP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
DROP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DROP_RTL ?= rtl
DROP_TB ?= tb
DROP_MODELS = $(DROP_CELLS)/sg13g2_udp.v $(DROP_CELLS)/sg13g2_stdcell.v \
	$(wildcard $(DROP_TB)/models/RM_*.sv $(DROP_TB)/models/sram_model.sv $(DROP_TB)/models/sg13g2_IOPad*.sv)
DROP_BENCH := $(DROP_RTL)/courser_pkg.sv $(DROP_TB)/courser_tb_pkg.sv $(DROP_TB)/sample_host.sv \
	$(DROP_TB)/report_monitor.sv $(DROP_TB)/jtag_host.sv $(DROP_TB)/courser_tb.sv $(DROP_TB)/power/bist_dump_tb.sv
DROP_GROUPS := group1 group2 group3 group4

.PHONY: drop drop-fails current-check current-check-fails

# Dump scan shift with random fill on the routed netlist
# The chains are filled once to reach random state, and the dump covers DROP_FILLS more fills.
$(DROP_DIR)/shift/sim.log: $(DROP_NETLIST) $(DROP_TB)/scan/scan_tb.sv $(DROP_TB)/scan/chain_args.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/check_chains.py --write $(@D)/chains.csv $(DROP_NETLIST) > $(@D)/trace.log 2>&1 \
		|| { tail -12 $(@D)/trace.log; false; }
	printf '%s\n' $(DROP_MODELS) $(DROP_NETLIST) $(DROP_TB)/scan/scan_tb.sv > $(@D)/files.f
	plusargs=$$(python3 $(DROP_TB)/scan/chain_args.py $(@D)/chains.csv) || exit 1; \
	taskset -c $(DROP_CPUS) $(call sim_gate_run,$(@D)/files.f,scan_tb) $$plusargs +fills=$(DROP_FILLS) \
		+dump=$(@D)/shift.vcd > $(@D)/sim.log.new 2>&1 || { tail -20 $(@D)/sim.log.new; false; }
	grep -q '^SCAN PASS' $(@D)/sim.log.new || { tail -20 $(@D)/sim.log.new; false; }
	grep '^scan_sim: window\|^SCAN' $(@D)/sim.log.new
	mv $(@D)/sim.log.new $@

$(DROP_DIR)/activity/shift.act: $(DROP_DIR)/shift/sim.log flow/vcd_activity.py
	@mkdir -p $(@D)
	windows=$$(sed -n 's/^scan_sim: window /--window /p' $<); test -n "$$windows" || exit 1; \
	taskset -c $(DROP_CPUS) python3 flow/vcd_activity.py $(DROP_DIR)/shift/shift.vcd $(@D) \
		--scope scan_tb.dut $$windows
	rm -f $(DROP_DIR)/shift/shift.vcd

# Dump the testbench's BIST run on the routed netlist
# The dump covers the march, with one window for each group. The testbench's files set no
# timescale and took the cell models' 1ns/10ps, so the clock's half period came out in 10 ps
# steps, 8.48 ns a cycle, and the patched bench's table writes, placed 28,000 cycles ahead, met
# the port 20 edges early. A line ahead of them gives them the sign-off bench's 1ns/1ps.
$(DROP_DIR)/bist/sim.log: $(DROP_NETLIST) $(DROP_BENCH)
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '`timescale 1ns/1ps\n' > $(@D)/timescale.sv
	printf '%s\n' $(DROP_MODELS) $(DROP_NETLIST) $(@D)/timescale.sv $(DROP_BENCH) > $(@D)/files.f
	taskset -c $(DROP_CPUS) $(call sim_gate_run,$(@D)/files.f,bist_dump_tb) +test=bist \
		+dump=$(@D)/bist.vcd > $(@D)/sim.log.new 2>&1 || { tail -20 $(@D)/sim.log.new; false; }
	grep -q '^BENCH PASS' $(@D)/sim.log.new || { tail -20 $(@D)/sim.log.new; false; }
	grep '^bist_dump: window\|BIST done\|^BENCH' $(@D)/sim.log.new
	mv $(@D)/sim.log.new $@

$(foreach group,$(DROP_GROUPS),$(DROP_DIR)/activity/$(group).act) &: $(DROP_DIR)/bist/sim.log flow/vcd_activity.py
	@mkdir -p $(DROP_DIR)/activity
	windows=$$(sed -n 's/^bist_dump: window /--window /p' $<); test -n "$$windows" || exit 1; \
	taskset -c $(DROP_CPUS) python3 flow/vcd_activity.py $(DROP_DIR)/bist/bist.vcd $(DROP_DIR)/activity \
		--scope bist_dump_tb.bench.dut $$windows
	rm -f $(DROP_DIR)/bist/bist.vcd

DROP_ACTIVITY_shift = $(DROP_DIR)/activity/shift.act
DROP_ACTIVITY_bist = $(foreach group,$(DROP_GROUPS),$(DROP_DIR)/activity/$(group).act)

# Power and grid of one workload at one corner
# $(1) is the workload and $(2) the corner. The functional workload takes the sign-off's own
# instance power, which is typical only.
define drop_rules
$(DROP_DIR)/$(2)/$(1)/instances.tsv: flow/drop_power.tcl $(DROP_DEF) $(DROP_SPEF_$(2)) $(DROP_ACTIVITY_$(1)) \
		constraints/courser_chip.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)
	DROP_WORKLOAD=$(1) DROP_CORNER=$(2) DROP_DEF=$(DROP_DEF) DROP_DIR=$$(@D) DROP_SPEF=$(DROP_SPEF_$(2)) \
		DROP_ACTIVITY="$(DROP_ACTIVITY_$(1))" taskset -c $(DROP_CPUS) openroad -no_init -threads 1 \
		-exit flow/drop_power.tcl > $$(@D)/power.log 2>&1 || { tail -20 $$(@D)/power.log; false; }
	@grep '^drop_power:' $$(@D)/power.log

$(DROP_DIR)/$(2)/$(1)/drop.txt: flow/drop.tcl $(DROP_DEF) $(DROP_DIR)/$(2)/$(1)/instances.tsv
	rm -f $$@
	DROP_WORKLOAD=$(1) DROP_CORNER=$(2) DROP_DEF=$(DROP_DEF) DROP_DIR=$$(@D) \
		DROP_POWER_TABLE=$$(@D)/instances.tsv taskset -c $(DROP_CPUS) openroad -no_init -threads 1 \
		-exit flow/drop.tcl > $$(@D)/drop.log 2>&1 || { tail -20 $$(@D)/drop.log; false; }
	@grep '^drop:' $$(@D)/drop.log | grep -v ' fed at '
endef
$(foreach corner,$(DROP_CORNERS),$(foreach workload,shift bist,$(eval $(call drop_rules,$(workload),$(corner)))))

$(DROP_DIR)/typ/func/instances.tsv: $(DROP_SIGNOFF)/power/instances.tsv
	@mkdir -p $(@D)
	cp $< $@

$(DROP_DIR)/typ/func/drop.txt: flow/drop.tcl $(DROP_DEF) $(DROP_DIR)/typ/func/instances.tsv
	rm -f $@
	DROP_WORKLOAD=func DROP_CORNER=typ DROP_DEF=$(DROP_DEF) DROP_DIR=$(@D) \
		DROP_POWER_TABLE=$(@D)/instances.tsv taskset -c $(DROP_CPUS) openroad -no_init -threads 1 \
		-exit flow/drop.tcl > $(@D)/drop.log 2>&1 || { tail -20 $(@D)/drop.log; false; }
	@grep '^drop:' $(@D)/drop.log | grep -v ' fed at '

DROP_RESULTS = $(DROP_DIR)/typ/func/drop.txt \
	$(foreach corner,$(DROP_CORNERS),$(foreach workload,shift bist,$(DROP_DIR)/$(corner)/$(workload)/drop.txt))

# Hold each workload, and the heavier of shift and functional at 1.25 times, to the limits
drop: $(DROP_RESULTS)
	@test -n "$(DROP_LIMIT_PCT)" || { echo "drop: ir_drop_pct is missing from the limits" >&2; false; }
	tclsh flow/drop_check.tcl $(DROP_LIMIT_PCT) $(DROP_SCALE) $^ > $(DROP_DIR)/check.txt \
		|| { cat $(DROP_DIR)/check.txt; false; }
	@cat $(DROP_DIR)/check.txt

# Show that a miss fails
# The same results are held to a tenth of the limit, which the grid misses in every workload.
drop-fails: $(DROP_RESULTS)
	@mkdir -p $(DROP_DIR)/cases
	if tclsh flow/drop_check.tcl 0.16 $(DROP_SCALE) $^ > $(DROP_DIR)/cases/tight_limit.txt 2>&1; then \
		echo "drop-fails: a drop above a 0.16% limit passed" >&2; false; fi
	cat $(DROP_DIR)/cases/tight_limit.txt
	grep -q '^FAIL' $(DROP_DIR)/cases/tight_limit.txt

# Hold the grid's current density and the pad currents to the kit's DC limits
# The functional currents are the sign-off's, the shift currents those of the own solve at the
# slow corner. Wires and vias come from the own solve's lists, since the layout is the same.
CURRENT_CASES = func:$(DROP_SIGNOFF)/ir shift:$(DROP_DIR)/slow/shift

current-check: $(DROP_DIR)/slow/shift/drop.txt $(DROP_DIR)/typ/func/drop.txt
	python3 flow/current_check.py --shapes $(DROP_DIR)/typ/func $(CURRENT_CASES) \
		> $(DROP_DIR)/current.txt || { cat $(DROP_DIR)/current.txt; false; }
	@cat $(DROP_DIR)/current.txt

# Show the check failing on ten times the functional current
current-check-fails: $(DROP_DIR)/typ/func/drop.txt
	@mkdir -p $(DROP_DIR)/cases
	if python3 flow/current_check.py --shapes $(DROP_DIR)/typ/func --scale 10 \
		func:$(DROP_SIGNOFF)/ir > $(DROP_DIR)/cases/current_x10.txt 2>&1; then \
		echo "current-check-fails: ten times the current passed" >&2; false; fi
	cat $(DROP_DIR)/cases/current_x10.txt
	grep -q '^FAIL' $(DROP_DIR)/cases/current_x10.txt
