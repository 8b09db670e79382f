# sgm_engine functional mode, 125 MHz speed grade

set sgm_mode func
source g125/constraints/sgm_engine.sdc
