#!/usr/bin/env python3
"""Workload power of the final netlist at the clock period that the workload run is given."""

import argparse
import json
import mmap
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2")
STDCELL_LIBERTY = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
TOP = "rate_power_tb"
SCOPE = f"{TOP}/bench/dut/core"
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad")
COMPONENTS = ("internal", "switching", "leakage")


def fail(message):
    print(f"rate power: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"rate power: {message}", flush=True)


def exact_half_period(period_ns):
    """The bench toggles clk every half period at 1 ps precision, so other periods are rounded."""
    half_ps = period_ns * 500.0
    return period_ns > 0 and abs(half_ps - round(half_ps)) < 1e-6


def run_tool(command, log, timeout, what, env=None):
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                    timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        fail(f"{what} did not finish within {timeout} s, see {log}")
    except OSError as error:
        fail(f"{what} could not start: {error}")
    if status != 0:
        tail = open(log, errors="replace").read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} stopped with status {status}, see {log}")
    return time.time() - start


# BENCH RUN
class Run:
    """Verdict, clock period and traffic window of one workload run, from its printed lines."""

    def __init__(self, log):
        self.log = log
        if not os.path.isfile(log):
            fail(f"no run log {log}")
        lines = open(log, errors="replace").read().splitlines()
        # Verilator's own report lines, which begin with "- ", follow the bench's last line
        bench = [line for line in lines if not line.startswith("- ")]
        if not bench:
            fail(f"{log} is empty")
        problems = [line for line in bench
                    if re.search(r"^ERROR|BENCH FAIL|%Error|\$error|Assertion failed|POWER TRACE FAIL", line)]
        if problems:
            fail(f"the run did not pass: '{problems[0].strip()}' in {log}")
        if bench[-1].strip() != "BENCH PASS":
            fail(f"the run did not pass: its last line is '{bench[-1].strip()}', not BENCH PASS, in {log}")

        clock = [re.match(r"test (\S+), clk (\S+) ns,", line) for line in bench]
        clock = [match for match in clock if match]
        if len(clock) != 1:
            fail(f"{log} has {len(clock)} lines 'test NAME, clk PERIOD ns', not one")
        self.test = clock[0].group(1)
        self.period_ns = self.number(clock[0].group(2), "clk period")
        if not exact_half_period(self.period_ns):
            fail(f"the bench printed clk {clock[0].group(2)} ns, whose half period is no whole number of picoseconds")

        figures = {}
        for line in bench:
            match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
            if match:
                if match.group(1) in figures:
                    fail(f"{log} prints FIGURE {match.group(1)} twice")
                figures[match.group(1)] = match.group(2)
        for name in ("traffic_start_ns", "traffic_end_ns"):
            if name not in figures:
                fail(f"the run printed no FIGURE {name}, in {log}")
        self.figures = figures
        self.from_ns = self.number(figures["traffic_start_ns"], "traffic_start_ns")
        self.to_ns = self.number(figures["traffic_end_ns"], "traffic_end_ns")
        if not self.to_ns > self.from_ns:
            fail(f"the window is empty: traffic_start_ns {self.from_ns} and traffic_end_ns {self.to_ns} in {log}")
        self.lines = bench

    def number(self, text, what):
        try:
            return float(text)
        except ValueError:
            fail(f"{what} '{text}' in {self.log} is not a number")


