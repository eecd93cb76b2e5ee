SIGNOFF_CONFIG := signoff/calella.toml

# the checks that every landing runs, in order
CI_STEPS := ci-function ci-xcheck place ci-early ci-floorplan

.PHONY: ci ci-function ci-xcheck ci-early ci-floorplan
ci:
	scripts/run_steps $(CI_STEPS)

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants,goals --out build/signoff_ci

ci-xcheck:
	scripts/xcheck

ci-early: place
	rm -rf build/signoff_early
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/flow/place.odb --out build/signoff_early

ci-floorplan: place
	scripts/check_floorplan build/flow/place.odb
