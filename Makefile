# Toccoa-LDPC decoder build

NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/ldpc_decoder.toml

FLOW_WORK = build/flow
FLOW_CPUS ?= 0-7
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/ldpc_decoder/base
FLOW = env TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(NUM_CORES) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"
OPENROAD_PYTHON = taskset -c $(FLOW_CPUS) openroad -python -exit -no_splash

.PHONY: all kit code-table vectors test-model bench lanes32 synth floorplan place \
	check-placed check-floorplan placed-report early function ci signoff clean

all: place

# Graded kit views
kit:
	$(PYTHON) scripts/grade.py build/kit

# Reference model, code table and test vectors
code-table:
	$(PYTHON) -m model.generate

vectors:
	$(PYTHON) -m model.vectors

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench outside sign-off
bench:
	scripts/run_bench.sh

lanes32:
	scripts/run_bench.sh lanes32

# Flow stages
synth: kit
	$(FLOW) synth

floorplan: kit
	$(FLOW) floorplan

place: kit
	$(FLOW) place

# Checks of the placed design
check-placed: place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_func \
		CHECK_SDC=$(CURDIR)/constraints/func.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_shift \
		CHECK_SDC=$(CURDIR)/constraints/shift.sdc

check-floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

placed-report: place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion
	$(OPENROAD_PYTHON) flow/picture.py --odb $(FLOW_RESULTS)/3_place.odb --png $(FLOW_WORK)/placed.png

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Function checks of sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/function

# Continuous integration
ci:
	PYTHON=$(PYTHON) NUM_CORES=$(NUM_CORES) scripts/ci.sh

# Full rebuild and sign-off
signoff: kit
	$(FLOW) finish
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

clean:
	rm -rf build/flow build/kit build/tb build/signoff
