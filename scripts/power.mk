# Idle and full-load power at SS from a gate-level run of the workload, with a row per figure in RECORD

PYTHON ?= python3
NUM_CORES ?= 8
ODB ?= build/flow/results/asap7/msch/base/6_final.odb
SPEF ?= $(patsubst %.odb,%.spef,$(ODB))
RECORD ?= build/power/idle_power.csv
POWER_WORK ?= build/power/$(basename $(notdir $(ODB)))

# The netlist beside the database (6_final.v for 6_final.odb) unless NETLIST is given on the command line or in
# the environment; the scan and reset makefiles' own default for NETLIST does not count. An empty NETLIST= takes
# the database's own netlist, written into the work folder.
POWER_NETLIST_GIVEN = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(patsubst %.odb,%.v,$(ODB)))
POWER_NETLIST = $(or $(POWER_NETLIST_GIVEN),$(POWER_WORK)/netlist.v)
POWER_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_RUN = $(POWER_WORK)/sim/bench +test=workload +period_ns=$(POWER_PERIOD_NS)
POWER_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: idle-power idle-power-self-test FORCE

idle-power: idle-power-self-test $(POWER_WORK)/activity.stamp
	@echo "power: $(ODB) at SS, record $(RECORD)"
	@start=$$(date +%s); \
	MSCH_ODB=$(ODB) MSCH_SPEF="$(SPEF)" MSCH_RECORD=$(RECORD) MSCH_FULL_SAIF=$(POWER_WORK)/full.saif \
	MSCH_IDLE_SAIF=$(POWER_WORK)/idle.saif openroad -no_init -threads $(NUM_CORES) -exit scripts/idle_power.tcl \
	  > $(POWER_WORK)/idle_power.log 2>&1; status=$$?; \
	grep -E "^(PASS|MISS|RECORDED|ERROR) " $(POWER_WORK)/idle_power.log; \
	echo "power: measured in $$(($$(date +%s) - start)) s, log $(POWER_WORK)/idle_power.log"; \
	exit $$status

# The database's netlist, when no NETLIST is given
$(POWER_WORK)/netlist.v: $(ODB)
	@mkdir -p $(POWER_WORK)
	@rm -f $@
	echo 'read_db $(ODB); write_verilog $@' | openroad -no_init -exit > $(POWER_WORK)/netlist.log 2>&1
	@[ -s $@ ] || { tail -5 $(POWER_WORK)/netlist.log; exit 1; }

# The bench is built again only when the netlist or its content changes, not on a newer date alone.
$(POWER_WORK)/netlist.id: FORCE
	@mkdir -p $(POWER_WORK)
	@[ -r $(POWER_NETLIST) ] || { echo "power: cannot read the netlist $(POWER_NETLIST)"; exit 1; }
	@echo "$(POWER_NETLIST) $$(md5sum < $(POWER_NETLIST))" | cmp -s - $@ || \
	  echo "$(POWER_NETLIST) $$(md5sum < $(POWER_NETLIST))" > $@

$(POWER_WORK)/netlist.id: $(if $(POWER_NETLIST_GIVEN),,$(POWER_WORK)/netlist.v)

