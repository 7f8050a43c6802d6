# Barbtail-DPA: RTL checks, flow stages, sign-off and hand-off views
SHELL := /bin/bash
CONFIG := signoff/barbtail_dpa.toml
CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci bench mutants coverage unit model cases signoff signoff-run

# Sign-off command, a folder for each group of checks
bench:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(CORES)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(CORES)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(CORES)

# Unit testbenches of the RTL owners
unit:
	@for runner in tests/unit/run_*.sh; do \
	    name=$$(basename $$runner .sh); \
	    mkdir -p build/unit/$${name#run_}; \
	    bash $$runner build/unit/$${name#run_} > build/unit_$${name#run_}.log 2>&1 \
	        && echo "unit $${name#run_}: pass" || { echo "unit $${name#run_}: FAIL (build/unit_$${name#run_}.log)"; exit 1; }; \
	done

# Reference model and the generated testbench vectors
cases:
	python3 model/make_cases.py

model:
	python3 model/make_cases.py --check

ci:
	bash scripts/ci.sh

# Full sign-off: the flow to GDS, the ECO stage on the routed database, every check
# of the sign-off command and then our own scripts, both on the ECO's database. It
# takes hours and runs outside continuous integration. SIGNOFF_FLAGS passes options
# to the sign-off command, for a release run: make signoff SIGNOFF_FLAGS=--release.
# The command refuses --record beside --release, so the record (runs/signoff.csv)
# is written first by a run of its own: signoff run $(CONFIG) --record --out build/signoff/record
SIGNOFF_FLAGS ?=
signoff: flow-eco-final
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run || failed=1; \
	$(MAKE) --no-print-directory -k checks CHECK_VARIANT=eco || failed=1; \
	exit $$failed

signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full -j $(CORES)

-include flow/flow.mk
-include scripts/checks.mk
