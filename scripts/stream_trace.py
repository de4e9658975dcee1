#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
PARTITIONS = ["nw", "ne", "sw", "se"]
WINDOW = re.compile(r"window of (\d+) cycles, from cycle (\d+):.*cycles without a transfer (\d+) and (\d+)")

# issue to buffer head, cycles
ISSUE_TO_BUFFER = 5

# command to earliest issue
COMMAND_TO_ISSUE = 2

# transfer to next pair
CONSUMER_REACTION = 2

CAUSES = [
    ("refill_waiting", "refill holds the bank, started while the stream waited for credits"),
    ("refill", "refill holds the bank"),
    ("queue_full", "full write queue takes the bank"),
    ("other_output", "the other output reads the bank"),
    ("no_credit", "stream holds no credit"),
    ("pair_other", "command late, its pair waited on the other output's cells"),
    ("pair_own", "command late, its pair waited on this output's cells"),
    ("pair_held", "command late, the consumer sent none"),
    ("command_input", "command late, command input not ready"),
    ("command_path", "command late, in the command path"),
    ("no_request", "stream valid but no read requested"),
]


class TraceError(Exception):
    pass


def fail(message):
    print(f"FAIL stream_trace {message}")
    sys.exit(1)


def signals():
    top = "pcc_tb.dut"
    decoder = f"{top}.u_command_decoder"
    listed = [("cmd_valid", "pcc_tb.pins.command_valid"), ("cmd_ready", "pcc_tb.pins.command_ready"),
              ("cmd_data", "pcc_tb.pins.command_data[9:0]"), ("dec_issue", f"{decoder}.issue")]
    for o in range(2):
        merge = f"{top}.u_stream_merge.g_output[{o}]"
        listed += [(f"o{o}_valid", f"pcc_tb.pins.stream{o}_valid"), (f"o{o}_ready", f"pcc_tb.pins.stream{o}_ready"),
                   (f"o{o}_last", f"pcc_tb.pins.stream{o}_last"), (f"o{o}_select", f"{merge}.select"),
                   (f"o{o}_buffered", f"{merge}.head_valid"), (f"o{o}_skid", f"{merge}.u_output.skid_valid"),
                   (f"o{o}_queued", f"{decoder}.g_output[{o}].u_order.count")]
    for p in PARTITIONS:
        part = f"{top}.u_partition_{p}"
        listed += [(f"{p}_request", f"{part}.read_request"), (f"{p}_grant", f"{part}.read_grant"),
                   (f"{p}_refill_read", f"{part}.refill_read"), (f"{p}_refill_busy", f"{part}.refill_busy"),
                   (f"{p}_refill_cell", f"{part}.u_bin_manager.refill_cell"), (f"{p}_queue_full", f"{part}.write_queue_full")]
        for o in range(2):
            reader = f"{part}.u_stream_reader.g_output[{o}]"
            listed += [(f"{p}{o}_head_valid", f"{reader}.head_valid"), (f"{p}{o}_head_cell", f"{reader}.head_cell"),
                       (f"{p}{o}_starting", f"{reader}.starting"), (f"{p}{o}_has_credit", f"{reader}.has_credit"),
                       (f"{p}{o}_credits", f"{reader}.credits"), (f"{p}{o}_issue", f"{reader}.issue"),
                       (f"{p}{o}_out", f"{part}.stream{o}_valid")]
    return listed


# the probe samples a tenth of a cycle after each rising edge, ahead of the
# bench's own step, and labels the line with the bench's cycle number
def write_probe(path):
    listed = signals()
    names = " ".join(name for name, _ in listed)
    lines = ["`timescale 1ns/1ps", "module stream_trace_probe;", "  integer log = 0;", "  string path;", "",
             "  initial begin",
             "    if ($value$plusargs(\"stream_trace=%s\", path)) begin",
             "      log = $fopen(path, \"w\");",
             f"      $fdisplay(log, \"cycle {names}\");",
             "    end",
             "  end", "",
             "  always @(posedge pcc_tb.pins.clk) begin",
             "    #0.1;",
             "    if (log != 0)",
             "      $fdisplay(log, \"%0d" + " %h" * len(listed) + "\", $rtoi($realtime + 0.5),",
             "                " + ",\n                ".join(path for _, path in listed) + ");",
             "  end", "endmodule", "", "bind pcc_tb stream_trace_probe stream_trace ();"]
    open(path, "w").write("\n".join(lines) + "\n")


