# sgm_engine scan shift mode, 125 MHz speed grade

set sgm_mode shift
source g125/constraints/sgm_engine.sdc
