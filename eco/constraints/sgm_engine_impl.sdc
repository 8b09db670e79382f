# sgm_engine implementation constraints, B stepping

source constraints/sgm_engine_impl.sdc
source eco/constraints/sgm_engine_b.sdc