def write_models(out):
    # the kit's SRAM model ORs a write into the old word
    text = open(os.path.join(KIT_VERILOG, "fakeram_256x128.v")).read()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
    if fixed == text:
        raise TraceError("the SRAM model's write statement was not found")
    sram = os.path.join(out, "fakeram_256x128.v")
    open(sram, "w").write(fixed)
    gate = os.path.join(out, "clock_gate.sv")
    open(gate, "w").write("module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n"
                          "  logic enabled;\n"
                          "  always_latch if (!CLK) enabled = ENA || SE;\n"
                          "  assign GCLK = CLK && enabled;\n"
                          "endmodule\n")
    return [sram, gate]


def build(out, rtl, bench, threads):
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    probe = os.path.join(out, "probe.sv")
    write_probe(probe)
    files = [os.path.join(rtl, f[len("rtl/"):]) if f.startswith("rtl/") else os.path.join(ROOT, f) for f in design["files"]]
    bench_files = [os.path.join(bench, f[len("tb/"):]) if f.startswith("tb/") else os.path.join(ROOT, f)
                   for f in design["bench"]["files"]]
    sources = write_models(out) + files + bench_files + [probe]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads), "--top-module", design["bench"]["top"],
               "-Mdir", os.path.join(out, "obj"), "-o", "bench", "-I" + bench, "-I" + rtl]
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            status = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise TraceError(f"verilator did not run: {error}")
        if status != 0:
            raise TraceError(f"the bench did not build, see {out}/build.log")


