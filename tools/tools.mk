# Courser-CSD tools

SYNTH := gatesyn
PNR := laypnr
OPENROAD_EXE := $(shell command -v $(PNR))
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

# Synthesis
# $(1) is LANES, $(2) the result folder and $(3), where given, the RTL files in place of design.json.
synth_run = $(SYNTH) tools/synth.tcl lanes=$(1) out=$(2) threads=$(THREADS) $(if $(3),"files=$(strip $(3))") \
	> $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; false; }
synth_units_run = $(SYNTH) tools/synth.tcl lanes=$(1) out=$(2) threads=$(THREADS) hierarchy=1 \
	> $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; false; }

# Equivalence
# $(1) is the netlist, $(2) the working folder and $(3) the stages of its synthesis.
equiv_run = EQUIV=$(EQUIV) SYNTH=$(SYNTH) THREADS=$(THREADS) tools/eqcheck.sh $(1) $(2) $(3)

# Equivalence with a release, clock gates taken as enables
# $(1) is the netlist, $(2) the working folder, $(3) the release's RTL folder and $(4) the folder
# of its synthesis.
equiv_release_run = EQUIV_RTL=$(3) EQUIV_THROUGH=$(4)/courser_chip.v EQUIV_GATES=as_enables \
	$(call equiv_run,$(1),$(2),$(4)/stages)

# Name the equivalence target after the tool as well
.PHONY: eqcheck
eqcheck: equiv

# RTL simulation of a testbench
# $(1) is the file list and $(2) the top; plusargs follow the call.
sim_rtl_run = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# Gate-level simulation
# $(1) is the file list and $(2) the top. The kit's cell models run without their specify blocks.
sim_gate_run = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Gate-level simulation with the layout's delays
# $(1) is the file list, $(2) the top and $(3) the SDF, annotated at its late values on the top's
# instance dut. Timing checks are off, so no notifier turns a flop to X, and a test that needs a
# window checks it itself. Each run takes one thread, since the sweeps run several side by side.
sim_timed_run = $(SIM) sim -f $(1) --top $(2) -sdf max:$(2).dut=$(3) -notimingchecks --threads 1 --build-threads 1

# Check the log of a timed run, named after the command, for an SDF annotated on every cell
sim_timed_annotated = grep -q '^\[sdf\] .*: cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch).*; parse errors 0'
