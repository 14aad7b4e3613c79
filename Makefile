# Lhotse-HME build: model and vectors, bench and sign-off, physical flow.
SHELL := /bin/bash
TOP := lhotse_hme
CONFIG := signoff/$(TOP).toml
NUM_CORES ?= 8
PYTHON ?= python3

KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
RTL_FILES = $(shell $(PYTHON) flow/design_files.py design.json files)
SRAM_MODELS := $(wildcard tb/sram/*.sv)
BENCH_FILES := tb/lhotse_hme_tb.sv

.PHONY: all ci model-test cases cases-check bench coverage mutants early sim signoff signoff-full clean

all: ci

# MODEL AND VECTORS
model-test:
	$(PYTHON) tests/model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must equal what their generator writes now.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x README.rst tests/cases build/cases

# BENCH ON THE RTL
# The busy counters read the design's internal enables, so only this RTL build has them; the sign-off builds
# of the bench, which also run on netlists, leave them out.
build/sim/Vlhotse_hme_tb: $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	mkdir -p build/sim
	verilator --binary --timing -j 4 -Wno-fatal +define+BUSY_COUNTERS --top-module lhotse_hme_tb -Mdir build/sim \
	  -o Vlhotse_hme_tb $(RTL_FILES) $(SRAM_MODELS) $(KIT_CELLS) $(BENCH_FILES)

# One run by hand, for example: make sim RUN="+test=workload +case=workload"
sim: build/sim/Vlhotse_hme_tb
	build/sim/Vlhotse_hme_tb $(RUN) +period_ns=0.941

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) --only mutants -j 6 --out build/signoff/mutants

-include flow/flow.mk
include tests/gate/gate.mk

clean:
	rm -rf build/sim build/cases build/signoff

# CONTINUOUS INTEGRATION
# The mutant runs use 6 cores beside the 8 of the flow, so they go in the background.
CI_STEPS := model-test cases-check bench coverage ci-flow check-floorplan-fails early

ci:
	@mkdir -p build
	@rm -f build/ci_mutants.status
	@( $(MAKE) --no-print-directory mutants > build/ci_mutants.log 2>&1; echo $$? > build/ci_mutants.status ) & \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	wait; \
	echo "=== mutants"; cat build/ci_mutants.log; \
	if [ "$$(cat build/ci_mutants.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== mutants failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Every stage from the checkout to GDS, the sign-off command on the result, the project's own checks on the
# final netlist and layout, and the hand-off views. Every step runs; the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
# The hand-off views are built first, because the sign-off run compares them with the committed ones in
# handoff/. The IR report is made from that run's power table by ir-maps, so it is copied last. On its own,
# signoff-full compares whatever build/handoff holds, so run make handoff-views first after a new database.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := handoff-views signoff-full gate-scan gate-xcheck gate-mbist ir-maps layout-checks layout-picture \
                 handoff-ir handoff-readme

signoff-full: $(FLOW_STAMPS)/final.done
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full

signoff: $(FLOW_STAMPS)/final.done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(FLOW_STAMPS)/global_place.done
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early
