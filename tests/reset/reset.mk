# Four-state reset simulation in Icarus, on the RTL and on a gate netlist

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
RESET_WORK ?= build/reset
NETLIST ?= build/flow/results/asap7/msch/base/6_final.v
RESET_ARGS ?=
RESET_TB = tests/reset/msch_reset_tb.sv
RESET_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MACROS = rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv
RESET_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELL_FILES = $(addprefix $(RESET_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RESET_SELF_TEST_CASE = tests/cases/reset_sim_backend_no_reset.patch
RESET_SELF_TEST_EXPECT = ^FAIL be_wr_valid is x at

# Icarus reports two constructs that it does not handle in full. Neither changes the result: a constant select
# in an always_* process makes it sensitive to the whole vector, and ifnone on an edge-sensitive specify path
# only drops a zero path delay. The assertions in always_ff draw a synthesis warning and still run. Any other
# message of the compiler fails the run.
RESET_KNOWN_SORRY = constant selects in always_|ifnone with an edge-sensitive path
RESET_KNOWN_COMPILE = $(RESET_KNOWN_SORRY)|System task \(\$$error\) cannot be synthesized

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-self-test

reset-sim: reset-sim-self-test reset-sim-rtl reset-sim-netlist

# Compile and run one testbench: $(1) name, $(2) sources, $(3) expected verdict, $(4) plusargs of its own.
define reset_run
	@mkdir -p $(RESET_WORK)
	@echo "reset-sim: $(1), log $(RESET_WORK)/$(1).log"
	@start=$$(date +%s); \
	TMPDIR=/tmp iverilog -g2012 -s msch_reset_tb -o $(RESET_WORK)/$(1).vvp $(2) > $(RESET_WORK)/$(1).compile.log 2>&1 \
	  && ! grep -Eq -v '$(RESET_KNOWN_COMPILE)' $(RESET_WORK)/$(1).compile.log \
	  || { grep -Ev '$(RESET_KNOWN_COMPILE)' $(RESET_WORK)/$(1).compile.log | tail -20; \
	       echo "reset-sim: $(1) does not compile cleanly, log $(RESET_WORK)/$(1).compile.log"; exit 1; }; \
	compiled=$$(date +%s); \
	vvp -n $(RESET_WORK)/$(1).vvp $(RESET_ARGS) $(4) > $(RESET_WORK)/$(1).log 2>&1; \
	code=$$?; \
	finished=$$(date +%s); \
	grep -E '^(FAIL|reset:|note:)' $(RESET_WORK)/$(1).log | head -40; \
	verdict=$$(grep -E '^RESET (PASS|FAIL)$$' $(RESET_WORK)/$(1).log | tail -1); \
	unexpected=$$(grep -Evc '$(RESET_LOG_LINES)' $(RESET_WORK)/$(1).log); \
	grep -Ev '$(RESET_LOG_LINES)' $(RESET_WORK)/$(1).log | head -10; \
	echo "reset-sim: $(1): $${verdict:-no verdict} (exit $$code, $$unexpected other log lines)," \
	  "compile $$((compiled - start)) s, run $$((finished - compiled)) s"; \
	$(3)
endef

# Lines of the testbench's own, of $$finish and of $$fatal. Anything else, such as an RTL assertion's ERROR, fails
# the run.
RESET_LOG_LINES = ^(reset: |note: |FAIL |RESET (PASS|FAIL)$$|FATAL: |       Time: )|: \$$finish called at

reset_expect_pass = [ "$$verdict" = "RESET PASS" ] && [ $$code -eq 0 ] && [ $$unexpected -eq 0 ]

reset-sim-rtl:
	$(call reset_run,rtl,$(RESET_TB) $(RESET_RTL) $(RESET_MACROS) $(RESET_CELL_FILES),$(reset_expect_pass))

# The kit has Verilog models for the RVT cells only. The LVT and SLVT cells have the same function, so the
# netlist run takes a copy of each model under the other two names.
$(RESET_WORK)/cells.v: $(RESET_CELL_FILES)
	@mkdir -p $(RESET_WORK)
	cat $(RESET_CELL_FILES) > $@.tmp
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(RESET_CELL_FILES) >> $@.tmp
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(RESET_CELL_FILES) >> $@.tmp
	mv $@.tmp $@

reset-sim-netlist: $(RESET_WORK)/cells.v
	@[ -r $(NETLIST) ] || { echo "reset-sim: no netlist at $(NETLIST)"; exit 1; }
	$(call reset_run,netlist,$(RESET_TB) $(NETLIST) $(RESET_MACROS) $(RESET_WORK)/cells.v,$(reset_expect_pass))

# The bad case: a copy of the RTL in which the back end's write-data pointers have no reset. Their unknown
# state must reach be_wr_valid and fail the run.
reset-sim-self-test:
	@rm -rf $(RESET_WORK)/self-test
	@mkdir -p $(RESET_WORK)/self-test
	@cp -r rtl $(RESET_WORK)/self-test/
	@patch -s -p1 -d $(RESET_WORK)/self-test < $(RESET_SELF_TEST_CASE) \
	  || { echo "reset-sim: $(RESET_SELF_TEST_CASE) does not apply"; exit 1; }
	$(call reset_run,self-test,$(RESET_TB) $(addprefix $(RESET_WORK)/self-test/,$(RESET_RTL) $(RESET_MACROS)) \
	  $(RESET_CELL_FILES),\
	  if [ "$$verdict" = "RESET FAIL" ] && [ $$code -ne 0 ] \
	    && grep -Eq '$(RESET_SELF_TEST_EXPECT)' $(RESET_WORK)/self-test.log; \
	  then echo "reset-sim: self-test fails as it must"; \
	  else echo "reset-sim: self-test did not fail on $(RESET_SELF_TEST_CASE)"; exit 1; fi,+ready_timeout=2000)
