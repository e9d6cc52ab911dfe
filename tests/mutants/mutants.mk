# Proof that the bank tracker's column-timer gate mutant changes no output, and its self-test

PYTHON ?= python3
MUTANT_WORK ?= build/mutants
MUTANT_DIR = tests/mutants
MUTANT_RTL = rtl/msch_pkg.sv rtl/msch_clock_gate.sv rtl/msch_picker.sv rtl/msch_bank_tracker.sv
MUTANT_FILES = $(MUTANT_DIR)/icg_box.v $(MUTANT_DIR)/msch_gate_miter.sv $(MUTANT_DIR)/msch_gate_proof.sv \
  $(MUTANT_DIR)/gate_proof.sby
MUTANT_SOURCES = msch_pkg.sv msch_clock_gate.sv msch_picker.sv msch_bank_tracker.sv msch_bank_tracker_mutant.sv \
  msch_gate_miter.sv msch_gate_proof.sv
MUTANT_SELF_TEST_CASE = tests/cases/mutant_proof_act_timer.sed

# The tracker's own assertions are left out, as in the sign-off's mutants.
MUTANT_FLATTEN = proc; flatten; delete t:\$$check a:src=*msch_bank_tracker* %i; chformal -lower; opt_clean; \
  dffunmap; opt_clean

.PHONY: mutant-proof mutant-proof-self-test

# Work folder with the mutated tracker and a flat netlist of each top: $(1) folder, $(2) sed script, $(3) tops.
# The script must rename the module and change exactly one other line.
define mutant_setup
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(MUTANT_RTL) $(MUTANT_FILES) $(1)/
	@sed -f $(2) rtl/msch_bank_tracker.sv > $(1)/msch_bank_tracker_mutant.sv
	@changed=$$(diff rtl/msch_bank_tracker.sv $(1)/msch_bank_tracker_mutant.sv | grep -c '^>'); \
	[ "$$changed" -eq 2 ] || { echo "mutant-proof: $(2) changes $$changed lines of the tracker, not 2"; exit 1; }
	@for top in $(3); do \
	  (cd $(1) && yosys -q -l $$top.yosys.log -p "read_verilog icg_box.v; read_slang --top $$top $(MUTANT_SOURCES); \
	    hierarchy -top $$top; $(MUTANT_FLATTEN); write_rtlil $$top.flat.il") \
	  || { echo "mutant-proof: $$top does not elaborate, log $(1)/$$top.yosys.log"; exit 1; }; \
	  $(PYTHON) $(MUTANT_DIR)/gate_enable.py $(1)/$$top.flat.il $(1)/$$top.il $$top '\clk' || exit 1; \
	done
endef

# One task of gate_proof.sby: $(1) folder, $(2) task, $(3) expected status
define mutant_task
	@start=$$(date +%s); \
	(cd $(1) && sby -f gate_proof.sby $(2) > $(2).log 2>&1); \
	status=$$(cut -d' ' -f1 $(1)/gate_proof_$(2)/status 2>/dev/null); \
	grep -E 'summary: +(engine|successful|reached|failed|counterexample)' $(1)/$(2).log | sed 's/^SBY [0-9:]* //'; \
	echo "mutant-proof: $(2): $${status:-no status} in $$(($$(date +%s) - start)) s, log $(1)/$(2).log"; \
	[ "$$status" = "$(3)" ] || { echo "mutant-proof: $(2) should end $(3)"; exit 1; }
endef

mutant-proof: mutant-proof-self-test
	$(call mutant_setup,$(MUTANT_WORK)/proof,$(MUTANT_DIR)/column_timer.sed,msch_gate_proof msch_gate_miter)
	$(call mutant_task,$(MUTANT_WORK)/proof,cover,PASS)
	$(call mutant_task,$(MUTANT_WORK)/proof,prove,PASS)
	@echo "mutant-proof: the column-timer gate mutant changes no output of the picker and bank tracker"

# The bad case must give a counterexample on an output within 30 cycles
mutant-proof-self-test:
	$(call mutant_setup,$(MUTANT_WORK)/self-test,$(MUTANT_SELF_TEST_CASE),msch_gate_miter)
	$(call mutant_task,$(MUTANT_WORK)/self-test,outputs,FAIL)
	@grep -q 'failed assertion .*msch_gate_miter.sv' $(MUTANT_WORK)/self-test/outputs.log \
	  || { echo "mutant-proof: self-test failed on no output assertion"; exit 1; }
	@echo "mutant-proof: self-test fails as it must"

# The register-file models' pin timing check, which catches the inverted macro write clock: on its bad case each
# model must report exactly its one bad write, and nothing for the clean ones.
.PHONY: macro-check-self-test
macro-check-self-test:
	@mkdir -p $(MUTANT_WORK)/macro-check
	@iverilog -g2012 -o $(MUTANT_WORK)/macro-check/bad.vvp tests/cases/fakeregfile_pin_timing_bad.sv \
	  rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
	  || { echo "macro-check: the bad case does not compile"; exit 1; }
	@vvp -n $(MUTANT_WORK)/macro-check/bad.vvp > $(MUTANT_WORK)/macro-check/bad.log 2>&1 || true
	@small=$$(grep -c 'u_small: write pins changed' $(MUTANT_WORK)/macro-check/bad.log); \
	large=$$(grep -c 'u_large: write pins changed' $(MUTANT_WORK)/macro-check/bad.log); \
	[ "$$small" -eq 1 ] && [ "$$large" -eq 1 ] \
	  || { echo "macro-check: $$small and $$large reports on the bad case, expected 1 and 1 (log $(MUTANT_WORK)/macro-check/bad.log)"; exit 1; }
	@echo "macro-check: the models report both bad writes of their bad case"

# One-line RTL changes that the bench must catch, each in a copy of the sources (tests/mutants/bench_mutants.txt),
# and the self-test: a change to a comment must be reported as surviving.
BENCH_MUTANT_CASES ?= $(MUTANT_DIR)/bench_mutants.txt
BENCH_MUTANT_SELF_TEST_CASE = tests/cases/bench_mutants_survivor.txt

.PHONY: bench-mutants bench-mutants-self-test
bench-mutants:
	NUM_CORES=$(NUM_CORES) $(MUTANT_DIR)/bench_mutants.sh $(BENCH_MUTANT_CASES) $(MUTANT_WORK)/bench

bench-mutants-self-test:
	@mkdir -p $(MUTANT_WORK)
	@NUM_CORES=$(NUM_CORES) $(MUTANT_DIR)/bench_mutants.sh $(BENCH_MUTANT_SELF_TEST_CASE) $(MUTANT_WORK)/bench-self-test \
	  > $(MUTANT_WORK)/bench-self-test.log 2>&1; \
	code=$$?; cat $(MUTANT_WORK)/bench-self-test.log; \
	[ $$code -ne 0 ] && grep -q '^SURVIVED ' $(MUTANT_WORK)/bench-self-test.log \
	  || { echo "bench-mutants: self-test: the comment change was not reported as surviving"; exit 1; }
	@echo "bench-mutants: self-test fails as it must"
