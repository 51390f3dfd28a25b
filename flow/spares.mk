# Courser-CSD spare map and reach

# Take the final layout unless SPARE_DEF names another, such as $(PLACED_DEF)
SPARE_DEF ?= $(FINAL_DIR)/courser_chip.def
SPARE_MAP := doc/spare_map.csv
SPARE_CHAINS ?= $(SCAN_REPORT)
SPARE_DIR := $(CURDIR)/build/spares
SPARE_REACH_LIMIT ?= 165
SPARE_CPUS ?= 12-13
SPARE_THREADS ?= 2
SPARE_RUN = SPARE_LEFS="$(HANDOFF_LEFS)" taskset -c $(SPARE_CPUS) openroad -no_init -threads $(SPARE_THREADS) -exit

.PHONY: spare-map spare-check spare-check-fails spare-reach

# Write the map from the layout
spare-map:
	@mkdir -p $(SPARE_DIR)
	SPARE_DEF=$(SPARE_DEF) SPARE_MAP=$(SPARE_MAP) $(SPARE_RUN) scripts/spare_map.tcl \
		> $(SPARE_DIR)/map.log 2>&1; status=$$?; \
	grep -E '^(spare_map|Error)' $(SPARE_DIR)/map.log; \
	test $$status = 0 && grep -q '^spare_map: written' $(SPARE_DIR)/map.log

# Hold the layout to the map and to the island rules
SPARE_CHECK_DEF = $(SPARE_DEF)
SPARE_CHECK_LOG = $(SPARE_DIR)/check.log

spare-check:
	@mkdir -p $(dir $(SPARE_CHECK_LOG))
	SPARE_DEF=$(SPARE_CHECK_DEF) SPARE_MAP=$(SPARE_MAP) SPARE_CHAINS=$(SPARE_CHAINS) \
		$(SPARE_RUN) scripts/spare_check.tcl > $(SPARE_CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(spare_check|SPARES|Error)' $(SPARE_CHECK_LOG); \
	test $$status = 0 && grep -q '^SPARES PASS' $(SPARE_CHECK_LOG)

# Show the check failing on a spare moved by three sites and on a gate input taken off its tie
# The island's NOR2 has its B input moved onto the chain link out of the island's clk flop, so
# the chain check fails on that link as well, and no other rule may fail.
SPARE_CASES := $(SPARE_DIR)/cases
SPARE_CASE_ISLAND ?= x3y4

spare-check-fails:
	@mkdir -p $(SPARE_CASES)
	@test -f $(SPARE_DEF) || { echo "spare-check-fails: $(SPARE_DEF) is missing" >&2; false; }
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_LOG=$(SPARE_CASES)/intact.log > /dev/null 2>&1 \
		|| { grep -E 'FAIL|SPARES' $(SPARE_CASES)/intact.log; echo "spare-check-fails: the intact layout fails" >&2; false; }
	awk -v moved=spare_$(SPARE_CASE_ISLAND)_nand2_0 -v pin="( spare_$(SPARE_CASE_ISLAND)_nor2_0 B )" \
		-v anchor="( spare_$(SPARE_CASE_ISLAND)_dff_0 Q )" ' \
		/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
		/^COMPONENTS/ { section = "components" } /^END COMPONENTS/ { section = "" } /^NETS/ { section = "nets" } \
		section == "components" && $$2 == moved && $$6 == "(" { $$7 += 3 * step; $$0 = "    " $$0; shifted++ } \
		section == "nets" && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); removed++ } \
		section == "nets" && (at = index($$0, anchor)) { end = at + length(anchor); \
			$$0 = substr($$0, 1, end - 1) " " pin substr($$0, end); added++ } \
		{ print } \
		END { if (shifted != 1 || removed != 1 || added != 1) { \
			print "spare-check-fails: moved " shifted ", unhooked " removed ", rehooked " added > "/dev/stderr"; exit 1 } }' \
		$(SPARE_DEF) > $(SPARE_CASES)/broken.def
	if $(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARE_CASES)/broken.def \
		SPARE_CHECK_LOG=$(SPARE_CASES)/broken.log > /dev/null 2>&1; then \
		echo "spare-check-fails: the broken layout passed" >&2; false; fi
	grep -E 'FAIL|SPARES' $(SPARE_CASES)/broken.log
	grep -q 'FAIL map_place: 1 of .*spare_$(SPARE_CASE_ISLAND)_nand2_0 at' $(SPARE_CASES)/broken.log
	grep -q 'FAIL tied_inputs: 1 of .*spare_$(SPARE_CASE_ISLAND)_nor2_0/B on' $(SPARE_CASES)/broken.log
	grep -q 'FAIL flop_chain: 1 of .*spare_$(SPARE_CASE_ISLAND)_dff_0/Q reaches spare_$(SPARE_CASE_ISLAND)_nor2_0/B' \
		$(SPARE_CASES)/broken.log
	test $$(grep -c 'spare_check: FAIL' $(SPARE_CASES)/broken.log) = 3
	@echo "spare-check-fails: the check found the moved spare, the untied input and the extra load on the chain"

# Measure the spares' reach
spare-reach:
	@mkdir -p $(SPARE_DIR)
	SPARE_DEF=$(SPARE_DEF) SPARE_CELLS=$(SPARE_DIR)/reach_cells.tsv $(SPARE_RUN) scripts/spare_reach.tcl \
		> $(SPARE_DIR)/reach.log 2>&1; status=$$?; \
	grep -E '^(spare_reach|Error)' $(SPARE_DIR)/reach.log; \
	test $$status = 0 && grep -q '^spare_reach: written' $(SPARE_DIR)/reach.log
	python3 scripts/spare_reach.py --limit $(SPARE_REACH_LIMIT) $(SPARE_DIR)/reach_cells.tsv $(SPARE_DIR)/reach.txt
