# Physical flow through placement on ORFS, driven by flow/config.mk and its hook scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/msch/base
MSCH_RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform's list plus DFFHQx4 and DFFLQx4, which have no scan twin. It is given on ORFS's command line
# because the platform file sets it after the design configuration.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# Threads of each stage. Placement, the tree, its repair and the routers give results that depend on the thread
# count, so each stage runs at a fixed count: those that built route-14's database (ORD-0030 in its logs), at
# which a rebuild from a clean folder repeats it. A count given on make's command line (FLOW_CORES_CTS=8) gives
# another layout. NUM_CORES sets everything else: sign-off, reports and CI's global placement.
FLOW_CORES_SYNTH ?= 6
FLOW_CORES_FLOORPLAN ?= 6
FLOW_CORES_PLACE ?= 6
FLOW_CORES_CTS ?= 4
FLOW_CORES_GLOBAL_ROUTE ?= 10
FLOW_CORES_ROUTE ?= 12
FLOW_CORES_ECO ?= 12
FLOW_CORES_FINAL ?= 8
FLOW_STAGE_CORES ?= $(NUM_CORES)
synth: private FLOW_STAGE_CORES = $(FLOW_CORES_SYNTH)
floorplan: private FLOW_STAGE_CORES = $(FLOW_CORES_FLOORPLAN)
place: private FLOW_STAGE_CORES = $(FLOW_CORES_PLACE)
cts: private FLOW_STAGE_CORES = $(FLOW_CORES_CTS)
global-route: private FLOW_STAGE_CORES = $(FLOW_CORES_GLOBAL_ROUTE)
route: private FLOW_STAGE_CORES = $(FLOW_CORES_ROUTE)
eco: private FLOW_STAGE_CORES = $(FLOW_CORES_ECO)
final: private FLOW_STAGE_CORES = $(FLOW_CORES_FINAL)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(FLOW_STAGE_CORES) MSCH_ROOT=$(CURDIR) MSCH_RTL_FILES="$(abspath $(MSCH_RTL_FILES))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ORFS judges stages by date, and sees neither the hook scripts nor the SDC files as inputs. Before each stage,
# scripts/flow_stamps.py keeps the results whose inputs' content is unchanged and moves the rest aside (a folder
# stale-TIME beside the results); after it, the stage's input hash is recorded.
FLOW_STAMPS = $(PYTHON) scripts/flow_stamps.py --results $(FLOW_RESULTS) --stamps $(FLOW_WORK)/stamps
define stamps_refresh
	@$(FLOW_STAMPS) refresh
endef
define stamps_record
	@$(FLOW_STAMPS) record --stage $(1)
endef

