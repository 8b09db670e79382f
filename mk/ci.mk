# Continuous integration

CI_FLOW_RESULTS = build/flow/results/ihp-sg13g2/sgm_engine/base

# Run every CI step, count the results and fail if any failed
.PHONY: ci
ci:
	@bash scripts/ci_steps.sh
