import argparse
import re
import sys
from dataclasses import dataclass
from decimal import Decimal, InvalidOperation
from pathlib import Path

FRAME_LIMIT = Decimal(64)
NAK_LIMIT = Decimal(96)
VBUS_CYCLES = Decimal(2)

TOP_OPENING = re.compile(r"test (\S+), clk (\S+) ns, bc_clk \S+ ns from \S+ ns$")
NAK_OPENING = re.compile(r"nak latency bench, clk (\S+) ns, bc_clk \S+ ns from \S+ ns$")
FIGURE = re.compile(r"FIGURE (\S+) (\S+)$")


class LogError(Exception):
    pass


# RUNS
# Each run's log is named after its plusargs, and its opening line must give the same period.
# A figure is either held to a limit (at most) or required to equal a value.
@dataclass(frozen=True)
class Run:
    label: str
    log: str
    period: str
    test: str | None              # the top bench's test; None for the NAK bench
    figure: str
    rule: str                     # "at most" or "equal to"
    value: Decimal


RUNS = [
    Run("workload", "test=workload,period_ns=6.664.log", "6.664", "workload", "cycles_per_frame", "at most", FRAME_LIMIT),
    *[Run(test, f"test={test},period_ns=6.666.log", "6.666", test, "vbus_latency_cycles", "equal to", VBUS_CYCLES)
      for test in ["reset_clk", "reset_bc", "reset_both", "mixed"]],
    Run("mfec_nak_tb", "period_ns=6.666.log", "6.666", None, "nak_latency_cycles", "at most", NAK_LIMIT),
]


# LOGS
# The sign-off command leaves the extra benches' runs of its coverage check in coverage/lineN
# Benches whose runs share plusargs share a log name too, so a log counts only if its opening
# line is that of the run's bench
def opens_as(path, run):
    opening = TOP_OPENING if run.test else NAK_OPENING
    lines = path.read_text(errors="replace").splitlines()
    return any(opening.match(line.rstrip()) for line in lines)


def find_log(run_dir, run):
    named = sorted(run_dir.glob(f"coverage/line*/{run.log}"))
    if not named:
        raise LogError(f"no {run.log} under {run_dir}/coverage")
    found = [path for path in named if opens_as(path, run)]
    if not found:
        raise LogError(f"none of the {len(named)} logs named {run.log} under {run_dir}/coverage opens as {run.label}")
    if len(found) > 1:
        raise LogError(f"{len(found)} logs named {run.log} under {run_dir}/coverage open as {run.label}")
    return found[0]


def read_log(path, run):
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    opening = TOP_OPENING if run.test else NAK_OPENING
    openings = [match for match in map(opening.match, lines) if match]
    if len(openings) != 1:
        raise LogError(f"{path.name} has {len(openings)} opening lines, not one")
    if run.test and openings[0].group(1) != run.test:
        raise LogError(f"{path.name} ran test {openings[0].group(1)}")
    period = openings[0].group(openings[0].lastindex)

    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if not match:
            if line.startswith("FIGURE"):
                raise LogError(f"{path.name}: cannot read '{line}'")
            continue
        name, text = match.groups()
        if name in figures:
            raise LogError(f"{path.name} prints {name} twice")
        try:
            figures[name] = Decimal(text)
        except InvalidOperation:
            raise LogError(f"{path.name}: cannot read '{line}'")

    # Verilator's own report lines start with "- " and follow the bench's last line
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else "nothing"
    faults = [line for line in lines if line.startswith(("BENCH FAIL", "ERROR", "%Error")) or "Assertion failed" in line]
    passed = last == "BENCH PASS" and not faults
    verdict = "BENCH PASS" if passed else (faults[0] if faults else f"ends in '{last}'")
    return {"period": period, "passed": passed, "verdict": verdict, "figures": figures}


# LIMITS
def check(run_dir):
    results = []
    for run in RUNS:
        try:
            log = read_log(find_log(run_dir, run), run)
        except (LogError, OSError) as error:
            results.append((f"run {run.label}: {error}", False))
            results.append((f"{run.figure}: no log of {run.label}", False))
            continue
        good = log["passed"] and log["period"] == run.period
        results.append((f"run {run.label}: clk {log['period']} ns, stated {run.period} ns, {log['verdict']}", good))

        value = log["figures"].get(run.figure)
        if value is None:
            results.append((f"{run.figure}: not printed by {run.label}", False))
            continue
        good = value <= run.value if run.rule == "at most" else value == run.value
        limit = "limit" if run.rule == "at most" else "required"
        results.append((f"{run.figure}: {value} in {run.label} at {log['period']} ns, {limit} {run.value}", good))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run that included coverage")
    arguments = parser.parse_args()

    run_dir = Path(arguments.run)
    if not run_dir.is_dir():
        print(f"rate150 check: no folder {run_dir}")
        print("rate150 check: FAIL")
        return 1
    results = check(run_dir)
    for text, good in results:
        print(f"{text}: {'PASS' if good else 'FAIL'}")
    passed = all(good for _, good in results)
    print(f"rate150 check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