# Run a script of ours through ORFS's run target (the second argument), unless its result (the third) is newer
# than its input (the fourth). The run target itself always runs, and after a refresh a result that is still
# there is current.
define orfs_run
	@if [ $(FLOW_RESULTS)/$(3) -nt $(FLOW_RESULTS)/$(4) ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  mkdir -p $(FLOW_WORK); \
	  echo "flow: $(1), log $(FLOW_WORK)/$(1).log"; \
	  TMPDIR=/tmp $(ORFS) $(2) > $(FLOW_WORK)/$(1).log 2>&1 || { tail -40 $(FLOW_WORK)/$(1).log; exit 1; }; \
	fi
endef

# Run one ORFS target (the second argument, else the stage's name) with its log under the work folder; show the
# log's end on failure.
define orfs_stage
	@mkdir -p $(FLOW_WORK)
	@echo "flow: $(1), log $(FLOW_WORK)/$(1).log"
	@TMPDIR=/tmp $(ORFS) $(or $(2),$(1)) > $(FLOW_WORK)/$(1).log 2>&1 || { tail -40 $(FLOW_WORK)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place place-report floorplan-check early power-sources ir-estimate cts global-route route eco final

synth:
	$(call stamps_refresh)
	$(call orfs_stage,synth)
	$(call stamps_record,synth)

floorplan: synth
	$(call stamps_refresh)
	$(call orfs_stage,floorplan)
	$(call stamps_record,floorplan)

# global placement, then scan stitching, repair and detailed placement
place: floorplan
	$(call stamps_refresh)
	$(call orfs_stage,place)
	$(call stamps_record,place)

# clock trees, then timing repair against the port budgets of the built tree
cts: place
	$(call stamps_refresh)
	$(call orfs_stage,cts)
	$(call orfs_run,cts-repair,run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair,4_2_cts_repair.done,4_1_cts_tree.odb)
	$(call stamps_record,cts)

# Global routing, then timing repair on the route, where congestion and timing are judged before detailed routing
global-route: cts
	$(call stamps_refresh)
	$(call orfs_run,global-route,run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,5_1_grt_route.odb,4_cts.odb)
	$(call orfs_run,grt-repair,run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair,5_1_grt.odb,5_1_grt_route.odb)
	$(call stamps_record,global-route)

route: global-route
	$(call stamps_refresh)
	$(call orfs_stage,route)
	$(call stamps_record,route)

# Timing ECO on the routed database (flow/eco.tcl): repair against extracted parasitics, route the changes, and
# write the fill stage's result, from which the final report and GDS follow. With MSCH_ECO=0 the routed database
# goes on unchanged through ORFS's own fill step, so that the finish and sign-off need not wait for the ECO.
MSCH_ECO ?= 1
export MSCH_ECO
# The ECO's rounds are kept (5_4_eco_roundN.odb): MSCH_ECO_FROM=N resumes after round N when only what follows it
# has changed, and is no input of the stage, since the rounds repeat exactly at a fixed thread count.
# Each round runs in an OpenROAD process of its own, which starts from the last round's saved database
# (MSCH_ECO_START) and writes 5_4_eco_last.txt; the process that finds nothing left to do, or the round limit
# reached, writes 6_1_fill.odb. In route-16, a fourth round run in the session of the third stopped in
# repair_design (RSZ-0074: a global route that reached 13 of a net's 14 pins, on a net that no round had
# changed); the same round started from the saved third round's database ran without it, at 4 and at 12 threads.
MSCH_ECO_FROM ?=
eco: route
	$(call stamps_refresh)
ifeq ($(MSCH_ECO),0)
	$(call orfs_run,fill,do-6_1_fill do-6_1_fill.sdc,6_1_fill.odb,5_route.odb)
else
	tclsh scripts/eco_clock_self_test.tcl
	@if [ $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	  echo "flow: eco is up to date"; \
	else \
	  mkdir -p $(FLOW_WORK); \
	  from="$(MSCH_ECO_FROM)"; \
	  for process in 1 2 3 4 5 6 7; do \
	    log=$(FLOW_WORK)/eco_round$$(( $${from:-0} + 1 )).log; \
	    echo "flow: eco after $${from:-the routed database}, log $$log"; \
	    rm -f $(FLOW_RESULTS)/5_4_eco_last.txt; \
	    MSCH_ECO_START="$$from" TMPDIR=/tmp $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	      RUN_LOG_NAME_STEM=5_4_eco_round$$(( $${from:-0} + 1 )) > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	    if [ $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/5_route.odb ]; then break; fi; \
	    if [ ! -s $(FLOW_RESULTS)/5_4_eco_last.txt ]; then echo "flow: eco wrote neither a round nor a result"; exit 1; fi; \
	    from=$$(cat $(FLOW_RESULTS)/5_4_eco_last.txt); \
	  done; \
	  if [ ! $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/5_route.odb ]; then \
	    echo "flow: eco ended after 7 processes without a result"; exit 1; \
	  fi; \
	fi
endif
	$(call stamps_record,eco)

# final report and GDS
final: eco
	$(call stamps_refresh)
	$(call orfs_stage,finish)
	$(call stamps_record,final)

# utilization, Vt mix and worst slack per clock at SS, in each mode
place-report: place
	@for mode in func shift; do \
	  MSCH_MODE=$$mode MSCH_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/report_place.tcl > $(FLOW_WORK)/place-report-$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/place-report-$$mode.log; exit 1; }; \
	  sed -n '/^msch placed/,/^wns/p' $(FLOW_WORK)/place-report-$$mode.log; \
	done

# the check's own bad case first, then the placed database
floorplan-check: place
	$(PYTHON) scripts/pin_order.py check --odb $(FLOW_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --placed $(FLOW_RESULTS)/3_place.odb --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb

early: place
	signoff run signoff/msch.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early -j $(NUM_CORES)

# supply feed points for signoff/msch.toml, from the bump plan over the floorplan's straps
power-sources: floorplan
	@MSCH_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -threads 1 -exit flow/bumps.tcl 2>&1 | grep '^sources\.'

# static IR estimate on the placed database
ir-estimate: place
	MSCH_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(NUM_CORES) -exit \
	  flow/ir_estimate.tcl > $(FLOW_WORK)/ir-estimate.log 2>&1 || { tail -20 $(FLOW_WORK)/ir-estimate.log; exit 1; }
	grep -A8 "IR drop\|Worstcase\|Average" $(FLOW_WORK)/ir-estimate.log

# Global placement alone, without timing-driven repair, in a work folder of its own: the stage that CI reaches.
# It shows an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
# in minutes, where the timing-driven placement of make place takes about an hour.
CI_FLOW_WORK ?= build/flow-ci
CI_FLOW_RESULTS = $(CI_FLOW_WORK)/results/asap7/msch/base

global-place:
	@mkdir -p $(CI_FLOW_WORK)
	@echo "flow: global placement, log $(CI_FLOW_WORK)/global-place.log"
	@TMPDIR=/tmp $(ORFS) WORK_HOME=$(abspath $(CI_FLOW_WORK)) GPL_TIMING_DRIVEN=0 \
	  $(abspath $(CI_FLOW_RESULTS))/3_3_place_gp.odb > $(CI_FLOW_WORK)/global-place.log 2>&1 \
	  || { tail -40 $(CI_FLOW_WORK)/global-place.log; exit 1; }

# the global placement legalized, since the pin channels are only kept clear by legalization
global-place-legal: global-place
	@if [ $(CI_FLOW_RESULTS)/3_ci_legal.odb -nt $(CI_FLOW_RESULTS)/3_3_place_gp.odb ] \
	  && [ $(CI_FLOW_RESULTS)/3_ci_legal.odb -nt flow/scan_stitch.tcl ] \
	  && [ $(CI_FLOW_RESULTS)/3_ci_legal.odb -nt flow/legalize.tcl ]; then \
	  echo "flow: legal placement is up to date"; \
	else \
	  MSCH_GP_ODB=$(CI_FLOW_RESULTS)/3_3_place_gp.odb MSCH_LEGAL_ODB=$(CI_FLOW_RESULTS)/3_ci_legal.odb \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/legalize.tcl > $(CI_FLOW_WORK)/legalize.log 2>&1 \
	    || { tail -20 $(CI_FLOW_WORK)/legalize.log; exit 1; }; \
	fi

global-place-check: global-place-legal
	$(PYTHON) scripts/pin_order.py self-test --odb $(CI_FLOW_RESULTS)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --placed $(CI_FLOW_RESULTS)/3_ci_legal.odb --floorplan $(CI_FLOW_RESULTS)/2_1_floorplan.odb

global-place-early: global-place-legal
	signoff run signoff/msch.toml --early $(CI_FLOW_RESULTS)/3_ci_legal.odb --out build/signoff/early-ci -j $(NUM_CORES)
