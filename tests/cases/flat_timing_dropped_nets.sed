# fails: SPEF reading left
# damages: PARTITION_SPEF
/^\*D_NET [^ ]*[13579] /,/^\*END/d
