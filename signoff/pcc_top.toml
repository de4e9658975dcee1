include = "signoff/pcc_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]

[files]
synth = "build/pcc_top/synth/pcc_top.v"
odb = "build/pcc_top/final/pcc_top.odb"
gds = "build/pcc_top/final/pcc_top.gds"

[[macro]]
name = "pcc_partition"
lef = "build/pcc_top/partition/pcc_partition.lef"
gds = "build/pcc_partition/final/pcc_partition.gds"
lib = { slow = "build/pcc_top/partition/pcc_partition_SS.lib", typical = "build/pcc_top/partition/pcc_partition_TT.lib", fast = "build/pcc_top/partition/pcc_partition_FF.lib" }

# the flow swaps the flops for scan flops after synthesis and stitches the
# chains by place after global placement; the RTL declares the scan ports
# and ties scan_out low, and functional mode holds scan_en at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; functional mode holds scan_en at 0"

# the stream command's bits 31 to 10 are reserved, written as 0 and ignored
[[allow]]
what = "unread_input"
names = ["command_data[10]", "command_data[11]", "command_data[12]", "command_data[13]", "command_data[14]", "command_data[15]", "command_data[16]", "command_data[17]", "command_data[18]", "command_data[19]", "command_data[20]", "command_data[21]", "command_data[22]", "command_data[23]", "command_data[24]", "command_data[25]", "command_data[26]", "command_data[27]", "command_data[28]", "command_data[29]", "command_data[30]", "command_data[31]"]
reason = "command_data[31:10] are reserved in the stream command format and ignored"
