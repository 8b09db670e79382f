# sgm_engine scan shift mode

set sgm_mode shift
source constraints/sgm_engine.sdc
