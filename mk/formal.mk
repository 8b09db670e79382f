# Formal checks of the surviving mutants

# One CPU, so the solvers run one at a time
FORMAL_CPUS ?= 7
FORMAL_OUT ?= build/formal
FORMAL_RUN = taskset -c $(FORMAL_CPUS)

.PHONY: formal-survivors formal-survivors-fault

# Check mutants 29 and 90 against the original units
formal-survivors:
	@mkdir -p $(FORMAL_OUT)
	$(FORMAL_RUN) python3 formal/survivors.py --out $(FORMAL_OUT)

# Check that both miters fail on a mutant that is not equivalent
formal-survivors-fault:
	@mkdir -p $(FORMAL_OUT)
	$(FORMAL_RUN) python3 formal/survivors.py --fault --out $(FORMAL_OUT)
