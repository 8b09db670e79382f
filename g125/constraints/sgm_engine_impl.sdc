# sgm_engine implementation constraints, 125 MHz speed grade

# Time the functional clocks with test_mode and scan_en left free, so that
# placement and repair also see the scan paths.
set sgm_mode implementation
source g125/constraints/sgm_engine.sdc
