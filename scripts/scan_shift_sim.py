#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM, "lib/NLDM")
LIB_GROUPS = ["SEQ_{}_TT_nldm_220123.lib", "INVBUF_{}_TT_nldm_220122.lib.gz", "SIMPLE_{}_TT_nldm_211120.lib.gz",
              "AO_{}_TT_nldm_211120.lib.gz", "OA_{}_TT_nldm_211120.lib.gz"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
REPEATER = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^\s*(fakeram\w+)\s", re.M)
CELL_HEADER = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s"(){}:;,\\]+)|([(){}:;,])', re.S)
THREADS = 4

CLOCK_GATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    # the whole process group is killed on a time-out, since a tool may start
    # children of its own
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except OSError as error:
            raise Failure(f"{command[0]} did not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if status != 0:
        raise Failure(f"{os.path.basename(command[0])} failed with status {status}, see {log}")


def flavour_tags(files):
    tags, macros = set(), set()
    for path in files:
        text = open(path).read()
        tags |= set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", text))
        macros |= set(MACRO.findall(text))
    unknown = tags - set(FLAVOURS)
    if unknown:
        raise Failure(f"unknown cell flavours {' '.join(sorted(unknown))}")
    return sorted(tags), sorted(macros)


def database_netlist(database, out_dir, timeout):
    if not shutil.which("openroad"):
        raise Failure("openroad not found")
    netlist = os.path.join(out_dir, "netlist.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {database}\nwrite_verilog {netlist}\n")
        out.write("puts \"top [[ord::get_db_block] getName]\"\n")
    log = os.path.join(out_dir, "write_netlist.log")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script], log, timeout)
    top = re.search(r"^top (\S+)$", open(log).read(), re.M)
    if not top or not os.path.isfile(netlist):
        raise Failure(f"no netlist written from {database}, see {log}")
    return netlist, top.group(1)


def cell_libraries(tags, macros):
    libs = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(FLAVOURS[tag])) for tag in tags for group in LIB_GROUPS]
    libs += [os.path.join(LIB_DIR, f"{macro}.lib") for macro in macros]
    for path in libs:
        if not os.path.isfile(path):
            raise Failure(f"library {path} not found")
    return libs


def flat_design(netlists, top, tags, libs, out_dir, timeout):
    # physical-only cells
    empty = open(os.path.join(PLATFORM, "verilog/stdcell/empty.v")).read()
    physical = os.path.join(out_dir, "physical_cells.v")
    with open(physical, "w") as out:
        for tag in tags:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", empty) + "\n")
    physical_types = re.findall(r"^module\s+(\w+)", open(physical).read(), re.M)

    # they are three quarters of a routed netlist's instances, so they are
    # dropped before Yosys reads it
    instance = re.compile(rf"^[ \t]*(?:{'|'.join(physical_types)})[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
    stripped = []
    for index, netlist in enumerate(netlists):
        stripped.append(os.path.join(out_dir, f"netlist_{index}.v"))
        open(stripped[-1], "w").write(instance.sub("", open(netlist).read()))

    flat = os.path.join(out_dir, "flat.json")
    simulated = os.path.join(out_dir, "netlist_sim.v")
    script = [f"read_liberty -lib {lib}" for lib in libs] + [f"read_verilog -lib {physical}"]
    script += [f"read_verilog {netlist}" for netlist in stripped]
    script += [f"hierarchy -check -top {top}" if top else "hierarchy -check -auto-top",
               "delete " + " ".join(f"t:{name}" for name in physical_types),
               f"write_verilog -noattr {simulated}", "flatten -noscopeinfo", f"write_json {flat}"]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(out_dir, "flatten.log"), timeout)
    modules = json.load(open(flat))["modules"]
    if not top:
        tops = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
        if len(tops) != 1:
            raise Failure("the top module is not clear; give --top")
        top = tops[0]
    return top, modules[top], simulated


