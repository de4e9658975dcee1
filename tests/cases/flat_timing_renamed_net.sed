# fails: was not read fully
# damages: PARTITION_SPEF
0,/^\*D_NET /s/^\*D_NET \([^ ]*\) /*D_NET \1_renamed /
