#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBS = [os.path.join(LIB_DIR, name) for name in (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz")]
FLOP_DONT_USE = "-dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use DHL* -dont_use DLL*"


def yosys(script, log):
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script],
                                stdout=output, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}.full")


def main():
    parser = argparse.ArgumentParser(description="a small scan-stitched netlist for testing the shift check")
    parser.add_argument("--rtl", default="tests/cases/scan_tiny.v")
    parser.add_argument("--top", default="scan_tiny")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--damage", choices=["none", "open", "enable", "crossed", "floating"], default="none",
                        help="open: one SI tied low; enable: one SE tied low; crossed: the first two chains swap "
                             "outputs; floating: one SE left unconnected")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    work = os.path.splitext(args.out)[0]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    read_libs = "; ".join(f"read_liberty -lib {lib}" for lib in LIBS)
    # the default ABC script's &nf mapper segfaults on this small netlist with
    # some yosys-abc builds, so the classic mapper is used, on the flow's four
    # libraries at SS without the fractional drives
    abc_libs = " ".join(f"-liberty {lib}" for lib in LIBS[1:]) + " -dont_use *xp*_ASAP7* -dont_use *x1p*_ASAP7*"

    # plain synthesis
    with open(work + ".constr", "w") as constraints:
        constraints.write("set_driving_cell BUFx2_ASAP7_75t_R\nset_load 4.0\n")
    yosys(f"{read_libs}; read_verilog -sv {args.rtl}; synth -flatten -top {args.top}; "
          f"dfflibmap -liberty {LIBS[0]} {FLOP_DONT_USE}; opt; abc -constr {work}.constr -script +strash;dch,-f;map,-D,10000;topo {abc_libs}; "
          f"opt_clean -purge; hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L; "
          f"opt_clean -purge; write_json {work}.plain.json", work + ".synth.log")
    design = json.load(open(work + ".plain.json"))
    module = design["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]

    # scan stitching
    flops = sorted(name for name, cell in cells.items() if re.fullmatch(r"DFFHQNx[123]_ASAP7_75t_R", cell["type"]))
    if len(flops) < 2 * args.chains:
        sys.exit(f"only {len(flops)} flops for {args.chains} chains")
    enable = ports["scan_en"]["bits"][0]
    chains = [flops[chain * len(flops) // args.chains:(chain + 1) * len(flops) // args.chains]
              for chain in range(args.chains)]
    for chain, members in enumerate(chains):
        previous = ports["scan_in"]["bits"][chain]
        for name in members:
            cell = cells[name]
            cell["type"] = cell["type"].replace("DFFHQN", "SDFH")
            cell["connections"]["SE"] = [enable]
            cell["connections"]["SI"] = [previous]
            cell["port_directions"].update({"SE": "input", "SI": "input"})
            previous = cell["connections"]["QN"][0]
        ports["scan_out"]["bits"][chain] = previous
    if args.damage == "open":
        cells[chains[0][len(chains[0]) // 2]]["connections"]["SI"] = ["0"]
    if args.damage == "crossed":
        bits = ports["scan_out"]["bits"]
        bits[0], bits[1] = bits[1], bits[0]
    if args.damage == "enable":
        cells[chains[-1][len(chains[-1]) // 2]]["connections"]["SE"] = ["0"]
    if args.damage == "floating":
        del cells[chains[-1][len(chains[-1]) // 2]]["connections"]["SE"]
    module["netnames"]["scan_out"]["bits"] = ports["scan_out"]["bits"]
    design["modules"] = {args.top: module}
    json.dump(design, open(work + ".scan.json", "w"))

    yosys(f"{read_libs}; read_json {work}.scan.json; hierarchy -top {args.top}; opt_clean; "
          f"write_verilog -noattr -noexpr {args.out}", work + ".write.log")
    print(f"{args.out}: {len(flops)} scan flops in chains of {' '.join(str(len(c)) for c in chains)}, damage {args.damage}")


if __name__ == "__main__":
    main()