def run(out, seed):
    trace = os.path.join(out, f"workload_seed{seed}.trace")
    bench_log = os.path.join(out, f"workload_seed{seed}.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+test=workload", f"+seed={seed}", "+period_ns=1",
               f"+stream_trace={trace}"]
    with open(bench_log, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise TraceError(f"the workload run of seed {seed} did not finish: {error}")
    return trace, bench_log


def read_log(path):
    if not os.path.exists(path):
        raise TraceError(f"no bench log {path}")
    text = open(path).read()
    match = WINDOW.search(text)
    if not match:
        raise TraceError(f"{path} has no window line")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise TraceError(f"the workload run in {path} did not pass")
    length, start, gaps0, gaps1 = (int(value) for value in match.groups())
    return range(start + 1, start + length + 1), (gaps0, gaps1)


class Trace:
    def __init__(self, path):
        if not os.path.exists(path):
            raise TraceError(f"no trace {path}")
        with open(path) as handle:
            header = handle.readline().split()
            if not header or header[0] != "cycle":
                raise TraceError(f"{path} has no header line")
            self.columns = {name: index for index, name in enumerate(header[1:])}
            self.rows = {}
            for number, line in enumerate(handle, 2):
                fields = line.split()
                if len(fields) != len(header):
                    raise TraceError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
                self.rows[int(fields[0])] = fields[1:]

    def __call__(self, cycle, name):
        if name not in self.columns:
            raise TraceError(f"the trace has no signal {name}")
        if cycle not in self.rows:
            raise TraceError(f"the trace has no cycle {cycle}")
        text = self.rows[cycle][self.columns[name]]
        if re.search(r"[xzXZ]", text):
            raise TraceError(f"{name} is unknown in cycle {cycle}")
        return int(text, 16)


def bit(value, index):
    return (value >> index) & 1


class Commands:
    # stream commands at the pins
    def __init__(self, trace):
        self.accepted = []
        ends = [[], []]
        for cycle in sorted(trace.rows):
            for output in range(2):
                if trace(cycle, f"o{output}_valid") and trace(cycle, f"o{output}_ready") and trace(cycle, f"o{output}_last"):
                    ends[output].append(cycle)
            if trace(cycle, "cmd_valid") and trace(cycle, "cmd_ready"):
                data = trace(cycle, "cmd_data")
                self.accepted.append([cycle, bit(data, 7), data & 3, None])
        taken = [0, 0]
        for command in self.accepted:
            output = command[1]
            if taken[output] < len(ends[output]):
                command[3] = ends[output][taken[output]]
            taken[output] += 1

    def outstanding(self, output, partition, cycle):
        return sum(1 for accepted, o, p, ended in self.accepted
                   if o == output and p == partition and accepted <= cycle and (ended is None or ended > cycle))

    def next_partition(self, output, cycle):
        for accepted, o, p, _ in self.accepted:
            if o == output and accepted >= cycle:
                return p
        return None


def command_cause(trace, commands, output, issue):
    # the stream could have issued in time had its command been accepted; the
    # consumer sends a pair's two commands together and holds a pair while
    # either would be a third cell of its output in a partition
    latest = issue - COMMAND_TO_ISSUE
    if trace(latest, "cmd_valid"):
        if not trace(latest, "cmd_ready"):
            return "command_input"
        if bit(trace(latest, "cmd_data"), 7) == output:
            return "command_path"
    for blocking in (1 - output, output):
        partition = commands.next_partition(blocking, latest)
        if partition is not None and any(commands.outstanding(blocking, partition, cycle) >= 2
                                         for cycle in range(latest - CONSUMER_REACTION, latest + 1)):
            return "pair_other" if blocking != output else "pair_own"
    return "pair_held"


def refill_started_waiting(trace, partition, bank, busy_cycle):
    start = busy_cycle
    while not trace(start, f"{partition}_refill_read"):
        start -= 1
        if busy_cycle - start > 3:
            return False
    for o in range(2):
        if (trace(start, f"{partition}{o}_head_valid") and trace(start, f"{partition}{o}_head_cell") & 3 == bank
                and not trace(start, f"{partition}{o}_has_credit")):
            return True
    return False


# cause of a lost cycle
# A lost cycle has its ready high and no transfer. The record it lacks had
# to be issued five cycles before the cycle ahead of it, so the cause is
# what kept that issue back.
def classify(trace, commands, cycle, output):
    before = cycle - 1
    if trace(before, f"o{output}_skid"):
        raise TraceError(f"output {output} lost cycle {cycle} with a record in its skid register")
    select = trace(before, f"o{output}_select")
    issue = before - ISSUE_TO_BUFFER
    if select == 0:
        return command_cause(trace, commands, output, issue), None
    if select & 0x10:
        raise TraceError(f"output {output} lost cycle {cycle} on a halo cell")
    partition = PARTITIONS[select.bit_length() - 1]
    if bit(trace(before, f"o{output}_buffered"), select.bit_length() - 1):
        raise TraceError(f"output {output} lost cycle {cycle} with a record at the head of the {partition} buffer")
    prefix = f"{partition}{output}"
    if trace(issue, f"{prefix}_issue"):
        raise TraceError(f"output {output} lost cycle {cycle} although {partition} issued in cycle {issue}")
    if not trace(issue, f"{prefix}_head_valid") and not trace(issue, f"{prefix}_starting"):
        return command_cause(trace, commands, output, issue), partition
    if not trace(issue, f"{prefix}_has_credit"):
        return "no_credit", partition
    if not bit(trace(issue, f"{partition}_request"), output):
        return "no_request", partition
    bank = trace(issue, f"{prefix}_head_cell") & 3
    if trace(issue, f"{partition}_refill_busy") and trace(issue, f"{partition}_refill_cell") & 3 == bank:
        waiting = refill_started_waiting(trace, partition, bank, issue)
        return ("refill_waiting" if waiting else "refill"), partition
    if bit(trace(issue, f"{partition}_queue_full"), bank):
        return "queue_full", partition
    other = 1 - output
    if (bit(trace(issue, f"{partition}_grant"), other) and trace(issue, f"{partition}{other}_head_cell") & 3 == bank):
        return "other_output", partition
    raise TraceError(f"output {output} lost cycle {cycle}: {partition} requested bank {bank} in cycle {issue} "
                     f"and no grant, refill or full queue explains it")


def analyse(trace_path, log_path, show):
    window, bench_gaps = read_log(log_path)
    trace = Trace(trace_path)
    commands = Commands(trace)
    counts = {key: [0, 0] for key, _ in CAUSES}
    ready_low = [0, 0]
    for cycle in window:
        for output in range(2):
            if not trace(cycle, f"o{output}_ready"):
                ready_low[output] += 1
            elif not trace(cycle, f"o{output}_valid"):
                cause, partition = classify(trace, commands, cycle, output)
                counts[cause][output] += 1
                if show:
                    print(f"  cycle {cycle} output {output} {partition or '-'}: {dict(CAUSES)[cause]}")
    seen = tuple(sum(counts[key][o] for key, _ in CAUSES) + ready_low[o] for o in range(2))
    if seen != bench_gaps:
        raise TraceError(f"the trace has {seen[0]} and {seen[1]} cycles without a transfer, the bench counted "
                         f"{bench_gaps[0]} and {bench_gaps[1]}")
    return window, counts, ready_low


def print_table(title, counts, ready_low):
    width = max(len(text) for _, text in CAUSES)
    print(title)
    print(f"  {'cause':<{width}}  output 0  output 1  total")
    for key, text in CAUSES:
        if sum(counts[key]):
            print(f"  {text:<{width}}  {counts[key][0]:8d}  {counts[key][1]:8d}  {sum(counts[key]):5d}")
    totals = [sum(counts[key][o] for key, _ in CAUSES) for o in range(2)]
    print(f"  {'lost cycles':<{width}}  {totals[0]:8d}  {totals[1]:8d}  {sum(totals):5d}")
    if sum(ready_low):
        print(f"  {'ready low':<{width}}  {ready_low[0]:8d}  {ready_low[1]:8d}  {sum(ready_low):5d}")
    return sum(totals)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


# bad-input cases
def run_cases(out):
    cases = sorted(glob.glob(os.path.join(ROOT, "tests/cases/stream_trace_*.trace")))
    if not cases:
        fail("no cases in tests/cases")
    os.makedirs(out, exist_ok=True)
    missed = 0
    for case in cases:
        name = os.path.basename(case)[:-len(".trace")]
        lines = open(case).read().splitlines(True)
        expected = lines[0].removeprefix("# fails: ").strip() if lines and lines[0].startswith("# fails: ") else ""
        if not expected:
            print(f"{name}: no '# fails:' line")
            missed += 1
            continue
        trace = os.path.join(out, name + ".trace")
        open(trace, "w").writelines(lines[1:])
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--trace", trace, "--log", case[:-len(".trace")] + ".log"],
                                capture_output=True, text=True)
        message = [line for line in result.stdout.splitlines() if line.startswith("FAIL stream_trace")]
        if result.returncode == 0:
            print(f"{name}: passed the check, should fail on {expected}")
            missed += 1
        elif message and expected in message[0]:
            print(f"{name}: failed as expected on {expected}")
        else:
            print(f"{name}: failed without {expected}")
            print(result.stdout[-400:] + result.stderr[-400:])
            missed += 1
    print(f"{len(cases) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(description="causes of the cycles without a stream transfer in the workload window")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/stream_trace"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="another copy of rtl/ to trace")
    parser.add_argument("--tb", default=os.path.join(ROOT, "tb"), help="another copy of tb/ to run")
    parser.add_argument("--seeds", default="1", help="workload seeds, such as 1-12 or 1,4")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--trace", help="a trace written before, with --log")
    parser.add_argument("--log", help="the bench log of that run")
    parser.add_argument("--cycles", action="store_true", help="list every lost cycle")
    parser.add_argument("--cases", action="store_true", help="run the bad-input cases")
    args = parser.parse_args()
    try:
        if args.cases:
            run_cases(os.path.join(args.out, "cases"))
        if bool(args.trace) != bool(args.log):
            raise TraceError("--trace and --log go together")
        if args.trace:
            runs = [(args.trace, args.log)]
        else:
            build(args.out, os.path.abspath(args.rtl), os.path.abspath(args.tb), args.threads)
            runs = [run(args.out, seed) for seed in seed_list(args.seeds)]
        summed = {key: [0, 0] for key, _ in CAUSES}
        ready_summed = [0, 0]
        lost = 0
        for trace, log in runs:
            window, counts, ready_low = analyse(trace, log, args.cycles)
            figure = re.search(r"FIGURE stream_records_per_kcycle (\S+)", open(log).read())
            lost += print_table(f"{os.path.basename(log)}: cycles {window.start} to {window.stop - 1}, "
                                f"{figure.group(1) if figure else 'no figure'} records per kcycle", counts, ready_low)
            for key in summed:
                summed[key] = [summed[key][o] + counts[key][o] for o in range(2)]
            ready_summed = [ready_summed[o] + ready_low[o] for o in range(2)]
        if len(runs) > 1:
            print_table(f"all {len(runs)} runs", summed, ready_summed)
    except TraceError as error:
        fail(str(error))
    print(f"PASS stream_trace {lost} lost cycles in {len(runs)} run{'s' if len(runs) > 1 else ''}, every one with its cause")


if __name__ == "__main__":
    main()
