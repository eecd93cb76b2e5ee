SIGNOFF_CONFIG := signoff/calella.toml

# the checks that every landing runs, in two lanes side by side: the function checks, and the flow through global
# placement; the three checks of the placed database then run side by side too
CI_FUNCTION_STEPS := ci-function ci-xcheck rates-cases
CI_FLOW_STEPS := gplace ci-placed

.PHONY: ci ci-placed ci-function ci-xcheck ci-gplace ci-early ci-floorplan check-gplace-cases
ci:
	scripts/run_steps "$(CI_FUNCTION_STEPS)" "$(CI_FLOW_STEPS)"

ci-placed:
	scripts/run_steps ci-gplace ci-early ci-floorplan

# the function checks keep off the flow's cores, since the timing-driven placement is the longest step of CI
FUNCTION_CPUS ?= $(shell cores=$$(nproc); \
    if [ $$cores -gt $(FLOW_THREADS) ]; then echo $(FLOW_THREADS)-$$((cores - 1)); else echo 0-$$((cores - 1)); fi)
ci-function:
	taskset -c $(FUNCTION_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff_ci

ci-xcheck:
	scripts/xcheck

# the database after global placement is read as it stands: these checks do not build it, so that after a failed
# placement each of them fails at once instead of placing again
ci-gplace:
	STAGE_THREADS=$(FLOW_THREADS) taskset -c $(FLOW_CPUS) scripts/check_gplace $(FLOW_DIR)/gplace.odb

# the early run has twelve sessions (four modes at three corners); the function lane has finished by the time the
# placement has, so all of them run at once
EARLY_JOBS := 12
ci-early:
	rm -rf build/signoff_early
	test -f $(FLOW_DIR)/gplace.odb
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $(FLOW_DIR)/gplace.odb --out build/signoff_early

ci-floorplan:
	scripts/check_floorplan --global-placement $(FLOW_DIR)/gplace.odb

# the bad inputs of check_gplace, on the database after global placement
check-gplace-cases:
	$(MAKE) --no-print-directory script-cases CASE_CHECKS=check_gplace CASE_DB=$(FLOW_DIR)/gplace.odb