def port_bits(module, name):
    if name not in module["ports"]:
        raise Failure(f"port {name} not found")
    port = module["ports"][name]
    bits = list(port["bits"])
    return bits[::-1] if port.get("upto") else bits


def trace_chains(module, scan_in, scan_out):
    cells = module["cells"]
    loads = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((cell_name, pin))
    net_name = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if bit not in net_name or (net_name[bit].startswith("$") and not name.startswith("$")):
                net_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    outputs = {bit: index for index, bit in enumerate(port_bits(module, scan_out))}
    flops = {name for name, cell in cells.items()
             if "SI" in cell.get("port_directions", {}) and ({"Q", "QN"} & set(cell["connections"]))}

    def reach(start):
        # next scan pin
        found, pending, seen = [], [(start, 0)], set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found.append(("out", outputs[bit], inversions))
            for cell_name, pin in loads.get(bit, []):
                cell = cells[cell_name]
                if cell_name in flops and pin == "SI":
                    found.append(("flop", cell_name, inversions))
                elif REPEATER.match(cell["type"]) and pin == "A" and "Y" in cell["connections"]:
                    pending.append((cell["connections"]["Y"][0], inversions + cell["type"].startswith("INV")))
        return found

    chains, chained = [], set()
    for index, start in enumerate(port_bits(module, scan_in)):
        members, inversions, bit = [], 0, start
        while True:
            found = reach(bit)
            where = f"{scan_in}[{index}]" if not members else f"flop {members[-1]}"
            if not found:
                raise Failure(f"chain {index} stops after {len(members)} flops, at {where} (net {net_name.get(bit, bit)})")
            if len(found) > 1:
                targets = ", ".join(str(target) for _, target, _ in found)
                raise Failure(f"chain {index} forks after {len(members)} flops, at {where}, into {targets}")
            kind, target, through = found[0]
            inversions += through
            if kind == "out":
                if target != index:
                    raise Failure(f"chain {index} from {scan_in}[{index}] reaches {scan_out}[{target}]")
                break
            if target in chained:
                raise Failure(f"flop {target} is reached twice, by chain {index}")
            chained.add(target)
            members.append(target)
            pin = "QN" if "QN" in cells[target]["connections"] else "Q"
            inversions += pin == "QN"
            bit = cells[target]["connections"][pin][0]
        if not members:
            raise Failure(f"chain {index} holds no flop")
        chains.append((len(members), inversions % 2))
    return chains, len(flops) - len(chained)


def liberty_tokens(text):
    # whitespace and line continuations fall between the matches
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for string, word, mark in LIBERTY_TOKEN.findall(text):
        if word:
            tokens.append(("word", word))
        elif mark:
            tokens.append(("mark", mark))
        else:
            tokens.append(("string", string.replace("\\\n", " ")))
    return tokens


def liberty_group(tokens, index):
    # group body
    attributes, groups = {}, []
    while True:
        kind, word = tokens[index]
        if (kind, word) == ("mark", "}"):
            return {"attributes": attributes, "groups": groups}, index + 1
        index += 1
        if tokens[index] == ("mark", ":"):
            attributes[word] = tokens[index + 1][1]
            index += 2
        elif tokens[index] == ("mark", "("):
            index += 1
            arguments = []
            while tokens[index] != ("mark", ")"):
                if tokens[index] != ("mark", ","):
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if tokens[index] == ("mark", "{"):
                body, index = liberty_group(tokens, index + 1)
                groups.append((word, arguments, body))
                continue
            attributes[word] = arguments
        else:
            raise Failure(f"unexpected Liberty token {tokens[index][1]!r} after {word}")
        if tokens[index] == ("mark", ";"):
            index += 1


def liberty_cells(libs, wanted):
    # a cell runs to the next cell's header; its group ends on the first
    # unmatched brace
    cells = {}
    for path in libs:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        headers = [header for header in CELL_HEADER.finditer(text)
                   if not re.match(r"\w", text[header.start() - 1:header.start()])]
        for header, following in zip(headers, headers[1:] + [None]):
            name = header.group(1)
            if name in wanted and name not in cells:
                body = text[header.end():following.start() if following else len(text)]
                cells[name], _ = liberty_group(liberty_tokens(body), 0)
    return cells


