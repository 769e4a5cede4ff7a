"""Copies of a flow timing report and a sign-off report, one planted edit each, for timing-agreement."""
import argparse
import json
import re
import shutil
from pathlib import Path

MODE = "func150"

# Case: the file edited, the edit, and the lines that the check must print
CASES = {
    "agreement_setup": ("signoff", ("shift", f"setup_slack_{MODE}_slow_1p08V_125C_ns", -0.020),
                        ["slow setup: flow", "(at most 0.005): FAIL", "timing agreement: FAIL"]),
    "agreement_hold": ("flow", ("line", r"fast\s+hold\s+worst slack\s+-?[0-9.]+",
                                lambda value: f"fast  hold  worst slack {value + 0.02:8.3f}"),
                       ["fast hold: flow", "(at most 0.005): FAIL", "timing agreement: FAIL"]),
    "agreement_figure": ("signoff", ("remove", f"hold_slack_{MODE}_slow_1p08V_125C_ns", None),
                         [f"slow hold: no figure hold_slack_{MODE}_slow_1p08V_125C_ns in the sign-off report: FAIL"]),
    "agreement_line": ("flow", ("line", r"slow\s+setup\s+worst slack\s+-?[0-9.]+", lambda value: "slow  setup  worst slack   n/a"),
                       ["timing agreement: FAIL, flow report line not understood"]),
    "agreement_no_report": ("signoff", ("delete", None, None), ["timing agreement: FAIL, no sign-off report"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-report", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    args = parser.parse_args()

    for case in ["agreement_clean", *CASES]:
        folder = args.faults / case
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copy(args.flow_report, folder / "6_final_timing.txt")
        shutil.copy(args.signoff_report, folder / "report.json")
        if case == "agreement_clean":
            continue
        target, (kind, key, change), expected = CASES[case]
        if target == "signoff":
            path = folder / "report.json"
            if kind == "delete":
                path.unlink()
            else:
                report = json.loads(path.read_text())
                if key not in report["figures"]:
                    raise SystemExit(f"{case}: no figure {key} to plant on")
                if kind == "shift":
                    report["figures"][key] += change
                else:
                    del report["figures"][key]
                path.write_text(json.dumps(report))
        else:
            path = folder / "6_final_timing.txt"
            text = path.read_text()
            matches = list(re.finditer(key, text))
            if len(matches) != 1:
                raise SystemExit(f"{case}: {len(matches)} lines match {key!r}, expected 1")
            value = float(matches[0].group(0).split()[-1])
            path.write_text(text[:matches[0].start()] + change(value) + text[matches[0].end():])
        (folder / "expect.txt").write_text("\n".join(expected) + "\n")
        print(f"planted {case}")


if __name__ == "__main__":
    main()