# The kit's cell models, renamed for each Vt. Their internal nets are left out of the trace, so the SAIF holds
# each cell's pins and nothing else.
$(POWER_WORK)/cells.stamp:
	@mkdir -p $(POWER_WORK)/cells
	@for vt in L R SL; do \
	  for model in $(POWER_CELLS)/asap7sc7p5t_*.v $(POWER_CELLS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model | awk ' \
	      /^module / { print "/*verilator tracing_on*/"; print; ports = 1; next } \
	      ports && /^[ \t]*(input|output)[ \t]/ { print; next } \
	      ports { print "/*verilator tracing_off*/"; ports = 0 } \
	      { print }' > $(POWER_WORK)/cells/$${vt}_$$(basename $$model) || exit 1; \
	  done; \
	done
	@touch $@

# The bench on the netlist, with the SAIF trace and the window of scripts/power_window.sv. The C++ is compiled at
# -O1 and -O0 instead of -Os, which halves the build (12 to 24 minutes at three jobs, with the machine's load)
# and makes each run about 1.5 times as long.
$(POWER_WORK)/sim/bench: $(POWER_WORK)/netlist.id $(POWER_WORK)/cells.stamp scripts/power_window.sv \
                         $(POWER_BENCH_FILES) tb/msch_tb_tests.svh rtl/macros/fakeregfile_64x64.sv \
                         rtl/macros/fakeregfile_128x64.sv
	@echo "power: building the bench on $(POWER_NETLIST), log $(POWER_WORK)/build.log"
	@start=$$(date +%s); \
	TMPDIR=/tmp verilator --binary --timing --trace-saif --trace-underscore -j $(NUM_CORES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module msch_tb -Itb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $(POWER_WORK)/sim -o bench \
	  $(POWER_WORK)/cells/*.v rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv \
	  $(POWER_NETLIST) $(POWER_BENCH_FILES) scripts/power_window.sv > $(POWER_WORK)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(POWER_WORK)/build.log; tail -5 $(POWER_WORK)/build.log; exit 1; }; \
	echo "power: bench built in $$(($$(date +%s) - start)) s"

# The whole workload once, which must pass and gives the phases' times
$(POWER_WORK)/workload.log: $(POWER_WORK)/sim/bench
	@start=$$(date +%s); \
	$(POWER_RUN) > $@.tmp 2>&1; \
	grep -qx "BENCH PASS" $@.tmp || { grep -m 10 -E "^FAIL|Error" $@.tmp; echo "power: the bench fails on $(POWER_NETLIST)"; exit 1; }; \
	mv $@.tmp $@; \
	echo "power: workload passed on the netlist in $$(($$(date +%s) - start)) s"

# Each phase in a run of its own, both at once. A run must repeat every FIGURE line of the whole run up to its
# window's end, or its activity would come from other traffic. The bench may finish within a nanosecond before
# idle_end_ns, which is rounded, and so end the idle window.
$(POWER_WORK)/activity.stamp: $(POWER_WORK)/workload.log scripts/saif_window.awk
	@start=$$(date +%s); \
	figure() { awk -v key=$$1 '$$1 == "FIGURE" && $$2 == key { value = $$3 } END { if (value == "") exit 1; print value }' $<; }; \
	window() { \
	  $(POWER_RUN) +power_from_ns=$$2 +power_to_ns=$$3 +power_saif=$(POWER_WORK)/$$1.raw.saif > $(POWER_WORK)/$$1.log 2>&1; \
	  awk -v to=$$3 '$$1 == "POWER" && $$5 >= to - 1 { found = 1 } END { exit !found }' $(POWER_WORK)/$$1.log \
	    || { echo "power: the $$1 run did not reach its window's end"; return 1; }; \
	  grep "^FIGURE" $(POWER_WORK)/$$1.log > $(POWER_WORK)/$$1.figures; \
	  grep "^FIGURE" $< | head -n $$(wc -l < $(POWER_WORK)/$$1.figures) | cmp -s - $(POWER_WORK)/$$1.figures \
	    || { echo "power: the $$1 run's FIGURE lines differ from the whole run's"; return 1; }; \
	  awk -v start=$$(($$2 * 1000)) -f scripts/saif_window.awk $(POWER_WORK)/$$1.raw.saif > $(POWER_WORK)/$$1.saif; \
	}; \
	full_from=$$(figure full_load_start_ns) && full_to=$$(figure full_load_end_ns) && \
	idle_from=$$(figure idle_start_ns) && idle_to=$$(figure idle_end_ns) \
	  || { echo "power: the workload run does not give the phases' times"; exit 1; }; \
	echo "power: full load $$full_from to $$full_to ns, idle $$idle_from to $$idle_to ns"; \
	window full $$full_from $$full_to & full=$$!; \
	window idle $$idle_from $$idle_to & idle=$$!; \
	wait $$full && wait $$idle || exit 1; \
	grep -h "^POWER window" $(POWER_WORK)/full.log $(POWER_WORK)/idle.log; \
	rm -f $(POWER_WORK)/full.raw.saif $(POWER_WORK)/idle.raw.saif; \
	touch $@; \
	echo "power: activity of both phases in $$(($$(date +%s) - start)) s"

# The script must stop on activity whose names match nothing in the database, and the window step on a SAIF
# that is high for longer than its window.
idle-power-self-test:
	@mkdir -p $(POWER_WORK)/self-test
	@rm -f $(POWER_WORK)/self-test/record.csv
	@awk -v start=2000000 -f scripts/saif_window.awk tests/cases/saif_window_long_high.saif > /dev/null 2>&1; \
	[ $$? -eq 2 ] || { echo "power self-test: the window step took a SAIF high for longer than its window"; exit 1; }
	@MSCH_ODB=$(ODB) MSCH_SPEF="$(SPEF)" MSCH_RECORD=$(POWER_WORK)/self-test/record.csv \
	MSCH_FULL_SAIF=tests/cases/idle_power_unmatched.saif MSCH_IDLE_SAIF=tests/cases/idle_power_unmatched.saif \
	openroad -no_init -threads $(NUM_CORES) -exit scripts/idle_power.tcl > $(POWER_WORK)/self-test/idle_power.log 2>&1; \
	status=$$?; \
	[ $$status -eq 2 ] \
	  && grep -q "^power_full_annotated_pct,0.00,%,>= 95.0,miss," $(POWER_WORK)/self-test/record.csv \
	  && grep -q "^idle_power_pct,.*,error," $(POWER_WORK)/self-test/record.csv \
	  || { echo "power self-test: unmatched activity gave exit $$status, see $(POWER_WORK)/self-test"; exit 1; }
	@echo "power self-test: unmatched activity and a SAIF high past its window both stop as they should"