def parse_function(function, names):
    # precedence, high to low: ! and ', then ^, then * & and juxtaposition,
    # then + and |
    tokens = re.findall(r"\w+|[!'^*&+|()]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token in names:
            value = ("name", token)
        else:
            raise Failure(f"unknown name {token!r} in function {function!r}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, both())
        return value

    result = either()
    if position != len(tokens):
        raise Failure(f"unparsed function {function!r}")
    return result


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "name":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(function, names):
    # the kit writes the scan mux with its consensus term, which keeps the
    # functional input alive under a constant scan enable, so product terms
    # that the function does not need are dropped
    tree = parse_function(function, names)
    terms, pending = [], [tree]
    while pending:
        node = pending.pop()
        if node[0] == "or":
            pending += [node[2], node[1]]
        else:
            terms.append(node)
    variables = sorted({token for token in re.findall(r"\w+", function) if token in names})
    settings = [dict(zip(variables, bits)) for bits in itertools.product((0, 1), repeat=len(variables))]
    table = [evaluate(tree, values) for values in settings]
    for term in list(terms):
        rest = [other for other in terms if other is not term]
        if rest and all(max(evaluate(other, values) for other in rest) == wanted
                        for values, wanted in zip(settings, table)):
            terms = rest

    def text(node):
        kind = node[0]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "name":
            return node[1]
        if kind == "not":
            return f"~{text(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"

    return " | ".join(text(term) for term in terms)


def storage_lines(kind, arguments, body, names):
    attributes = body["attributes"]
    if len(arguments) != 2 or {"clocked_on"} & names:
        raise Failure(f"{kind} group ({', '.join(arguments)}) is not modelled")
    if {"clear", "preset"} & set(attributes):
        raise Failure(f"{kind} group ({', '.join(arguments)}) has an asynchronous clear or preset, which is not modelled")
    state, inverse = arguments
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    if kind == "ff":
        lines += [f"  wire clocked_on = {verilog_expression(attributes['clocked_on'], names)};",
                  "  always @(posedge clocked_on)",
                  f"    {state} <= {verilog_expression(attributes['next_state'], names)};"]
    else:
        lines += ["  always_latch",
                  f"    if ({verilog_expression(attributes['enable'], names)})",
                  f"      {state} = {verilog_expression(attributes['data_in'], names)};"]
    return lines


def cell_model(name, cell):
    groups = cell["groups"]
    pins = {arguments[0]: body["attributes"] for kind, arguments, body in groups
            if kind == "pin" and body["attributes"].get("direction") in ("input", "output")}
    if any(kind in ("bus", "bundle") for kind, _, _ in groups):
        raise Failure(f"cell {name} has bus pins")
    if any("three_state" in attributes for attributes in pins.values()):
        raise Failure(f"cell {name} has a three-state output")
    inputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "output"]

    # statetables are not read, so the kit's one clock gate is written by hand
    if any(kind == "statetable" for kind, _, _ in groups):
        gating = cell["attributes"].get("clock_gating_integrated_cell")
        if gating != "latch_posedge_precontrol" or sorted(pins) != ["CLK", "ENA", "GCLK", "SE"]:
            raise Failure(f"cell {name} has a state table that is not modelled")
        return CLOCK_GATE.format(name=name)

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    names = set(pins)
    storage = [(kind, arguments, body) for kind, arguments, body in groups if kind in ("ff", "latch")]
    if len(storage) > 1:
        raise Failure(f"cell {name} has {len(storage)} storage groups")
    for kind, arguments, body in storage:
        names |= set(arguments)
        lines += storage_lines(kind, arguments, body, names)
    for pin in outputs:
        if "function" not in pins[pin]:
            raise Failure(f"output {pin} of cell {name} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(pins[pin]['function'], names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_model_files(module, libs, macros, out_dir):
    wanted = {cell["type"] for cell in module["cells"].values()} - set(macros)
    cells = liberty_cells([lib for lib in libs if os.path.basename(lib)[:-4] not in macros], wanted)
    missing = wanted - set(cells)
    if missing:
        raise Failure(f"no Liberty cell for {' '.join(sorted(missing))}")
    models = os.path.join(out_dir, "cells.v")
    with open(models, "w") as out:
        for name in sorted(cells):
            out.write(cell_model(name, cells[name]) + "\n")

    # macro models
    files = [models]
    for macro in macros:
        text = open(os.path.join(PLATFORM, "verilog", f"{macro}.v")).read()
        files.append(os.path.join(out_dir, f"{macro}.v"))
        open(files[-1], "w").write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
    return files, cells


def floating_inputs(module, cells):
    # Verilator has no unknown value, so an undriven input would shift as 0 or 1
    # where a four-state simulation shows x
    driven = {"0", "1"}
    for port in module["ports"].values():
        if port["direction"] != "output":
            driven |= set(port["bits"])
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "input":
                driven |= set(bits)
    floating = []
    for cell_name, cell in module["cells"].items():
        pins = [arguments[0] for kind, arguments, body in cells.get(cell["type"], {}).get("groups", [])
                if kind == "pin" and body["attributes"].get("direction") == "input"]
        pins += [pin for pin, direction in cell.get("port_directions", {}).items() if direction == "input"]
        for pin in dict.fromkeys(pins):
            if not set(cell["connections"].get(pin, ["x"])) <= driven:
                floating.append(f"{cell_name}/{pin}")
    return floating


def write_bench(path, top, module, args, settings, chains, cycles, stimulus_file):
    # held inputs are constants, so Verilator folds the scan enables and test
    # mode into the netlist
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in (args.clock, args.scan_in):
            lines.append(f"  reg {vector}{name} = {width}'d0;")
        elif port["direction"] == "input":
            value = {args.scan_en: 1, args.test_mode: 1}.get(name, settings.get(name, 0))
            lines.append(f"  wire {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    half = args.period_ns / 2
    lines += [f"  {top} dut ({', '.join(connections)});",
              "",
              f"  always #{half:g} {args.clock} = ~{args.clock};",
              "",
              f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;",
              "  initial begin",
              f"    $readmemb(\"{stimulus_file}\", stimulus);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      {args.scan_in} = stimulus[cycle];",
              f"      @(posedge {args.clock});",
              f"      @(negedge {args.clock});",
              f"      $display(\"shift %0d %b\", cycle, {args.scan_out});",
              "    end",
              "    $display(\"done\");",
              "    $finish;",
              "  end",
              "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist, in Verilator")
    parser.add_argument("design", help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top module, the database's block by default")
    parser.add_argument("--extra", nargs="*", default=[], help="netlists of blocks that the top instantiates")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE", help="other input values, 0 otherwise")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--tail", type=int, default=64, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns and of the flops' start values")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--out", help="work folder")
    args = parser.parse_args()

    label = os.path.splitext(os.path.basename(args.design))[0]
    name = f"scan_shift_sim {label}"
    out_dir = args.out or os.path.join("build/checks/scan_shift_sim", label)
    started = time.monotonic()
    try:
        os.makedirs(out_dir, exist_ok=True)
        for tool in ("yosys", "verilator"):
            if not shutil.which(tool):
                raise Failure(f"{tool} not found")
        for path in [args.design] + args.extra:
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")

        # netlist and chains
        netlist, top = args.design, args.top
        if args.design.endswith(".odb"):
            netlist, block = database_netlist(args.design, out_dir, args.timeout)
            top = top or block
        netlists = [netlist] + args.extra
        tags, macros = flavour_tags(netlists)
        libs = cell_libraries(tags, macros)
        top, module, simulated = flat_design(netlists, top, tags, libs, out_dir, args.timeout)
        name = f"scan_shift_sim {top}"
        if len(port_bits(module, args.scan_in)) != len(port_bits(module, args.scan_out)):
            raise Failure(f"{args.scan_in} and {args.scan_out} differ in width")
        for port in (args.clock, args.scan_en, args.test_mode):
            port_bits(module, port)
        settings = {}
        for item in args.set:
            port, _, value = item.partition("=")
            if port not in module["ports"] or not value.isdigit():
                raise Failure(f"bad setting {item}")
            settings[port] = int(value)
        chains, unchained = trace_chains(module, args.scan_in, args.scan_out)
        for index, (length, parity) in enumerate(chains):
            print(f"chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
        if unchained:
            raise Failure(f"{unchained} scan flops are on no chain")
        traced = time.monotonic()

        # random patterns
        cycles = max(length for length, _ in chains) + args.tail
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
        stimulus = os.path.join(out_dir, "stimulus.txt")
        with open(stimulus, "w") as out:
            for cycle in range(cycles):
                out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

        # models, bench and build
        models, cells = cell_model_files(module, libs, macros, out_dir)
        floating = floating_inputs(module, cells)
        if floating:
            raise Failure(f"{len(floating)} cell inputs have no driver, {floating[0]} first")
        bench = os.path.join(out_dir, "scan_shift_bench.v")
        write_bench(bench, top, module, args, settings, len(chains), cycles, os.path.abspath(stimulus))
        objects = os.path.join(out_dir, "obj")
        shutil.rmtree(objects, ignore_errors=True)

        # Every module is inlined so that the constant scan enable prunes the
        # partitions' functional logic too, and functions are split further,
        # since the compiler takes twice as long at Verilator's default size. An
        # outer make's job server is kept out so that the job count holds.
        optimize = "-O2"
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
             "--x-assign", "unique", "--x-initial", "unique", "--inline-mult", "0", "--output-split-cfuncs", "2000",
             "-MAKEFLAGS", f"OPT_FAST={optimize} OPT_SLOW={optimize} OPT_GLOBAL={optimize}",
             "-Wno-PINMISSING", "--top-module", "scan_shift_bench", "--Mdir", objects, "-o", "scan_shift_bench",
             bench, simulated] + models, os.path.join(out_dir, "build.log"), args.timeout, environment)
        built = time.monotonic()

        # seeded random start
        run_log = os.path.join(out_dir, "run.log")
        run([os.path.join(objects, "scan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            run_log, args.timeout)
        shifted = time.monotonic()
        print(f"time: trace {traced - started:.0f} s, build {built - traced:.0f} s, shift {shifted - built:.0f} s")

        # outputs against inputs
        samples, done = {}, False
        for line in open(run_log):
            line = line.strip()
            found = re.fullmatch(r"shift (\d+) ([01xzXZ]+)", line)
            if found and len(found.group(2)) == len(chains):
                samples[int(found.group(1))] = found.group(2)[::-1]
            elif line == "done":
                done = True
            elif line.startswith(("shift", "done", "%Error", "%Warning")):
                raise Failure(f"unparsed line in {run_log}: {line}")
        if not done or len(samples) != cycles:
            raise Failure(f"the shift ended after {len(samples)} of {cycles} cycles, see {run_log}")
        compared, mismatched = 0, 0
        for index, (length, parity) in enumerate(chains):
            wrong = []
            for cycle in range(length - 1, cycles):
                expected = str(patterns[index][cycle - length + 1] ^ parity)
                compared += 1
                if samples[cycle][index] != expected:
                    wrong.append(cycle)
            if wrong:
                mismatched += len(wrong)
                print(f"chain {index}: {len(wrong)} of {cycles - length + 1} bits wrong, first at shift cycle {wrong[0]}")
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {name} {error}")
        sys.exit(1)

    lengths = [length for length, _ in chains]
    figure = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{mismatched} of {compared} shifted bits wrong at {1000 / args.period_ns:g} MHz")
    if mismatched:
        print(f"FAIL {name} {figure}")
        sys.exit(1)
    print(f"PASS {name} {figure}")


if __name__ == "__main__":
    main()
