#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CONTROL = re.compile(r"(_valid|_ready|_credit|_last|_empty|idle)$")
REPORTED = re.compile(r"^scan_out$")


def fail(name, message):
    print(f"FAIL {name} {message}")
    sys.exit(1)


def split_top_level(text, separator):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_ports(files, top):
    # port declarations
    for path in files:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not match:
            continue
        end = text.find("endmodule", match.end())
        if end < 0:
            raise ValueError(f"module {top} in {path} has no endmodule")
        module = text[match.end():end]
        position = 0
        parameters = re.match(r"\s*#\s*\(", module)
        if parameters:
            position = closing_paren(module, parameters.end() - 1) + 1
        header_start = module.find("(", position)
        header_end = closing_paren(module, header_start)
        if header_start < 0 or header_end < 0:
            raise ValueError(f"module {top} has no port list")
        header = module[header_start + 1:header_end]
        body = module[header_end + 1:]

        ports, order = {}, []
        declaration = re.compile(r"^\s*(input|output|inout)\b\s*((?:(?:wire|reg|logic|signed|unsigned)\s+)*)"
                                 r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
        direction, width = None, 1
        for item in split_top_level(header, ","):
            item = item.strip()
            if not item:
                continue
            found = declaration.match(item)
            if found:
                direction = found.group(1)
                width = abs(int(found.group(4)) - int(found.group(5))) + 1 if found.group(3) else 1
                if "[" in found.group(6):
                    raise ValueError(f"cannot read the width of port {item}")
                item = found.group(6).strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", item):
                raise ValueError(f"cannot read port {item!r} of {top}")
            order.append(item)
            if direction:
                ports[item] = (direction, width)
        for statement in body.split(";"):
            found = declaration.match(statement)
            if not found:
                continue
            if "[" in found.group(6):
                raise ValueError(f"cannot read the width of {statement.strip()}")
            width = abs(int(found.group(4)) - int(found.group(5))) + 1 if found.group(3) else 1
            for name in found.group(6).split(","):
                ports[name.strip()] = (found.group(1), width)
        missing = [name for name in order if name not in ports]
        if missing:
            raise ValueError(f"ports without a direction: {' '.join(missing)}")
        return [(name, *ports[name]) for name in order]
    raise ValueError(f"module {top} not found")


def cell_model_files(netlists, out_dir):
    # the kit models only RVT; the other flavours get renamed copies
    tags = set()
    for netlist in netlists:
        tags |= set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", open(netlist).read()))
    models = [os.path.join(KIT_VERILOG, "stdcell", name) for name in CELL_MODELS]
    files = list(models)
    for tag in sorted(tags):
        if tag == "R":
            continue
        renamed = os.path.join(out_dir, f"cells_{tag}.v")
        with open(renamed, "w") as out:
            for model in models:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", open(model).read()))
                out.write("\n")
        files.append(renamed)
    return files


def sram_model(out_dir):
    # Icarus cannot parse the model's edge path, and the check needs no timing
    text = open(os.path.join(KIT_VERILOG, "fakeram_256x128.v")).read()
    path = os.path.join(out_dir, "fakeram_256x128.v")
    open(path, "w").write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
    return path


def write_bench(path, top, ports, clock, reset, settings, reset_cycles, cycles):
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_bench;"]
    connections = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = settings.get(name, 0)
            if name == reset:
                value = 0
            lines.append(f"  reg {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append(f"  always #0.5 {clock} = ~{clock};")
    lines.append("")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    repeat ({reset_cycles}) @(posedge {clock});")
    lines.append(f"    @(negedge {clock});")
    lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {clock});")
    for name, direction, width in ports:
        if direction == "output" and (CONTROL.search(name) or REPORTED.search(name)):
            lines.append(f"      if (^{name} === 1'bx) $display(\"unknown {name} %0d %b\", cycle, {name});")
    lines.append("    end")
    lines.append(f"    $display(\"done %0d\", cycle - 1);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="unknown control outputs after reset, in Icarus")
    parser.add_argument("--top", default="pcc_top")
    parser.add_argument("--rtl", nargs="+", help="sources, rtl/*.v when not given")
    parser.add_argument("--netlist", nargs="+", help="gate netlist, then those of blocks that it instantiates; "
                        "simulated with the kit's cell models")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n", help="active-low synchronous reset")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE", help="other input values, 0 otherwise")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    parser.add_argument("--out", help="work folder")
    args = parser.parse_args()

    kind = "netlist" if args.netlist else "rtl"
    name = f"reset_xcheck {args.top} {kind}"
    out_dir = args.out or os.path.join("build/checks/reset_xcheck", f"{args.top}_{kind}")
    os.makedirs(out_dir, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(name, f"{tool} not found")

    # sources
    if args.netlist:
        for netlist in args.netlist:
            if not os.path.isfile(netlist):
                fail(name, f"netlist {netlist} not found")
        sources = args.netlist + cell_model_files(args.netlist, out_dir)
    else:
        sources = args.rtl or sorted(glob.glob("rtl/*.v"))
        if not sources:
            fail(name, "no RTL sources")
        sources = sources + [os.path.join(KIT_VERILOG, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    for path in sources:
        if not os.path.isfile(path):
            fail(name, f"source {path} not found")

    sources.append(sram_model(out_dir))
    try:
        ports = read_ports(sources, args.top)
    except (ValueError, OSError) as error:
        fail(name, f"ports not read: {error}")
    names = {port[0] for port in ports}
    for required in (args.clock, args.reset):
        if required not in names:
            fail(name, f"port {required} not found")
    settings = {}
    for item in args.set:
        port, _, value = item.partition("=")
        if port not in names or not value.isdigit():
            fail(name, f"bad setting {item}")
        settings[port] = int(value)
    control = [(port, width) for port, direction, width in ports if direction == "output" and CONTROL.search(port)]
    if not control:
        fail(name, "no control outputs found")

    # compile and run
    bench = os.path.join(out_dir, "reset_xcheck_bench.v")
    write_bench(bench, args.top, ports, args.clock, args.reset, settings, args.reset_cycles, args.cycles)
    program = os.path.join(out_dir, "reset_xcheck_bench.vvp")
    compile_log = os.path.join(out_dir, "compile.log")
    run_log = os.path.join(out_dir, "run.log")
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_bench", "-o", program, bench] + sources
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            fail(name, f"compile failed, see {compile_log}")
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"timed out after {args.timeout} s")
    if result.returncode != 0:
        fail(name, f"simulation failed, see {run_log}")

    # results
    unknown = {}
    finished = None
    for line in open(run_log):
        line = line.strip()
        found = re.fullmatch(r"unknown (\w+) (\d+) ([01xzXZ]+)", line)
        if found:
            unknown.setdefault(found.group(1), []).append(int(found.group(2)))
            continue
        found = re.fullmatch(r"done (\d+)", line)
        if found:
            finished = int(found.group(1))
            continue
        if line.startswith("unknown") or line.startswith("done"):
            fail(name, f"unparsed line in {run_log}: {line}")
    if finished != args.cycles:
        fail(name, f"simulation ended before cycle {args.cycles}, see {run_log}")

    bits = sum(width for _, width in control)
    bad = [port for port, _ in control if port in unknown]
    for port, width in control:
        cycles = unknown.get(port, [])
        state = f"unknown in {len(cycles)} cycles, first {cycles[0]}" if cycles else "known"
        print(f"{port:28s} {width:3d} bits  {state}")
    for port, direction, width in ports:
        if direction == "output" and REPORTED.search(port):
            cycles = unknown.get(port, [])
            state = f"unknown in {len(cycles)} cycles, first {cycles[0]}" if cycles else "known"
            print(f"{port:28s} {width:3d} bits  {state} (not control, not judged)")

    unknown_cycles = sum(len(unknown[port]) for port in bad)
    figure = f"{len(bad)} of {len(control)} control outputs ({bits} bits) unknown within {args.cycles} cycles after reset"
    if bad:
        print(f"FAIL {name} {figure}: {' '.join(bad)} ({unknown_cycles} port-cycles)")
        sys.exit(1)
    print(f"PASS {name} {figure}")


if __name__ == "__main__":
    main()
