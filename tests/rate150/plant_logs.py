import argparse
import re
import shutil
import sys
from pathlib import Path

from latency_check import RUNS, LogError, find_log

LOGS = {run.label: run.log for run in RUNS}


class PlantError(Exception):
    pass


# CASES
# Each case is a copy of the clean logs with one edit. A case names the run, a pattern that must
# match the start of exactly one line of its log, what replaces the match (None removes the line,
# and with no pattern the whole log goes) and the lines that the check must print.
CASES = {
    "rate150_nak_missing": ("mfec_nak_tb", r"FIGURE nak_latency_cycles ", None,
                            ["nak_latency_cycles: not printed by mfec_nak_tb: FAIL"]),
    "rate150_nak_limit": ("mfec_nak_tb", r"FIGURE nak_latency_cycles \S+", "FIGURE nak_latency_cycles 96.50",
                          ["nak_latency_cycles: 96.50 in mfec_nak_tb at 6.666 ns, limit 96: FAIL"]),
    "rate150_nak_period": ("mfec_nak_tb", r"nak latency bench, clk \S+ ns,", "nak latency bench, clk 7.500 ns,",
                           ["run mfec_nak_tb: clk 7.500 ns, stated 6.666 ns, BENCH PASS: FAIL"]),
    "rate150_nak_not_passed": ("mfec_nak_tb", r"BENCH PASS", None,
                               ["run mfec_nak_tb: clk 6.666 ns, stated 6.666 ns, ends in 'FIGURE nak_latency_cycles"]),
    "rate150_nak_other_bench": ("mfec_nak_tb", r"nak latency bench, clk", "fill restart bench, clk",
                                ["logs named period_ns=6.666.log under",
                                 "opens as mfec_nak_tb",
                                 "nak_latency_cycles: no log of mfec_nak_tb: FAIL"]),
    "rate150_nak_no_log": ("mfec_nak_tb", None, None,
                           [f"run mfec_nak_tb: no {LOGS['mfec_nak_tb']} under",
                            "nak_latency_cycles: no log of mfec_nak_tb: FAIL"]),
    "rate150_frame_missing": ("workload", r"FIGURE cycles_per_frame ", None,
                              ["cycles_per_frame: not printed by workload: FAIL"]),
    "rate150_frame_limit": ("workload", r"FIGURE cycles_per_frame \S+", "FIGURE cycles_per_frame 64.50",
                            ["cycles_per_frame: 64.50 in workload at 6.664 ns, limit 64: FAIL"]),
    "rate150_frame_period": ("workload", r"test workload, clk \S+ ns,", "test workload, clk 6.666 ns,",
                             ["run workload: clk 6.666 ns, stated 6.664 ns, BENCH PASS: FAIL"]),
    "rate150_vbus": ("reset_clk", r"FIGURE vbus_latency_cycles \S+", "FIGURE vbus_latency_cycles 3",
                     ["vbus_latency_cycles: 3 in reset_clk at 6.666 ns, required 2: FAIL"]),
    "rate150_vbus_missing": ("mixed", r"FIGURE vbus_latency_cycles ", None,
                             ["vbus_latency_cycles: not printed by mixed: FAIL"]),
    "rate150_period": ("reset_bc", r"test reset_bc, clk \S+ ns,", "test reset_bc, clk 7.500 ns,",
                       ["run reset_bc: clk 7.500 ns, stated 6.666 ns, BENCH PASS: FAIL"]),
    "rate150_not_passed": ("reset_both", r"BENCH PASS", "BENCH FAIL reset_both",
                           ["run reset_both: clk 6.666 ns, stated 6.666 ns, BENCH FAIL reset_both: FAIL"]),
    "rate150_no_log": ("mixed", None, None,
                       [f"run mixed: no {LOGS['mixed']} under",
                        "vbus_latency_cycles: no log of mixed: FAIL"]),
}


def plant(case_dir, label, pattern, new):
    path = case_dir / "coverage" / "line0" / LOGS[label]
    if pattern is None:
        path.unlink()
        return f"removed {path.name}"

    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if re.match(pattern, line)]
    if len(hits) != 1:
        raise PlantError(f"{len(hits)} lines of {path.name} start with '{pattern}', not one")
    index = hits[0]
    old = lines[index].rstrip("\n")
    if new is None:
        del lines[index]
        change = f"removed '{old}'"
    else:
        lines[index] = re.sub(pattern, lambda _: new, lines[index], count=1)
        change = f"'{old}' made '{lines[index].rstrip()}'"
    path.write_text("".join(lines))
    return f"{change} in {path.name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--faults", required=True, help="folder for the case folders")
    arguments = parser.parse_args()
    run_dir = Path(arguments.run)
    faults_dir = Path(arguments.faults)

    # CLEAN COPY
    # Every case is laid out like a sign-off run, with the logs of all runs in coverage/line0
    clean_dir = faults_dir / "rate150_clean"
    try:
        sources = {run.label: find_log(run_dir, run) for run in RUNS}
    except LogError as error:
        print(f"plant rate150: FAIL: {error}")
        return 1
    for case in ["rate150_clean", *CASES]:
        shutil.rmtree(faults_dir / case, ignore_errors=True)
        (faults_dir / case / "coverage" / "line0").mkdir(parents=True)
        for label, source in sources.items():
            shutil.copy(source, faults_dir / case / "coverage" / "line0" / LOGS[label])
    print(f"plant rate150: clean copy of {run_dir} in {clean_dir}")

    # FAULTS
    # A case that cannot be planted keeps the clean logs and expects a line that the check never
    # prints, so that it is counted as a miss with its reason
    unplanted = 0
    for case, (label, pattern, new, expect) in CASES.items():
        case_dir = faults_dir / case
        try:
            change = plant(case_dir, label, pattern, new)
        except PlantError as error:
            unplanted += 1
            expect = [f"not planted: {error}"]
            change = f"not planted: {error}"
        (case_dir / "expect.txt").write_text("".join(f"{line}\n" for line in [*expect, "rate150 check: FAIL"]))
        print(f"plant rate150: {case}: {change}")
    print(f"plant rate150: done in {faults_dir}, {len(CASES) - unplanted} of {len(CASES)} cases planted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
