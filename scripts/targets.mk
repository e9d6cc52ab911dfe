# The specification's targets that sign-off does not measure, on one database, with a row each in RECORD

PYTHON ?= python3
ODB ?= build/flow/results/asap7/msch/base/6_final.odb
SPEF ?= $(patsubst %.odb,%.spef,$(ODB))
FLOORPLAN ?= $(dir $(ODB))2_1_floorplan.odb
RECORD ?= build/targets/targets.csv

.PHONY: targets targets-self-test

# the scripts' own bad cases first; an empty SPEF= takes the placement estimate, for a database before routing
targets: targets-self-test
	$(PYTHON) scripts/targets.py all --odb $(ODB) --spef "$(SPEF)" --floorplan $(FLOORPLAN) --record $(RECORD)

targets-self-test:
	$(PYTHON) scripts/targets.py self-test
