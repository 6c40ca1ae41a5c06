# Landing checks: every step runs, and the summary line counts them

CI_STEPS = ci-function ci-lane ci-top-early ci-xcheck ci-lane-bench ci-overrange

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; \
	  fi; \
	  echo "$$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	  tail -n 15 build/ci/$$step.log | sed 's/^/  /'; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's function group on the RTL and benches, with coverage and mutants, and the lock
ci-function:
	signoff run signoff/rgc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function
	signoff run signoff/rgc_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_lane_function

# Lane through global placement, layout checks, equivalence, early sign-off, floorplan checks
ci-lane: lane-ci

# Lane views, then the top through placement, early sign-off, layout and floorplan checks
ci-top-early: top-ci

# Four-state simulation: no control output unknown after reset
ci-xcheck: xcheck

# The lane's own bench at its ports, in two states and its reset run in four
ci-lane-bench: bench-lane bench-lane-xcheck

# The overrange counter at its ports through the wrap at 2^32, and its broken copies
ci-overrange: test-overrange test-overrange-bad
