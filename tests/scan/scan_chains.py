import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--synchronizers", required=True)
parser.add_argument("--include", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare flops, which join no chain")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan chains: FAIL: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CHAIN REPORT
chains = {}
with open(args.chains) as report:
    lines = report.read().splitlines()
if not lines or lines[0].split() != ["chain", "position", "instance"]:
    fail(f"{args.chains} does not start with the line 'chain position instance'")
for number, line in enumerate(lines[1:], start=2):
    match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
    if not match:
        fail(f"{args.chains}:{number}: unparsed line '{line}'")
    chain, position, instance = int(match[1]), int(match[2]), unescape(match[3])
    members = chains.setdefault(chain, [])
    if position != len(members) + 1:
        fail(f"{args.chains}:{number}: chain {chain} position {position} follows {len(members)}")
    members.append(instance)
if sorted(chains) != list(range(CHAINS)):
    fail(f"chains {sorted(chains)} in {args.chains}, expected 0 to {CHAINS - 1}")

# NETLIST
instance_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
cells = {}
with open(args.netlist) as netlist:
    for match in instance_re.finditer(netlist.read()):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[match[2].lstrip("\\")] = match[1]
scan_flops = {name for name, cell in cells.items() if cell.startswith("sg13g2_sdf")}
if not scan_flops:
    fail(f"no scan flops in {args.netlist}")

place = {}
for chain, members in chains.items():
    for position, instance in enumerate(members, start=1):
        if instance in place:
            fail(f"{instance} is in chain {place[instance][0]} and chain {chain}")
        if instance not in cells:
            fail(f"chain {chain} position {position}: {instance} is not in {args.netlist}")
        if instance not in scan_flops:
            fail(f"chain {chain} position {position}: {instance} is a {cells[instance]}")
        place[instance] = (chain, position)
# Spare flops stand apart with their inputs tied until an ECO uses them
spares = {name for name in scan_flops if name.startswith(args.spare_prefix)}
chained_spares = sorted(spares & set(place))
if chained_spares:
    fail(f"{len(chained_spares)} spare flops are in a chain, such as {chained_spares[:3]}")
unchained = sorted(scan_flops - set(place) - spares)
if unchained:
    fail(f"{len(unchained)} scan flops are in no chain, such as {unchained[:3]}")
print(f"scan chains: {len(place)} flops in {CHAINS} chains, {len(spares)} spare flops in none")

# SYNCHRONIZERS
# Netlist flops are named after their output wire with a suffix such as $_DFF_P_
stem_of = {instance: instance.split("$")[0] for instance in place}
with open(args.synchronizers) as listing:
    first_stages = [line.strip().split("/", 1)[-1] for line in listing if line.strip()]
if not first_stages:
    fail(f"no synchronizer first stages in {args.synchronizers}")
sync_lines = []
for stage in first_stages:
    found = [instance for instance, stem in stem_of.items() if stem == stage]
    if len(found) != 1:
        fail(f"synchronizer first stage {stage} matches {len(found)} chained flops")
    chain, position = place[found[0]]
    members = chains[chain]
    if position == len(members):
        fail(f"chain {chain} ends on synchronizer first stage {found[0]}")
    sync_lines.append(f"{stage}: chain {chain} position {position} of {len(members)}, "
                      f"followed by {members[position]}")

# BENCH INCLUDE
longest = max(len(members) for members in chains.values())
with open(args.include, "w") as include:
    include.write(f"localparam int CHAINS = {CHAINS};\n")
    include.write(f"localparam int LONGEST = {longest};\n")
    lengths = ", ".join(f"32'd{len(chains[chain])}" for chain in reversed(range(CHAINS)))
    include.write(f"localparam bit [CHAINS*32-1:0] LENGTHS = {{{lengths}}};\n")
    include.write("wire [CHAINS*LONGEST-1:0] chain_state;\n")
    for chain in range(CHAINS):
        base = chain * longest
        for position, instance in enumerate(chains[chain], start=1):
            include.write(f"assign chain_state[{base + position - 1}] = dut.\\{instance} .Q;\n")
        spare = longest - len(chains[chain])
        if spare:
            include.write(f"assign chain_state[{base + len(chains[chain])} +: {spare}] = '0;\n")

# SUMMARY
with open(args.summary, "w") as summary:
    summary.write(f"netlist {args.netlist}\nchain report {args.chains}\n")
    summary.write("chain length last\n")
    for chain in range(CHAINS):
        summary.write(f"{chain} {len(chains[chain])} {chains[chain][-1]}\n")
    summary.write(f"{len(place)} scan flops, all chained\n")
    summary.write(f"{len(first_stages)} synchronizer first stages, none last in its chain\n")
    summary.write("\n".join(sync_lines) + "\n")
print(open(args.summary).read(), end="")
