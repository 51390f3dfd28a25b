# Clock gate duty in the workload run

DUTY_DIR := build/duty
DUTY_THREADS ?= 2
DUTY_BENCH := tb/courser_tb_pkg.sv tb/sample_host.sv tb/report_monitor.sv tb/jtag_host.sv tb/courser_tb.sv

.PHONY: gate-duty

gate-duty: THREADS = $(DUTY_THREADS)

# Count the edges of every gated clock in the workload run of the RTL
# The gates and the registers below them are read from the synthesized netlist, and the duty of a
# group is the share of its parent clock's edges that reach its registers.
gate-duty: $(NETLIST)
	@mkdir -p $(DUTY_DIR)
	python3 scripts/gate_duty.py probe $(NETLIST) $(DUTY_DIR)/gate_duty_tb.sv
	printf '%s\n' $(RTL) $(wildcard tb/models/*.sv) $(DUTY_BENCH) $(DUTY_DIR)/gate_duty_tb.sv \
		> $(DUTY_DIR)/files.f
	$(call sim_gate_run,$(DUTY_DIR)/files.f,gate_duty_tb) +test=workload \
		> $(DUTY_DIR)/sim.log 2>&1 || { tail -20 $(DUTY_DIR)/sim.log; false; }
	grep -q '^BENCH PASS' $(DUTY_DIR)/sim.log || { tail -20 $(DUTY_DIR)/sim.log; false; }
	python3 scripts/gate_duty.py report $(NETLIST) $(DUTY_DIR)/sim.log $(DUTY_DIR)/duty.csv
