import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--later-ps", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect", required=True)
parser.add_argument("--label", required=True, help="mode and corner of the library, as the check names them")
args = parser.parse_args()

# The first cell_rise table of the pin's clock-to-output arc is made later
lines = Path(args.lib).read_text().splitlines()
starts = [index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{']
if len(starts) != 1:
    sys.exit(f"plant model: {len(starts)} pins {args.pin} in {args.lib}")
index = starts[0]
while "timing_type : rising_edge;" not in lines[index]:
    index += 1
    if lines[index].strip().startswith("pin("):
        sys.exit(f"plant model: {args.pin} has no rising_edge arc")
while not lines[index].strip().startswith("cell_rise("):
    index += 1
while not lines[index].strip().startswith("values("):
    index += 1
match = re.fullmatch(r'(\s*values\(")([^"]*)("\);\s*)', lines[index])
if not match:
    sys.exit(f"plant model: cannot read {lines[index]}")
values = [float(word) + args.later_ps / 1000 for word in match.group(2).split(",")]
lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
Path(args.out).write_text("\n".join(lines) + "\n")
Path(args.expect).write_text(f"timing {args.label}: optimistic clock_to_output_early at {args.pin} (clk, rise)\n"
                             f"timing {args.label}: FAIL\n"
                             "views check: FAIL of models only\n")
print(f"planted {args.later_ps} ps later on the early cell_rise of {args.pin} in {Path(args.out).name}")
