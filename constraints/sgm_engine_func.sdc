# sgm_engine functional mode

set sgm_mode func
source constraints/sgm_engine.sdc
