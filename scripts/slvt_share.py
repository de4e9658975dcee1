#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specparam"}
KEYWORDS = {"always", "initial", "generate", "endgenerate", "function", "task", "begin", "end", "if", "else",
            "case", "for", "module", "endmodule", "primitive", "specify", "genvar", "integer", "real", "time"}
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*|\S")


class Unreadable(Exception):
    pass


def fail(name, message):
    print(f"FAIL {name} {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)

    # statements
    modules, current, statement = {}, None, []
    for token in tokens:
        if current is None:
            statement.append(token)
            if token == ";":
                if statement[0] != "module" or len(statement) < 3:
                    raise Unreadable(f"expected a module, found {' '.join(statement[:6])}")
                current = statement[1]
                modules[current] = []
                statement = []
            continue
        if token == "endmodule" and not statement:
            current = None
            continue
        statement.append(token)
        if token == ";":
            modules[current].append(statement)
            statement = []
    if current is not None or statement:
        raise Unreadable("the netlist ends inside a module")

    instances = {}
    for module, statements in modules.items():
        instances[module] = []
        for statement in statements:
            head = statement[0]
            if head in DECLARATIONS:
                continue
            if not IDENTIFIER.fullmatch(head):
                raise Unreadable(f"module {module}: cannot read '{' '.join(statement[:8])}'")
            position = 1
            if statement[position] == "#":
                depth = 0
                for position in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            readable = (head not in KEYWORDS and position + 1 < len(statement)
                        and IDENTIFIER.fullmatch(statement[position]) and statement[position] not in KEYWORDS
                        and statement[position + 1] in ("(", "[") and statement[-2:] == [")", ";"])
            if not readable:
                raise Unreadable(f"module {module}: cannot read '{' '.join(statement[:8])}'")
            instances[module].append(head)
    return modules, instances


def netlist_masters(path, top):
    modules, instances = read_netlist(path)
    if not modules:
        raise Unreadable("no module in the netlist")
    if top is None:
        children = {master for masters in instances.values() for master in masters}
        roots = [module for module in modules if module not in children]
        if len(roots) != 1:
            raise Unreadable(f"top is not clear among {' '.join(roots)}; give --top")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"module {top} not in the netlist")

    # cells by instance count
    counts = {}

    def walk(module, times, trail):
        if module in trail:
            raise Unreadable(f"module {module} instantiates itself")
        for master in instances[module]:
            if master in modules:
                walk(master, times, trail + [module])
            else:
                counts[master] = counts.get(master, 0) + times

    walk(top, 1, [])
    return top, counts


def database_masters(path, out_dir):
    if not shutil.which("openroad"):
        raise Unreadable("openroad not found")
    listing = os.path.join(out_dir, "masters.txt")
    script = os.path.join(out_dir, "masters.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {path}\n")
        out.write(f"set listing [open {listing} w]\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("puts $listing \"top [$block getName]\"\n")
        out.write("foreach inst [$block getInsts] {\n")
        out.write("  puts $listing \"cell [[$inst getMaster] getName]\"\n")
        out.write("}\n")
        out.write("puts $listing end\n")
        out.write("close $listing\n")
    log = os.path.join(out_dir, "openroad.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        raise Unreadable("openroad timed out")
    if result.returncode != 0 or not os.path.isfile(listing):
        raise Unreadable(f"openroad could not list the cells, see {log}")
    top, counts, ended = None, {}, False
    for line in open(listing):
        words = line.split()
        if words[:1] == ["top"] and len(words) == 2:
            top = words[1]
        elif words[:1] == ["cell"] and len(words) == 2:
            counts[words[1]] = counts.get(words[1], 0) + 1
        elif words == ["end"]:
            ended = True
        else:
            raise Unreadable(f"unparsed line in {listing}: {line.strip()}")
    if not ended:
        raise Unreadable(f"{listing} is cut short")
    return top, counts


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a level's netlist or database")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share, percent")
    parser.add_argument("--out", default="build/checks/slvt_share")
    args = parser.parse_args()

    name = f"slvt_share {os.path.basename(args.design)}"
    if not os.path.isfile(args.design):
        fail(name, f"{args.design} not found")
    out_dir = os.path.join(args.out, os.path.basename(args.design))
    os.makedirs(out_dir, exist_ok=True)
    try:
        if args.design.endswith(".odb"):
            top, counts = database_masters(args.design, out_dir)
        elif args.design.endswith(".v"):
            top, counts = netlist_masters(args.design, args.top)
        else:
            raise Unreadable("neither a .v nor an .odb")
    except (Unreadable, OSError) as error:
        fail(name, str(error))
    name = f"slvt_share {top}"

    # logic cells only
    flavours = {tag: 0 for tag in FLAVOURS}
    other, physical, macros = {}, 0, {}
    for master, count in counts.items():
        kit = KIT_CELL.match(master)
        if not kit:
            macros[master] = macros.get(master, 0) + count
        elif PHYSICAL.match(master):
            physical += count
        elif kit.group(1) in flavours:
            flavours[kit.group(1)] += count
        else:
            other[kit.group(1)] = other.get(kit.group(1), 0) + count
    total = sum(flavours.values()) + sum(other.values())
    if total == 0:
        fail(name, "no kit logic cells found")

    shares = {tag: 100.0 * count / total for tag, count in flavours.items()}
    for tag in ("L", "R", "SL"):
        print(f"{FLAVOURS[tag]:5s} {flavours[tag]:8d} cells {shares[tag]:6.2f}%")
    for tag, count in sorted(other.items()):
        print(f"{tag:5s} {count:8d} cells {100.0 * count / total:6.2f}%")
    print(f"logic cells {total}, physical-only cells left out {physical}")
    for master, count in sorted(macros.items()):
        print(f"left out {count} x {master}")

    figure = (f"SLVT {shares['SL']:.2f}% of {total} cells (limit {args.limit:g}%), "
              f"LVT {shares['L']:.2f}%, RVT {shares['R']:.2f}%")
    if shares["SL"] > args.limit:
        print(f"FAIL {name} {figure}")
        sys.exit(1)
    print(f"PASS {name} {figure}")


if __name__ == "__main__":
    main()
