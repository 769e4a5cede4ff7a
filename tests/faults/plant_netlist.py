import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin")
parser.add_argument("--value")
parser.add_argument("--instance", help="instance to change")
parser.add_argument("--chains", help="chain report, to take the middle flop of --chain")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--end-without-reset", action="store_true",
                    help="stitch --chain so that it ends on a register without a reset")
parser.add_argument("--expect", required=True)
parser.add_argument("--expect-line", action="append", default=[])
args = parser.parse_args()


def fail(message):
    sys.exit(f"plant netlist: {message}")


# Instances are written as 'master name (' with the name escaped when it needs to be, and their
# connections run to the first ');'
def span(text, instance):
    header = re.compile(rf"^\s*\w+\s+(?:\\{re.escape(instance)}\s|{re.escape(instance)})\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances named {instance} in {args.netlist}")
    start = found[0].end()
    return start, text.index(");", start)


def net_of(text, instance, pin):
    start, end = span(text, instance)
    found = re.findall(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if len(found) != 1:
        fail(f"{instance} has {len(found)} connections of pin {pin}")
    return found[0]


def connect(text, instance, pin, net):
    start, end = span(text, instance)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"{instance} has {count} connections of pin {pin}")
    return text[:start] + body + text[end:]


def chain_members(path, chain):
    members = []
    for line in Path(path).read_text().splitlines()[1:]:
        number, position, name = line.split()
        if int(number) == chain:
            members.append(re.sub(r"\\(.)", r"\1", name))
    if len(members) < 3:
        fail(f"chain {chain} has {len(members)} flops in {path}")
    return members


text = Path(args.netlist).read_text()
expect = list(args.expect_line)

# CHAIN END WITHOUT RESET
# An enable register without a reset keeps its unknown value until it is loaded. The last one of
# the chain leaves its place and ends the chain: its successor takes its scan input, it takes the
# net that the output buffer read, and the buffer reads its Q.
if args.end_without_reset:
    if not args.chains:
        fail("--end-without-reset needs --chains")
    members = chain_members(args.chains, args.chain)
    port = f"scan_out[{args.chain}]"
    buffers = re.findall(rf"^\s*(sg13g2_buf_\w+)\s+(\S+)\s*\(\s*\.A\(([^()]*)\),\s*\.X\({re.escape(port)}\)\);", text, re.M)
    if len(buffers) != 1 or text.count(f"({port})") != 1:
        fail(f"{port} is not driven by one output buffer in {args.netlist}")
    buffer = buffers[0][1].lstrip("\\")
    tied_high = set(re.findall(r"^\s*sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^()]*)\)\s*\);", text, re.M))
    candidates = [(index, name) for index, name in enumerate(members[:-1])
                  if name.endswith("$_DFFE_PP_") and net_of(text, name, "RESET_B") in tied_high]
    if not candidates:
        fail(f"chain {args.chain} holds no enable register with RESET_B on a tie-high cell before its end")
    index, moved = candidates[-1]
    successor = members[index + 1]
    scan_in = net_of(text, moved, "SCD")
    end_net = net_of(text, buffer, "A")
    text = connect(text, successor, "SCD", scan_in)
    text = connect(text, moved, "SCD", end_net)
    text = connect(text, buffer, "A", net_of(text, moved, "Q"))
    Path(args.out).write_text(text)
    Path(args.expect).write_text("\n".join(expect) + "\n")
    print(f"planted chain {args.chain} ending on {moved} (position {index + 1} of {len(members)}, RESET_B tied high), "
          f"{port} from its Q, in {args.out}")
    sys.exit(0)

# INSTANCE
if not args.pin or not args.value:
    fail("give --pin and --value")
if args.chains:
    members = chain_members(args.chains, args.chain)
    position = len(members) // 2
    instance = members[position - 1]
    expect.append(f"chain {args.chain} position {position}: ")
elif args.instance:
    instance = args.instance
else:
    fail("give --instance or --chains")

# CONNECTION
Path(args.out).write_text(connect(text, instance, args.pin, args.value))
Path(args.expect).write_text("\n".join(expect) + "\n")
print(f"planted {instance} .{args.pin}({args.value}) in {args.out}")
