include = "signoff/pcc_partition.limits.toml"
design = "designs/pcc_partition.json"

[[macro]]
name = "fakeram_256x128"

# the spine register, wire and repeaters take 600 ps of the cycle, which
# leaves the partition 370 ps from pin to its port register
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/pcc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_partition_shift.sdc"]

[files]
synth = "build/pcc_partition/synth/pcc_partition.v"
odb = "build/pcc_partition/final/pcc_partition.odb"
gds = "build/pcc_partition/final/pcc_partition.gds"

# the flow swaps the flops for scan flops after synthesis and stitches the
# chains by place after global placement; the RTL declares the scan ports
# and ties scan_out low, and functional mode holds scan_en at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; functional mode holds scan_en at 0"
