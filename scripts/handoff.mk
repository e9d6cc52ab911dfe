# Hand-off views for chip integration, each read back by the tool that consumes it, and a run's summaries

PYTHON ?= python3
HANDOFF_DIR ?= build/handoff
SIGNOFF_OUT ?= build/signoff/msch
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 3600
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_FINAL = $(FLOW_RESULTS)/6_final
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/msch_func_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/msch_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/msch.gds $(HANDOFF_DIR)/msch.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/msch.v \
  $(HANDOFF_SPEFS) $(HANDOFF_DIR)/msch_func.sdc $(HANDOFF_DIR)/msch_shift.sdc

# the mode read with each corner's SPEF in the read-back
HANDOFF_READ_MODE_SS = func
HANDOFF_READ_MODE_TT = func
HANDOFF_READ_MODE_FF = shift

# One OpenROAD or OpenSTA session: its log in the work folder, the log's end and a stop on failure or time-out.
# The first argument names the log, the second is the command.
define handoff_session
	@echo "handoff: $(1), log $(HANDOFF_WORK)/$(1).log"
	@mkdir -p $(HANDOFF_WORK)
	@FLOW_HOME=$(FLOW_HOME) timeout $(HANDOFF_TIMEOUT) env $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed"; exit 1; }
	@grep -h -e '^read-back:' -e '^abstract:' -e '^worst slack' $(HANDOFF_WORK)/$(1).log || true

endef

.PHONY: handoff handoff-inputs handoff-self-test timing-summary timing-summary-self-test hold-summary hold-summary-self-test

handoff: $(HANDOFF_VIEWS)
	@$(HANDOFF_PYTHON) scripts/handoff/read_gds.py $(HANDOFF_DIR)/msch.gds $(HANDOFF_DIR)/msch.lef
	@# the final database's pins against the committed pin order, after the check's own bad cases
	$(PYTHON) scripts/pin_order.py self-test --odb $(HANDOFF_FINAL).odb
	$(PYTHON) scripts/pin_order.py check --odb $(HANDOFF_FINAL).odb
	$(call handoff_session,read-lef,HANDOFF_LEF=$(HANDOFF_DIR)/msch.lef HANDOFF_PINS=$(HANDOFF_WORK)/lef.pins \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/read_lef.tcl)
	$(call handoff_session,read-liberty,HANDOFF_READ=liberty HANDOFF_LIBS="$(abspath $(HANDOFF_LIBS))" \
	  HANDOFF_PINS_DIR=$(HANDOFF_WORK) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  scripts/handoff/read_timing.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,read-$(corner),HANDOFF_READ=design \
	  HANDOFF_CORNER=$(corner) HANDOFF_NETLIST=$(HANDOFF_DIR)/msch.v HANDOFF_SPEF=$(HANDOFF_DIR)/msch_$(corner).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/msch_$(HANDOFF_READ_MODE_$(corner)).sdc HANDOFF_PINS=$(HANDOFF_WORK)/netlist.pins \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/read_timing.tcl))
	@for view in $(foreach corner,$(HANDOFF_CORNERS),msch_func_$(corner)) netlist; do \
	  cmp -s $(HANDOFF_WORK)/lef.pins $(HANDOFF_WORK)/$$view.pins \
	    || { echo "handoff: the pins of the LEF and of $$view differ"; diff $(HANDOFF_WORK)/lef.pins $(HANDOFF_WORK)/$$view.pins | head; exit 1; }; \
	done
	@echo "handoff: LEF, Liberty models and netlist have the same $$(wc -l < $(HANDOFF_WORK)/lef.pins) signal pins"
	@$(PYTHON) scripts/handoff/manifest.py write --folder $(HANDOFF_DIR) --odb $(HANDOFF_FINAL).odb --signoff $(SIGNOFF_OUT) \
	  msch.gds=$(HANDOFF_FINAL).gds msch.lef=scripts/handoff/abstract.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),msch_func_$(corner).lib=scripts/handoff/timing_model.tcl) \
	  msch.v=$(HANDOFF_FINAL).v $(foreach corner,$(HANDOFF_CORNERS),msch_$(corner).spef=$(SIGNOFF_OUT)/parasitics/$(corner).spef) \
	  msch_func.sdc=constraints/msch_func.sdc msch_shift.sdc=constraints/msch_shift.sdc

# The sign-off run must have read this database, GDS and constraints, or its parasitics belong to another layout.
handoff-inputs:
	@$(PYTHON) scripts/handoff/manifest.py check --signoff $(SIGNOFF_OUT) $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).gds \
	  constraints/msch_func.sdc constraints/msch_shift.sdc

