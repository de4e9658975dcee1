# fails: flat clock: insertion
# functional constraints with every late clock delay 40% longer
source constraints/pcc_top_func.sdc
set_timing_derate -late -clock 1.40
