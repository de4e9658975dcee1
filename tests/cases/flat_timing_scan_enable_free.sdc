# fails: flat setup:
# functional constraints with scan_en left free, so that every scan flop's
# SI is checked: the scan input port into a partition's first chain flop,
# through the partition's hold cell, misses setup
source constraints/pcc_top_func.sdc
unset_case_analysis [get_ports scan_en]
