"""Flow's final slow- and fast-corner slack against the sign-off's, for the flow's own mode."""
import argparse
import json
import re
import sys
from pathlib import Path

# Flow report line, corner and kind, to the sign-off figure of the same slack
FIGURES = {
    ("slow", "setup"): "setup_slack_{mode}_slow_1p08V_125C_ns",
    ("slow", "hold"): "hold_slack_{mode}_slow_1p08V_125C_ns",
    ("fast", "setup"): "setup_slack_{mode}_fast_1p32V_m40C_ns",
    ("fast", "hold"): "hold_slack_{mode}_fast_1p32V_m40C_ns",
}
LINE = re.compile(r"^(slow|fast)\s+(setup|hold)\s+worst slack\s+(-?[0-9.]+) ns, total negative slack\s+(-?[0-9.]+) ns$")


def flow_slacks(path):
    if not path.is_file():
        raise SystemExit(f"timing agreement: FAIL, no flow report {path}")
    slacks = {}
    for line in path.read_text().splitlines()[:len(FIGURES)]:
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"timing agreement: FAIL, flow report line not understood: {line!r}")
        slacks[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [f"{corner} {kind}" for corner, kind in FIGURES if (corner, kind) not in slacks]
    if missing:
        raise SystemExit(f"timing agreement: FAIL, flow report has no line for {', '.join(missing)}")
    return slacks


def signoff_figures(path):
    if not path.is_file():
        raise SystemExit(f"timing agreement: FAIL, no sign-off report {path}")
    try:
        return json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise SystemExit(f"timing agreement: FAIL, sign-off report {path} not read: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-report", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--margin", type=float, required=True, help="ns")
    args = parser.parse_args()

    slacks = flow_slacks(args.flow_report)
    figures = signoff_figures(args.signoff_report)
    failed = False
    for (corner, kind), template in FIGURES.items():
        name = template.format(mode=args.mode)
        if name not in figures:
            print(f"{corner} {kind}: no figure {name} in the sign-off report: FAIL")
            failed = True
            continue
        flow = slacks[(corner, kind)]
        signoff = float(figures[name])
        # The flow report rounds to 1 ps
        difference = flow - signoff
        verdict = "PASS" if abs(difference) <= args.margin + 0.0005 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{corner} {kind}: flow {flow:+.3f} ns, sign-off {signoff:+.4f} ns, difference {difference:+.4f} ns "
              f"(at most {args.margin:.3f}): {verdict}")
    print(f"timing agreement: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
