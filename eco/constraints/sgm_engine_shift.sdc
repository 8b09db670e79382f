# sgm_engine scan shift mode, B stepping

source constraints/sgm_engine_shift.sdc
source eco/constraints/sgm_engine_b.sdc
