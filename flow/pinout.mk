# Courser-CSD pinout

PINOUT_DIR := build/pinout
PINOUT_DEF = $(FINAL_DIR)/courser_chip.def
PINOUT_CSV := doc/pinout.csv
PINOUT_TABLE := doc/integration.rst
PINOUT_CPUS ?= $(HANDOFF_CPUS)

.PHONY: pinout pinout-check pinout-check-fails

# Read the pads of a routed DEF
# $(1) is the DEF and $(2) the pinout written from it.
pinout_read = @test -f $(1) || { echo "pinout: $(1) is missing" >&2; exit 1; }; \
	mkdir -p $(PINOUT_DIR); \
	PINOUT_LEFS="$(HANDOFF_LEFS)" PINOUT_DEF=$(1) PINOUT_CSV=$(2) \
	PINOUT_SOURCE="$$(basename $(1)), SHA-256 prefix $$(sha256sum $(1) | cut -c1-12)" \
	taskset -c $(PINOUT_CPUS) openroad -no_init -exit scripts/pinout.tcl \
	> $(PINOUT_DIR)/$(notdir $(2)).log 2>&1 || { tail -20 $(PINOUT_DIR)/$(notdir $(2)).log; exit 1; }; \
	grep '^pinout:' $(PINOUT_DIR)/$(notdir $(2)).log

# Write the committed pinout from the routed layout
pinout:
	$(call pinout_read,$(PINOUT_DEF),$(PINOUT_CSV))

# Hold the committed pinout and the integration notes' pin table to the routed layout
pinout-check:
	$(call pinout_read,$(PINOUT_DEF),$(PINOUT_DIR)/layout.csv)
	python3 scripts/check_pinout.py --layout $(PINOUT_DIR)/layout.csv --pinout $(PINOUT_CSV) \
		--table $(PINOUT_TABLE)

# Show the check failing on a bond pad moved in the layout and on a pin renamed in the table
# The tdi bond pad moves 10 um east in a copy of the routed DEF, and tms becomes tmx in a copy
# of the integration notes.
PINOUT_CASES := $(PINOUT_DIR)/cases

pinout-check-fails:
	@mkdir -p $(PINOUT_CASES)
	awk '$$1 == "-" && $$2 == "IO_BOND_u_pad_tdi" && $$5 == "FIXED" { $$7 = $$7 + 10000; done = 1 } \
		{ print } END { exit !done }' $(PINOUT_DEF) > $(PINOUT_CASES)/moved.def
	$(call pinout_read,$(PINOUT_CASES)/moved.def,$(PINOUT_CASES)/moved.csv)
	if python3 scripts/check_pinout.py --layout $(PINOUT_CASES)/moved.csv --pinout $(PINOUT_CSV) \
		--table $(PINOUT_TABLE) > $(PINOUT_CASES)/moved.log; then \
		echo "pinout-check-fails: a moved bond pad passed" >&2; false; fi
	cat $(PINOUT_CASES)/moved.log
	grep -q 'bond_pad_x is 610.00 in the layout, 600.00' $(PINOUT_CASES)/moved.log
	sed 's/^South  520, 105    tms          in /South  520, 105    tmx          in /' $(PINOUT_TABLE) \
		> $(PINOUT_CASES)/renamed.rst
	! cmp -s $(PINOUT_TABLE) $(PINOUT_CASES)/renamed.rst
	$(call pinout_read,$(PINOUT_DEF),$(PINOUT_CASES)/layout.csv)
	if python3 scripts/check_pinout.py --layout $(PINOUT_CASES)/layout.csv --pinout $(PINOUT_CSV) \
		--table $(PINOUT_CASES)/renamed.rst > $(PINOUT_CASES)/renamed.log; then \
		echo "pinout-check-fails: a renamed pin passed" >&2; false; fi
	cat $(PINOUT_CASES)/renamed.log
	grep -q 'pin is tmx, the pinout has tms' $(PINOUT_CASES)/renamed.log
	@echo "pinout-check-fails: the check failed on the moved bond pad and on the renamed pin"
