include = "signoff/pcc_top.limits.toml"
design = "eco/design.json"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]

[files]
synth = "build/pcc_top_eco/synth/pcc_top.v"
odb = "build/pcc_top_eco/final/pcc_top.odb"
gds = "build/pcc_top_eco/final/pcc_top.gds"

# the command stores are a functional change after the freeze: the top is
# synthesized again from the patched RTL and built on the release floorplan,
# so its pins and outline stay those of the frozen top
[frozen]
start = "build/pcc_top/final/pcc_top.odb"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "pcc_partition"
lef = "build/pcc_top_eco/partition/pcc_partition.lef"
gds = "build/pcc_partition/final/pcc_partition.gds"
lib = { slow = "build/pcc_top_eco/partition/pcc_partition_SS.lib", typical = "build/pcc_top_eco/partition/pcc_partition_TT.lib", fast = "build/pcc_top_eco/partition/pcc_partition_FF.lib" }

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

# feed points on the M9 straps under the bump pads, as the power grid stage
# writes them to reports/power_sources.toml
[power]
sources.VSS = [
  ["M9", 18.870, 6.260], ["M9", 18.870, 12.260], ["M9", 18.870, 18.260],
  ["M9", 18.870, 46.260], ["M9", 18.870, 52.260], ["M9", 18.870, 58.260],
  ["M9", 18.870, 86.260], ["M9", 18.870, 92.260], ["M9", 18.870, 98.260],
  ["M9", 18.870, 126.260], ["M9", 18.870, 132.260], ["M9", 18.870, 138.260],
  ["M9", 18.870, 166.260], ["M9", 18.870, 172.260], ["M9", 18.870, 178.260],
  ["M9", 18.870, 206.260], ["M9", 18.870, 212.260], ["M9", 18.870, 218.260],
  ["M9", 18.870, 246.260], ["M9", 18.870, 252.260], ["M9", 18.870, 258.260],
  ["M9", 18.870, 286.260], ["M9", 18.870, 292.260], ["M9", 18.870, 298.260],
  ["M9", 18.870, 326.260], ["M9", 18.870, 332.260], ["M9", 18.870, 338.260],
  ["M9", 58.870, 6.260], ["M9", 58.870, 12.260], ["M9", 58.870, 18.260],
  ["M9", 58.870, 46.260], ["M9", 58.870, 52.260], ["M9", 58.870, 58.260],
  ["M9", 58.870, 86.260], ["M9", 58.870, 92.260], ["M9", 58.870, 98.260],
  ["M9", 58.870, 126.260], ["M9", 58.870, 132.260], ["M9", 58.870, 138.260],
  ["M9", 58.870, 166.260], ["M9", 58.870, 172.260], ["M9", 58.870, 178.260],
  ["M9", 58.870, 206.260], ["M9", 58.870, 212.260], ["M9", 58.870, 218.260],
  ["M9", 58.870, 246.260], ["M9", 58.870, 252.260], ["M9", 58.870, 258.260],
  ["M9", 58.870, 286.260], ["M9", 58.870, 292.260], ["M9", 58.870, 298.260],
  ["M9", 58.870, 326.260], ["M9", 58.870, 332.260], ["M9", 58.870, 338.260],
  ["M9", 98.870, 6.260], ["M9", 98.870, 12.260], ["M9", 98.870, 18.260],
  ["M9", 98.870, 46.260], ["M9", 98.870, 52.260], ["M9", 98.870, 58.260],
  ["M9", 98.870, 86.260], ["M9", 98.870, 92.260], ["M9", 98.870, 98.260],
  ["M9", 98.870, 126.260], ["M9", 98.870, 132.260], ["M9", 98.870, 138.260],
  ["M9", 98.870, 166.260], ["M9", 98.870, 172.260], ["M9", 98.870, 178.260],
  ["M9", 98.870, 206.260], ["M9", 98.870, 212.260], ["M9", 98.870, 218.260],
  ["M9", 98.870, 246.260], ["M9", 98.870, 252.260], ["M9", 98.870, 258.260],
  ["M9", 98.870, 286.260], ["M9", 98.870, 292.260], ["M9", 98.870, 298.260],
  ["M9", 98.870, 326.260], ["M9", 98.870, 332.260], ["M9", 98.870, 338.260],
  ["M9", 138.870, 6.260], ["M9", 138.870, 12.260], ["M9", 138.870, 18.260],
  ["M9", 138.870, 46.260], ["M9", 138.870, 52.260], ["M9", 138.870, 58.260],
  ["M9", 138.870, 86.260], ["M9", 138.870, 92.260], ["M9", 138.870, 98.260],
  ["M9", 138.870, 126.260], ["M9", 138.870, 132.260], ["M9", 138.870, 138.260],
  ["M9", 138.870, 166.260], ["M9", 138.870, 172.260], ["M9", 138.870, 178.260],
  ["M9", 138.870, 206.260], ["M9", 138.870, 212.260], ["M9", 138.870, 218.260],
  ["M9", 138.870, 246.260], ["M9", 138.870, 252.260], ["M9", 138.870, 258.260],
  ["M9", 138.870, 286.260], ["M9", 138.870, 292.260], ["M9", 138.870, 298.260],
  ["M9", 138.870, 326.260], ["M9", 138.870, 332.260], ["M9", 138.870, 338.260],
  ["M9", 178.870, 6.260], ["M9", 178.870, 12.260], ["M9", 178.870, 18.260],
  ["M9", 178.870, 46.260], ["M9", 178.870, 52.260], ["M9", 178.870, 58.260],
  ["M9", 178.870, 86.260], ["M9", 178.870, 92.260], ["M9", 178.870, 98.260],
  ["M9", 178.870, 126.260], ["M9", 178.870, 132.260], ["M9", 178.870, 138.260],
  ["M9", 178.870, 166.260], ["M9", 178.870, 172.260], ["M9", 178.870, 178.260],
  ["M9", 178.870, 206.260], ["M9", 178.870, 212.260], ["M9", 178.870, 218.260],
  ["M9", 178.870, 246.260], ["M9", 178.870, 252.260], ["M9", 178.870, 258.260],
  ["M9", 178.870, 286.260], ["M9", 178.870, 292.260], ["M9", 178.870, 298.260],
  ["M9", 178.870, 326.260], ["M9", 178.870, 332.260], ["M9", 178.870, 338.260],
  ["M9", 218.870, 6.260], ["M9", 218.870, 12.260], ["M9", 218.870, 18.260],
  ["M9", 218.870, 46.260], ["M9", 218.870, 52.260], ["M9", 218.870, 58.260],
  ["M9", 218.870, 86.260], ["M9", 218.870, 92.260], ["M9", 218.870, 98.260],
  ["M9", 218.870, 126.260], ["M9", 218.870, 132.260], ["M9", 218.870, 138.260],
  ["M9", 218.870, 166.260], ["M9", 218.870, 172.260], ["M9", 218.870, 178.260],
  ["M9", 218.870, 206.260], ["M9", 218.870, 212.260], ["M9", 218.870, 218.260],
  ["M9", 218.870, 246.260], ["M9", 218.870, 252.260], ["M9", 218.870, 258.260],
  ["M9", 218.870, 286.260], ["M9", 218.870, 292.260], ["M9", 218.870, 298.260],
  ["M9", 218.870, 326.260], ["M9", 218.870, 332.260], ["M9", 218.870, 338.260],
  ["M9", 258.870, 6.260], ["M9", 258.870, 12.260], ["M9", 258.870, 18.260],
  ["M9", 258.870, 46.260], ["M9", 258.870, 52.260], ["M9", 258.870, 58.260],
  ["M9", 258.870, 86.260], ["M9", 258.870, 92.260], ["M9", 258.870, 98.260],
  ["M9", 258.870, 126.260], ["M9", 258.870, 132.260], ["M9", 258.870, 138.260],
  ["M9", 258.870, 166.260], ["M9", 258.870, 172.260], ["M9", 258.870, 178.260],
  ["M9", 258.870, 206.260], ["M9", 258.870, 212.260], ["M9", 258.870, 218.260],
  ["M9", 258.870, 246.260], ["M9", 258.870, 252.260], ["M9", 258.870, 258.260],
  ["M9", 258.870, 286.260], ["M9", 258.870, 292.260], ["M9", 258.870, 298.260],
  ["M9", 258.870, 326.260], ["M9", 258.870, 332.260], ["M9", 258.870, 338.260],
  ["M9", 298.870, 6.260], ["M9", 298.870, 12.260], ["M9", 298.870, 18.260],
  ["M9", 298.870, 46.260], ["M9", 298.870, 52.260], ["M9", 298.870, 58.260],
  ["M9", 298.870, 86.260], ["M9", 298.870, 92.260], ["M9", 298.870, 98.260],
  ["M9", 298.870, 126.260], ["M9", 298.870, 132.260], ["M9", 298.870, 138.260],
  ["M9", 298.870, 166.260], ["M9", 298.870, 172.260], ["M9", 298.870, 178.260],
  ["M9", 298.870, 206.260], ["M9", 298.870, 212.260], ["M9", 298.870, 218.260],
  ["M9", 298.870, 246.260], ["M9", 298.870, 252.260], ["M9", 298.870, 258.260],
  ["M9", 298.870, 286.260], ["M9", 298.870, 292.260], ["M9", 298.870, 298.260],
  ["M9", 298.870, 326.260], ["M9", 298.870, 332.260], ["M9", 298.870, 338.260],
  ["M9", 338.870, 6.260], ["M9", 338.870, 12.260], ["M9", 338.870, 18.260],
  ["M9", 338.870, 46.260], ["M9", 338.870, 52.260], ["M9", 338.870, 58.260],
  ["M9", 338.870, 86.260], ["M9", 338.870, 92.260], ["M9", 338.870, 98.260],
  ["M9", 338.870, 126.260], ["M9", 338.870, 132.260], ["M9", 338.870, 138.260],
  ["M9", 338.870, 166.260], ["M9", 338.870, 172.260], ["M9", 338.870, 178.260],
  ["M9", 338.870, 206.260], ["M9", 338.870, 212.260], ["M9", 338.870, 218.260],
  ["M9", 338.870, 246.260], ["M9", 338.870, 252.260], ["M9", 338.870, 258.260],
  ["M9", 338.870, 286.260], ["M9", 338.870, 292.260], ["M9", 338.870, 298.260],
  ["M9", 338.870, 326.260], ["M9", 338.870, 332.260], ["M9", 338.870, 338.260],
  ["M9", 378.870, 6.260], ["M9", 378.870, 12.260], ["M9", 378.870, 18.260],
  ["M9", 378.870, 46.260], ["M9", 378.870, 52.260], ["M9", 378.870, 58.260],
  ["M9", 378.870, 86.260], ["M9", 378.870, 92.260], ["M9", 378.870, 98.260],
  ["M9", 378.870, 126.260], ["M9", 378.870, 132.260], ["M9", 378.870, 138.260],
  ["M9", 378.870, 166.260], ["M9", 378.870, 172.260], ["M9", 378.870, 178.260],
  ["M9", 378.870, 206.260], ["M9", 378.870, 212.260], ["M9", 378.870, 218.260],
  ["M9", 378.870, 246.260], ["M9", 378.870, 252.260], ["M9", 378.870, 258.260],
  ["M9", 378.870, 286.260], ["M9", 378.870, 292.260], ["M9", 378.870, 298.260],
  ["M9", 378.870, 326.260], ["M9", 378.870, 332.260], ["M9", 378.870, 338.260],
]
sources.VDD = [
  ["M9", 38.870, 26.260], ["M9", 38.870, 32.260], ["M9", 38.870, 38.260],
  ["M9", 38.870, 66.260], ["M9", 38.870, 72.260], ["M9", 38.870, 78.260],
  ["M9", 38.870, 106.260], ["M9", 38.870, 112.260], ["M9", 38.870, 118.260],
  ["M9", 38.870, 146.260], ["M9", 38.870, 152.260], ["M9", 38.870, 158.260],
  ["M9", 38.870, 186.260], ["M9", 38.870, 192.260], ["M9", 38.870, 198.260],
  ["M9", 38.870, 226.260], ["M9", 38.870, 232.260], ["M9", 38.870, 238.260],
  ["M9", 38.870, 266.260], ["M9", 38.870, 272.260], ["M9", 38.870, 278.260],
  ["M9", 38.870, 306.260], ["M9", 38.870, 312.260], ["M9", 38.870, 318.260],
  ["M9", 78.870, 26.260], ["M9", 78.870, 32.260], ["M9", 78.870, 38.260],
  ["M9", 78.870, 66.260], ["M9", 78.870, 72.260], ["M9", 78.870, 78.260],
  ["M9", 78.870, 106.260], ["M9", 78.870, 112.260], ["M9", 78.870, 118.260],
  ["M9", 78.870, 146.260], ["M9", 78.870, 152.260], ["M9", 78.870, 158.260],
  ["M9", 78.870, 186.260], ["M9", 78.870, 192.260], ["M9", 78.870, 198.260],
  ["M9", 78.870, 226.260], ["M9", 78.870, 232.260], ["M9", 78.870, 238.260],
  ["M9", 78.870, 266.260], ["M9", 78.870, 272.260], ["M9", 78.870, 278.260],
  ["M9", 78.870, 306.260], ["M9", 78.870, 312.260], ["M9", 78.870, 318.260],
  ["M9", 118.870, 26.260], ["M9", 118.870, 32.260], ["M9", 118.870, 38.260],
  ["M9", 118.870, 66.260], ["M9", 118.870, 72.260], ["M9", 118.870, 78.260],
  ["M9", 118.870, 106.260], ["M9", 118.870, 112.260], ["M9", 118.870, 118.260],
  ["M9", 118.870, 146.260], ["M9", 118.870, 152.260], ["M9", 118.870, 158.260],
  ["M9", 118.870, 186.260], ["M9", 118.870, 192.260], ["M9", 118.870, 198.260],
  ["M9", 118.870, 226.260], ["M9", 118.870, 232.260], ["M9", 118.870, 238.260],
  ["M9", 118.870, 266.260], ["M9", 118.870, 272.260], ["M9", 118.870, 278.260],
  ["M9", 118.870, 306.260], ["M9", 118.870, 312.260], ["M9", 118.870, 318.260],
  ["M9", 158.870, 26.260], ["M9", 158.870, 32.260], ["M9", 158.870, 38.260],
  ["M9", 158.870, 66.260], ["M9", 158.870, 72.260], ["M9", 158.870, 78.260],
  ["M9", 158.870, 106.260], ["M9", 158.870, 112.260], ["M9", 158.870, 118.260],
  ["M9", 158.870, 146.260], ["M9", 158.870, 152.260], ["M9", 158.870, 158.260],
  ["M9", 158.870, 186.260], ["M9", 158.870, 192.260], ["M9", 158.870, 198.260],
  ["M9", 158.870, 226.260], ["M9", 158.870, 232.260], ["M9", 158.870, 238.260],
  ["M9", 158.870, 266.260], ["M9", 158.870, 272.260], ["M9", 158.870, 278.260],
  ["M9", 158.870, 306.260], ["M9", 158.870, 312.260], ["M9", 158.870, 318.260],
  ["M9", 198.870, 26.260], ["M9", 198.870, 32.260], ["M9", 198.870, 38.260],
  ["M9", 198.870, 66.260], ["M9", 198.870, 72.260], ["M9", 198.870, 78.260],
  ["M9", 198.870, 106.260], ["M9", 198.870, 112.260], ["M9", 198.870, 118.260],
  ["M9", 198.870, 146.260], ["M9", 198.870, 152.260], ["M9", 198.870, 158.260],
  ["M9", 198.870, 186.260], ["M9", 198.870, 192.260], ["M9", 198.870, 198.260],
  ["M9", 198.870, 226.260], ["M9", 198.870, 232.260], ["M9", 198.870, 238.260],
  ["M9", 198.870, 266.260], ["M9", 198.870, 272.260], ["M9", 198.870, 278.260],
  ["M9", 198.870, 306.260], ["M9", 198.870, 312.260], ["M9", 198.870, 318.260],
  ["M9", 238.870, 26.260], ["M9", 238.870, 32.260], ["M9", 238.870, 38.260],
  ["M9", 238.870, 66.260], ["M9", 238.870, 72.260], ["M9", 238.870, 78.260],
  ["M9", 238.870, 106.260], ["M9", 238.870, 112.260], ["M9", 238.870, 118.260],
  ["M9", 238.870, 146.260], ["M9", 238.870, 152.260], ["M9", 238.870, 158.260],
  ["M9", 238.870, 186.260], ["M9", 238.870, 192.260], ["M9", 238.870, 198.260],
  ["M9", 238.870, 226.260], ["M9", 238.870, 232.260], ["M9", 238.870, 238.260],
  ["M9", 238.870, 266.260], ["M9", 238.870, 272.260], ["M9", 238.870, 278.260],
  ["M9", 238.870, 306.260], ["M9", 238.870, 312.260], ["M9", 238.870, 318.260],
  ["M9", 278.870, 26.260], ["M9", 278.870, 32.260], ["M9", 278.870, 38.260],
  ["M9", 278.870, 66.260], ["M9", 278.870, 72.260], ["M9", 278.870, 78.260],
  ["M9", 278.870, 106.260], ["M9", 278.870, 112.260], ["M9", 278.870, 118.260],
  ["M9", 278.870, 146.260], ["M9", 278.870, 152.260], ["M9", 278.870, 158.260],
  ["M9", 278.870, 186.260], ["M9", 278.870, 192.260], ["M9", 278.870, 198.260],
  ["M9", 278.870, 226.260], ["M9", 278.870, 232.260], ["M9", 278.870, 238.260],
  ["M9", 278.870, 266.260], ["M9", 278.870, 272.260], ["M9", 278.870, 278.260],
  ["M9", 278.870, 306.260], ["M9", 278.870, 312.260], ["M9", 278.870, 318.260],
  ["M9", 318.870, 26.260], ["M9", 318.870, 32.260], ["M9", 318.870, 38.260],
  ["M9", 318.870, 66.260], ["M9", 318.870, 72.260], ["M9", 318.870, 78.260],
  ["M9", 318.870, 106.260], ["M9", 318.870, 112.260], ["M9", 318.870, 118.260],
  ["M9", 318.870, 146.260], ["M9", 318.870, 152.260], ["M9", 318.870, 158.260],
  ["M9", 318.870, 186.260], ["M9", 318.870, 192.260], ["M9", 318.870, 198.260],
  ["M9", 318.870, 226.260], ["M9", 318.870, 232.260], ["M9", 318.870, 238.260],
  ["M9", 318.870, 266.260], ["M9", 318.870, 272.260], ["M9", 318.870, 278.260],
  ["M9", 318.870, 306.260], ["M9", 318.870, 312.260], ["M9", 318.870, 318.260],
  ["M9", 358.870, 26.260], ["M9", 358.870, 32.260], ["M9", 358.870, 38.260],
  ["M9", 358.870, 66.260], ["M9", 358.870, 72.260], ["M9", 358.870, 78.260],
  ["M9", 358.870, 106.260], ["M9", 358.870, 112.260], ["M9", 358.870, 118.260],
  ["M9", 358.870, 146.260], ["M9", 358.870, 152.260], ["M9", 358.870, 158.260],
  ["M9", 358.870, 186.260], ["M9", 358.870, 192.260], ["M9", 358.870, 198.260],
  ["M9", 358.870, 226.260], ["M9", 358.870, 232.260], ["M9", 358.870, 238.260],
  ["M9", 358.870, 266.260], ["M9", 358.870, 272.260], ["M9", 358.870, 278.260],
  ["M9", 358.870, 306.260], ["M9", 358.870, 312.260], ["M9", 358.870, 318.260],
  ["M9", 398.870, 26.260], ["M9", 398.870, 32.260], ["M9", 398.870, 38.260],
  ["M9", 398.870, 66.260], ["M9", 398.870, 72.260], ["M9", 398.870, 78.260],
  ["M9", 398.870, 106.260], ["M9", 398.870, 112.260], ["M9", 398.870, 118.260],
  ["M9", 398.870, 146.260], ["M9", 398.870, 152.260], ["M9", 398.870, 158.260],
  ["M9", 398.870, 186.260], ["M9", 398.870, 192.260], ["M9", 398.870, 198.260],
  ["M9", 398.870, 226.260], ["M9", 398.870, 232.260], ["M9", 398.870, 238.260],
  ["M9", 398.870, 266.260], ["M9", 398.870, 272.260], ["M9", 398.870, 278.260],
  ["M9", 398.870, 306.260], ["M9", 398.870, 312.260], ["M9", 398.870, 318.260],
]

# hand-written mutants of the command stores, each of which the bench must catch
[[fault]]
patch = "tests/cases/eco_mutant_store_order.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_head_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_priority_fixed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_order_at_issue.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_ready_no_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_store_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_credit_eight.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_order_depth.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_halo_slots.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_halo_credit_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_tile_release.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_mutant_halo_count_accepted.patch"
fails = "bench"
