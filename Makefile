# Ootype-MSCH: tests, flow and sign-off

NUM_CORES ?= 8
SIGNOFF = signoff run signoff/msch.toml -j $(NUM_CORES)

.PHONY: all test ci

all: place

include flow/flow.mk
include model/model.mk
include tests/reset/reset.mk
include tests/scan/scan.mk

# bench on the RTL, as sign-off runs it
test:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/test

# continuous integration: bench, flow through placement, floorplan check, early sign-off
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci_steps.sh
