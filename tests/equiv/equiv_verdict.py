#!/usr/bin/env python3
"""Judge the two tasks of one equivalence job and print one line with the outcome.

PASS: the bounded check held over its depth, and the proof held or, where it is not required,
gave no result. A register of the induction's comparison that differs, with no output or macro
operation that does, leaves the proof without a result. DIFFER: either task found a cycle in which an output or a macro operation
differs. ERROR: anything else, a missing or unparsed status or log among it. The exit status is
0 when the outcome is the one expected.
"""

import argparse
import re
import sys
from pathlib import Path

OUTCOMES = ("PASS", "FAIL", "UNKNOWN", "TIMEOUT", "ERROR")


def task(folder, name, top):
    work = folder / f"{top}_{name}"
    status = work / "status"
    log = work / "logfile.txt"
    if not status.is_file() or not log.is_file():
        return "ERROR", [], f"no status or log in {work}"
    words = status.read_text().split()
    if not words or words[0] not in OUTCOMES:
        return "ERROR", [], f"unparsed status '{status.read_text().strip()}' in {status}"
    failed = []
    for line in log.read_text().splitlines():
        if "failed assertion" in line:
            match = re.search(r"failed assertion " + re.escape(top) + r"\.((?:port|macro|register)_\w+) .* step (\d+)$", line)
            if not match:
                return "ERROR", [], f"unparsed line '{line.strip()}' in {log}"
            failed.append((match.group(1), int(match.group(2))))
    if words[0] == "FAIL" and not failed:
        return "ERROR", [], f"{name} failed with no assertion named in {log}"
    return words[0], failed, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--depth", required=True, type=int)
    parser.add_argument("--proof", choices=("required", "reported"), required=True)
    parser.add_argument("--expect", choices=("PASS", "DIFFER"), required=True)
    parser.add_argument("--name", required=True, help="name of the check in the printed line")
    args = parser.parse_args()

    top = f"equiv_{args.unit}"
    bounded, bounded_failed, bounded_error = task(args.dir, "bmc", top)
    proof, proof_failed, proof_error = task(args.dir, "prove", top)

    # abc bmc3 names the frames it covered, which must be the depth and the reset cycle
    if bounded == "PASS":
        engine = (args.dir / f"{top}_bmc" / "engine_0" / "logfile.txt")
        text = engine.read_text() if engine.is_file() else ""
        if f"No output asserted in {args.depth + 1} frames." not in text:
            bounded, bounded_error = "ERROR", f"no record of {args.depth + 1} frames in {engine}"

    # A register that differs while no output does only leaves the induction open
    registers = sorted({name for name, _ in proof_failed if name.startswith("register_")})
    failed = [item for item in bounded_failed + proof_failed if not item[0].startswith("register_")]
    if registers and not failed:
        proof = f"no proof, registers differ: {' '.join(registers)}"
    if failed:
        first = min(failed, key=lambda item: item[1])
        outcome = "DIFFER"
        result = (f"{', '.join(sorted({name for name, _ in failed}))} differ, first in step {first[1]}, "
                  f"trace in {args.dir}")
    elif bounded_error or proof_error or bounded != "PASS":
        outcome = "ERROR"
        result = bounded_error or proof_error or f"bounded check {bounded}"
    elif proof == "PASS":
        outcome = "PASS"
        result = f"outputs equal for {args.depth} cycles after reset, and in every reachable state"
    elif args.proof == "required":
        outcome = "ERROR"
        result = f"outputs equal for {args.depth} cycles after reset, but the required proof gave {proof}"
    else:
        outcome = "PASS"
        result = f"outputs equal for {args.depth} cycles after reset; the proof gave {proof}"

    verdict = "PASS" if outcome == args.expect else "FAIL"
    print(f"{args.name}: {verdict}, {outcome}: {result}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