$(HANDOFF_VIEWS): | handoff-inputs handoff-self-test

# The read-back's own bad case: a LEF whose supply pins are on the M9 straps alone must stop it.
handoff-self-test:
	@mkdir -p $(HANDOFF_WORK)
	@if FLOW_HOME=$(FLOW_HOME) HANDOFF_LEF=tests/cases/handoff_abstract_bad.lef HANDOFF_PINS=$(HANDOFF_WORK)/bad.pins \
	  timeout 600 openroad -no_init -threads 1 -exit scripts/handoff/read_lef.tcl > $(HANDOFF_WORK)/self-test.log 2>&1; then \
	  echo "handoff self-test FAILED: the read-back took tests/cases/handoff_abstract_bad.lef"; exit 1; fi
	@grep -q "VDD has no pins on both the M8 and the M9 straps" $(HANDOFF_WORK)/self-test.log \
	  || { tail -5 $(HANDOFF_WORK)/self-test.log; echo "handoff self-test FAILED: the read-back stopped for another reason"; exit 1; }
	@echo "handoff self-test passed: the LEF read-back refused supply pins on M9 alone"

# copies: the GDS as streamed with its filler cells, the netlist with scan, sign-off's SPEF and the modes' SDC
$(HANDOFF_DIR)/msch.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/msch.v: $(HANDOFF_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/msch_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/msch_%.sdc: constraints/msch_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/msch.lef: $(HANDOFF_FINAL).odb scripts/handoff/abstract.tcl
	$(call handoff_session,abstract,HANDOFF_ODB=$< HANDOFF_LEF=$@ \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/abstract.tcl)

# The models' constraints: the functional SDC with its driving cell on every input but the clocks, since
# write_timing_model would count a clock port's driver into every arc of the model.
$(HANDOFF_WORK)/msch_func_model.sdc: constraints/msch_func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	@grep -q 'all_inputs -no_clocks' $@ && ! grep -q '^set_driving_cell.*\[all_inputs\]' $@ \
	  || { rm -f $@; echo "handoff: $< has no set_driving_cell on [all_inputs] to take the clocks out of"; exit 1; }

# One session a corner, one after another: with several corners loaded in one session, the fast model takes
# the slow corner's clock-to-output times.
$(HANDOFF_DIR)/msch_func_%.lib: $(HANDOFF_FINAL).odb $(HANDOFF_DIR)/msch_%.spef $(HANDOFF_WORK)/msch_func_model.sdc \
  scripts/handoff/timing_model.tcl scripts/handoff/libraries.tcl
	$(call handoff_session,model-$*,HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_DIR)/msch_$*.spef \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/msch_func_model.sdc) HANDOFF_LIB=$@ \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/timing_model.tcl)

$(HANDOFF_DIR)/msch_func_SS.lib: | $(HANDOFF_DIR)/msch.lef
$(HANDOFF_DIR)/msch_func_TT.lib: | $(HANDOFF_DIR)/msch_func_SS.lib
$(HANDOFF_DIR)/msch_func_FF.lib: | $(HANDOFF_DIR)/msch_func_TT.lib

# Summaries of one run for its record: RUN names it, and the targets record of that run gives the clock trees.
RUN ?=
RUN_TARGETS ?= runs/$(RUN)/targets.csv
HOLD_SUMMARY_LOGS ?= build/hold-summary

timing-summary: timing-summary-self-test
	@[ -n "$(RUN)" ] || { echo "timing-summary: name the run, for example RUN=route-05"; exit 1; }
	$(PYTHON) scripts/timing_summary.py --signoff $(SIGNOFF_OUT) --targets $(RUN_TARGETS) --run $(RUN) \
	  --out runs/$(RUN)/timing-summary.txt

timing-summary-self-test:
	$(PYTHON) scripts/timing_summary.py --self-test

hold-summary: hold-summary-self-test
	@[ -n "$(RUN)" ] || { echo "hold-summary: name the run, for example RUN=route-05"; exit 1; }
	$(PYTHON) scripts/hold_summary.py --final $(HANDOFF_FINAL).odb --run $(RUN) --out runs/$(RUN)/hold-summary.txt \
	  --logs $(HOLD_SUMMARY_LOGS)

hold-summary-self-test:
	$(PYTHON) scripts/hold_summary.py --self-test --logs $(HOLD_SUMMARY_LOGS)
