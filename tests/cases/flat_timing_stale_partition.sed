# fails: port command_cell not found
# damages: PARTITION_NETLIST
s/\bcommand_cell\b/command_slot/g