# TRACE
def cut_trace(path, from_ps, to_ps):
    """Ends the trace after the time step of to_ps and checks that it starts at from_ps. Gives
    its size and the number of clk transitions after the start."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no trace {path}")
    with open(path, "r+b") as trace:
        data = mmap.mmap(trace.fileno(), 0)
        header = data.find(b"$enddefinitions")
        if header < 0:
            fail(f"{path} has no $enddefinitions")
        definitions = data[:header].decode(errors="replace")
        timescale = re.search(r"\$timescale\s+(\S+)\s+\$end", definitions)
        if not timescale or timescale.group(1) != "1ps":
            fail(f"{path} does not count time in 1ps")
        core = definitions.find("$scope module core $end")
        clock = re.search(r"\$var wire 1 (\S+) clk \$end", definitions[core:]) if core >= 0 else None
        if not clock:
            fail(f"{path} has no clk in the netlist's scope")
        first = data.find(b"\n#", header)
        match = re.match(rb"\n#(\d+)\n", data[first:first + 32]) if first >= 0 else None
        if not match or int(match.group(1)) != from_ps:
            fail(f"{path} does not begin at {from_ps} ps")
        last = data.find(b"\n#%d\n" % to_ps, first)
        if last < 0:
            fail(f"{path} has no time step at {to_ps} ps")
        after = data.find(b"\n#", last + 1)
        end = after + 1 if after >= 0 else len(data)
        body = data[first:end]
        code = clock.group(1).encode()
        transitions = body.count(b"\n0" + code + b"\n") + body.count(b"\n1" + code + b"\n") - 1
        del body
        data.close()
        trace.truncate(end)
    return end, transitions


# POWER REPORT
def read_coverage(path):
    counts = {}
    for line in open(path):
        match = re.match(r"^(\S+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        fail(f"{path} has no counts of annotated and unannotated pins")
    return counts


def read_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the power report {path}: {error}")
    groups = {}
    for group in GROUPS + ("Total",):
        if group not in report:
            fail(f"{path} has no group {group}")
        row = report[group]
        for key in COMPONENTS + ("total",):
            if not isinstance(row.get(key), (int, float)) or row[key] != row[key]:
                fail(f"{path} has no number for {group} {key}")
        groups[group] = {key: row[key] * 1e3 for key in COMPONENTS + ("total",)}
    if groups["Total"]["total"] <= 0:
        fail(f"{path} gives a total power of {groups['Total']['total']} mW")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the routed database")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'placement' for estimates")
    parser.add_argument("--sdc", required=True, help="constraints of the mode")
    parser.add_argument("--period-ns", required=True, help="clk period given to the bench, as written")
    parser.add_argument("--run-log", help="take the verdict, period and window from this log instead of a run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-coverage", type=float, default=95.0, help="percent of pins annotated from the trace")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()

    try:
        requested = float(args.period_ns)
    except ValueError:
        fail(f"--period-ns {args.period_ns} is not a number")
    if not exact_half_period(requested):
        fail(f"a clk period of {args.period_ns} ns has no half period in whole picoseconds, and the bench would round it")
    plusargs = ["+test=workload", f"+period_ns={args.period_ns}"]
    os.makedirs(args.work, exist_ok=True)
    if os.path.exists(args.json):
        os.remove(args.json)
    work = os.path.abspath(args.work)

    # The verdict and window of a given log are read first, so a bad log stops the script at once
    given = Run(os.path.abspath(args.run_log)) if args.run_log else None
    if given and abs(given.period_ns - requested) > 1e-9:
        fail(f"{args.run_log} ran clk at {given.period_ns} ns, not at the {args.period_ns} ns asked for")

    inputs = [args.netlist, args.db, args.sdc, STDCELL_LIBERTY] + SRAM_MODELS
    if args.spef != "placement":
        inputs.append(args.spef)
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no {path}")
    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on PATH")
    design = json.load(open(os.path.join(REPOSITORY, "design.json")))
    bench_files = [os.path.join(REPOSITORY, path) for path in design["bench"]["files"]]
    if design["bench"]["top"] != "mfec_tb":
        fail(f"the bench's top is {design['bench']['top']}, and {TOP} instantiates mfec_tb")
    say(f"netlist {args.netlist}, database {args.db}, parasitics {args.spef}, constraints {args.sdc}")

    # CELL MODELS
    models = os.path.join(work, "cells.v")
    run_tool([sys.executable, os.path.join(HERE, "liberty_models.py"), "--liberty", STDCELL_LIBERTY,
              "--netlist", args.netlist, "--out", models], os.path.join(work, "cells.log"), 300, "the cell models")

    # NETLIST SHELL
    # The bench's clocks and inputs come from forked processes, and a traced variable that
    # aliases one of them stops this Verilator with an internal error (V3Localize). The bench
    # therefore sees a shell named mfec that copies each port through a kept variable, and the
    # netlist is renamed mfec_final below it. The shell itself stays out of the trace.
    text = open(args.netlist).read()
    header = re.search(r"^module\s+mfec\s*\(", text, re.M)
    if not header or len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{args.netlist} does not hold exactly one module, mfec")
    body = text[header.end():]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        fail(f"no port declarations in {args.netlist}")
    netlist = os.path.join(work, "mfec_final.v")
    with open(netlist, "w") as out:
        out.write(text[:header.start()] + "module mfec_final (" + body)
    shell = os.path.join(work, "mfec_shell.sv")
    with open(shell, "w") as out:
        out.write(f"module mfec ({', '.join(name for _, _, name in ports)});\n")
        out.write("  /*verilator tracing_off*/\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width} {name};\n")
            out.write(f"  logic {width} {name}_kept /*verilator public_flat_rw*/;\n")
            if direction == "input":
                out.write(f"  always_comb {name}_kept = {name};\n")
            else:
                out.write(f"  assign {name} = {name}_kept;\n")
        out.write("  /*verilator tracing_on*/\n")
        out.write(f"  mfec_final core ({', '.join(f'.{name}({name}_kept)' for _, _, name in ports)});\n")
        out.write("endmodule\n")

    # BUILD
    # Only the netlist goes into the trace, with the wrapper's window marker. A file left out of
    # the trace takes the instances declared in it along, so the bench's files are left out
    # except for the lines of the design's instance.
    control = os.path.join(work, "trace.vlt")
    instances = 0
    with open(control, "w") as out:
        out.write("`verilator_config\n")
        for path in bench_files:
            lines = open(path).read().splitlines()
            instance = [number for number, line in enumerate(lines, 1) if re.match(r"\s*mfec\s+dut\s*\(", line)]
            if not instance:
                out.write(f'tracing_off -file "{path}"\n')
                continue
            end = next((number for number in range(instance[0], len(lines) + 1) if re.match(r"\s*\);", lines[number - 1])), None)
            if len(instance) != 1 or end is None:
                fail(f"cannot find the one instance of mfec in {path}")
            out.write(f'tracing_off -file "{path}" -lines 1-{instance[0] - 1}\n')
            out.write(f'tracing_off -file "{path}" -lines {end + 1}-{len(lines)}\n')
            instances += 1
    if instances != 1:
        fail(f"{instances} bench files instantiate mfec as dut, not one")
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    seconds = run_tool(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(args.threads),
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
                        "-DFUNCTIONAL", "--top-module", TOP, "-Mdir", build, control,
                        os.path.join(HERE, "rate_power_tb.sv")] + bench_files
                       + [shell, netlist, models] + SRAM_MODELS,
                       os.path.join(work, "build.log"), args.timeout, "the Verilator build")
    say(f"bench built on the netlist in {seconds:.0f} s")
    binary = os.path.join(build, f"V{TOP}")

    # WORKLOAD RUN
    if given:
        run = given
        say(f"run {' '.join(plusargs)}: verdict and window from {args.run_log}")
    else:
        log = os.path.join(work, "workload.log")
        seconds = run_tool([binary] + plusargs, log, args.timeout, "the workload run")
        run = Run(log)
        say(f"run {' '.join(plusargs)}: BENCH PASS in {seconds:.0f} s, {log}")
    if run.test != "workload":
        fail(f"{run.log} ran test {run.test}, not workload")
    if abs(run.period_ns - requested) > 1e-9:
        fail(f"the bench ran clk at {run.period_ns} ns, not at the {args.period_ns} ns asked for")

    # TRACED RUN
    # The same run again with the trace open over the first run's window. It must pass and print
    # the same figures, so the trace is of the run that gave the window.
    trace = os.path.join(work, "workload.vcd")
    if os.path.exists(trace):
        os.remove(trace)
    from_ps = round(run.from_ns * 1000)
    to_ps = round(run.to_ns * 1000)
    log = os.path.join(work, "workload_trace.log")
    seconds = run_tool([binary] + plusargs + [f"+power_vcd={trace}", f"+power_from_ns={run.from_ns}",
                                              f"+power_to_ns={run.to_ns}"],
                       log, args.timeout, "the traced workload run")
    traced = Run(log)
    if traced.figures != run.figures or traced.period_ns != run.period_ns:
        fail(f"the traced run's figures {traced.figures} differ from {run.figures}")
    marks = [re.match(r"POWER TRACE (from|to) (\S+) ns", line) for line in traced.lines]
    marks = {match.group(1): float(match.group(2)) for match in marks if match}
    if abs(marks.get("from", -1) - run.from_ns) > 5e-4 or abs(marks.get("to", -1) - run.to_ns) > 5e-4:
        fail(f"the trace did not open and close at the window's ends ({marks}), see {log}")
    size, transitions = cut_trace(trace, from_ps, to_ps)
    simulated = 2 * (run.to_ns - run.from_ns) / transitions if transitions > 0 else 0.0
    if abs(simulated - run.period_ns) > 1e-3 * run.period_ns:
        fail(f"clk changes {transitions} times in the trace's {run.to_ns - run.from_ns:.1f} ns, a period of "
             f"{simulated:.4f} ns and not the run's {run.period_ns} ns")
    say(f"traced run: BENCH PASS in {seconds:.0f} s, trace of {size / 1e6:.0f} MB, clk period {simulated:.4f} ns in it")

    # POWER
    reports = os.path.join(work, "reports")
    os.makedirs(reports, exist_ok=True)
    for name in ("activity.txt", "unannotated.txt", "power.txt", "power.json"):
        if os.path.exists(os.path.join(reports, name)):
            os.remove(os.path.join(reports, name))
    environment = dict(os.environ, POWER_DB=os.path.abspath(args.db),
                       POWER_SPEF=args.spef if args.spef == "placement" else os.path.abspath(args.spef),
                       POWER_SDC=os.path.abspath(args.sdc), POWER_PERIOD_NS=repr(run.period_ns), POWER_VCD=trace,
                       POWER_SCOPE=SCOPE, POWER_REPORTS=reports, POWER_THREADS=str(args.threads))
    log = os.path.join(work, "power.log")
    seconds = run_tool(["openroad", "-no_init", "-threads", str(args.threads), "-exit",
                        os.path.join(HERE, "rate_power.tcl")], log, args.timeout, "OpenROAD", environment)
    text = open(log, errors="replace").read()
    if "power report:" not in text:
        fail(f"OpenROAD did not reach the power report, see {log}")
    clock = re.search(r"power clock: clk (\S+) ns in \S+, (\S+) ns used", text)
    if not clock or abs(float(clock.group(2)) - run.period_ns) > 5e-4:
        fail(f"OpenROAD did not set clk to {run.period_ns} ns, see {log}")
    say(f"power analysed in {seconds:.0f} s, {log}")

    counts = read_coverage(os.path.join(reports, "activity.txt"))
    pins = sum(counts.values())
    coverage = 100.0 * counts["vcd"] / pins if pins else 0.0
    groups = read_power(os.path.join(reports, "power.json"))
    cycles = (run.to_ns - run.from_ns) / run.period_ns

    # SUMMARY
    print(f"period: {run.period_ns:g} ns (clk {float(clock.group(1)):g} ns in {args.sdc}, set to the run's)")
    print(f"window: {run.from_ns:g} ns to {run.to_ns:g} ns, {run.to_ns - run.from_ns:.1f} ns, {cycles:.1f} cycles")
    print(f"activity: {counts['vcd']} of {pins} pins from the trace ({coverage:.2f}%, at least {args.min_coverage:g}%), "
          + ", ".join(f"{origin} {count}" for origin, count in sorted(counts.items()) if origin != "vcd"))
    print(f"{'group (mW)':<15}" + "".join(f"{key:>11}" for key in COMPONENTS + ("total",)))
    for group in GROUPS + ("Total",):
        print(f"{group.lower():<15}" + "".join(f"{groups[group][key]:11.3f}" for key in COMPONENTS + ("total",)))
    if args.spef == "placement":
        print("parasitics: estimated from placement, not extracted")

    if coverage < args.min_coverage:
        fail(f"the trace gives the activity of {coverage:.2f}% of the pins, less than {args.min_coverage:g}%; "
             f"see {reports}/unannotated.txt")

    summary = {
        "run": " ".join(plusargs), "run_log": run.log, "period_ns": run.period_ns,
        "sdc": args.sdc, "sdc_period_ns": float(clock.group(1)), "window_ns": [run.from_ns, run.to_ns],
        "cycles": round(cycles, 3), "netlist": args.netlist, "database": args.db, "parasitics": args.spef,
        "annotated_pins": counts["vcd"], "pins": pins, "coverage_pct": round(coverage, 3),
        "power_mw": round(groups["Total"]["total"], 4),
        "groups_mw": {group.lower(): {key: round(value, 4) for key, value in groups[group].items()} for group in GROUPS},
        "components_mw": {key: round(groups["Total"][key], 4) for key in COMPONENTS},
        "energy_nj": round(groups["Total"]["total"] * (run.to_ns - run.from_ns) * 1e-3, 3),
        "seconds": round(time.time() - started),
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")

    print(f"power at {args.period_ns} ns: {groups['Total']['total']:.2f} mW")


if __name__ == "__main__":
    main()
