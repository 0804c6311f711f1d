# Verification and sign-off targets, included by the Makefile

UNIT_BENCHES := $(sort $(notdir $(wildcard tests/unit/*)))

.PHONY: bench units formal model signoff-function ci

# Top-level bench, every run
bench:
	tb/run.sh

# Unit benches, each ending with its own pass and fail count
units:
	@mkdir -p $(BUILD)/units
	@failed=0; for unit in $(UNIT_BENCHES); do \
	  echo "unit $$unit"; \
	  bash tests/unit/$$unit/run.sh > $(BUILD)/units/$$unit.log 2>&1 || failed=1; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(BUILD)/units/$$unit.log | tail -1); \
	  echo "  $${result:-no result line}"; \
	  echo "$$result" | grep -qE "^[1-9][0-9]* passed, 0 failed" || failed=1; \
	done; exit $$failed

# Time base against a plain accumulator, on smtbmc z3
formal:
	cd tests/formal && sby -f -d $(BUILD)/formal/time_base time_base.sby

# Murphi models, outside CI
model:
	MODEL_BUILD=$(BUILD)/models model/murphi/run_models.sh

# Sign-off of the RTL and the bench
signoff-function:
	signoff run signoff/davao_tas.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Everything that CI runs
# The sign-off of the RTL and the flow to global placement share no files, so
# they run side by side, each into its own log, which follows once both end.
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	for step in units formal; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: signoff-function and ci-flow side by side"; \
	$(MAKE) --no-print-directory signoff-function > $(BUILD)/ci/signoff-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(BUILD)/ci/ci-flow.log 2>&1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	for step in signoff-function ci-flow; do \
	  echo "ci: $$step"; \
	  cat $(BUILD)/ci/$$step.log; \
	  if [ $$step = ci-flow ]; then status=$$flow_status; else status=$$function_status; fi; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
