# Reset X simulation

XSIM_DIR := build/xsim
XSIM_THREADS ?= 2
XSIM_SEED ?= 1
XSIM_NETLIST ?= build/flow/final/courser_chip.v
XSIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XSIM_RTL ?= rtl
XSIM_TB ?= tb
XSIM_RTL_FILES = $(patsubst rtl/%,$(XSIM_RTL)/%,$(RTL))
XSIM_BENCH := $(XSIM_RTL)/courser_pkg.sv $(XSIM_TB)/courser_tb_pkg.sv $(XSIM_TB)/sample_host.sv \
	$(XSIM_TB)/report_monitor.sv $(XSIM_TB)/jtag_host.sv $(XSIM_TB)/xsim/xsim_tb.sv

.PHONY: xsim xsim-final xsim-fails xsim-final-fails

xsim xsim-final xsim-fails xsim-final-fails: THREADS = $(XSIM_THREADS)

# Simulate a file list from unknown state and keep the log
# $(1) is the run's folder. The run passes only on exit 0 together with the PASS line.
xsim_run = rm -f $(1)/status; { $(call sim_gate_run,$(1)/files.f,xsim_tb) +seed=$(XSIM_SEED); echo $$? > $(1)/status; } 2>&1 \
	| tee $(1)/xsim.log | grep -v ': warning: '; \
	test "$$(cat $(1)/status)" = 0 && grep -q '^XSIM PASS' $(1)/xsim.log

# Show a run that must fail, and why it failed
# $(1) is the run's folder and $(2) what it leaves out. The run must fail on rpt_clk.
define xsim_expect_fail
if ( $(call xsim_run,$(1)) ) > $(1)/run.log 2>&1; then \
	echo "$@: $(2) passed" >&2; false; fi
grep -m 3 '^xsim: ERROR' $(1)/xsim.log
grep -E '^xsim: [0-9]+ pin checks|^XSIM' $(1)/xsim.log
grep -q '^XSIM FAIL' $(1)/xsim.log
grep -q 'rpt_clk=x' $(1)/xsim.log
endef

# Run on the RTL with the SRAM, pad and cell models
xsim:
	@mkdir -p $(XSIM_DIR)/rtl
	printf '%s\n' $(XSIM_RTL_FILES) $(wildcard $(XSIM_TB)/models/*.sv) $(filter-out $(XSIM_RTL)/courser_pkg.sv,$(XSIM_BENCH)) \
		> $(XSIM_DIR)/rtl/files.f
	$(call xsim_run,$(XSIM_DIR)/rtl)

# Run on the routed netlist with the kit's cell models
xsim_netlist_files = printf '%s\n' $(XSIM_CELLS)/sg13g2_udp.v $(XSIM_CELLS)/sg13g2_stdcell.v \
	$(wildcard $(XSIM_TB)/models/RM_*.sv $(XSIM_TB)/models/sram_model.sv $(XSIM_TB)/models/sg13g2_IOPad*.sv) \
	$(1) $(XSIM_BENCH) > $(2)/files.f

xsim-final:
	@mkdir -p $(XSIM_DIR)/final
	test -f $(XSIM_NETLIST)
	$(call xsim_netlist_files,$(XSIM_NETLIST),$(XSIM_DIR)/final)
	$(call xsim_run,$(XSIM_DIR)/final)

# Show the check failing when the report clock divider has no reset
xsim-fails:
	@mkdir -p $(XSIM_DIR)/fails
	python3 tb/xsim/drop_reset.py rtl rtl/report_framer.sv rpt_clk $(XSIM_DIR)/fails/report_framer.sv
	printf '%s\n' $(patsubst rtl/report_framer.sv,$(XSIM_DIR)/fails/report_framer.sv,$(RTL)) \
		$(wildcard tb/models/*.sv) $(filter-out $(XSIM_RTL)/courser_pkg.sv,$(XSIM_BENCH)) > $(XSIM_DIR)/fails/files.f
	$(call xsim_expect_fail,$(XSIM_DIR)/fails,the run without the divider's reset)

# Show the netlist run failing when the flop behind the rpt_clk pad has its reset tied off
xsim-final-fails:
	@mkdir -p $(XSIM_DIR)/final_fails
	test -f $(XSIM_NETLIST)
	python3 tb/xsim/drop_reset.py netlist $(XSIM_NETLIST) u_pad_rpt_clk $(XSIM_DIR)/final_fails/courser_chip.v
	$(call xsim_netlist_files,$(XSIM_DIR)/final_fails/courser_chip.v,$(XSIM_DIR)/final_fails)
	$(call xsim_expect_fail,$(XSIM_DIR)/final_fails,the netlist without the divider's reset)
