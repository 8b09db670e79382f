# Verification targets

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/sgm_engine.toml

# regenerate the bench vectors from the reference model
.PHONY: model
model:
	$(PYTHON) model/sgm_model.py --self-test
	$(PYTHON) model/gen_cases.py

# check that the committed vectors are what the model gives
.PHONY: model-check
model-check:
	$(PYTHON) model/sgm_model.py --self-test
	rm -rf build/model-check
	$(PYTHON) model/gen_cases.py --out build/model-check
	diff -r -q tests/cases build/model-check

# lock, design rules and every bench run on the RTL
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# mutants and coverage on the RTL
.PHONY: mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants
