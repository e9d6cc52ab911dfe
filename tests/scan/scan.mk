# Scan flush of the final netlist, and its self-test on a copy with one chain cut

PYTHON ?= python3
NETLIST ?= build/flow/results/asap7/msch/base/6_final.v

.PHONY: scan-flush scan-flush-self-test

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(NETLIST) --work build/scan/flush

scan-flush-self-test:
	$(PYTHON) scripts/scan_flush.py --netlist $(NETLIST) --work build/scan/flush-cut \
	  --patch tests/cases/scan_flush_cut.sed --expect-cut
