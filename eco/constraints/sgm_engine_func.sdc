# sgm_engine functional mode, B stepping

source constraints/sgm_engine_func.sdc
source eco/constraints/sgm_engine_b.sdc
