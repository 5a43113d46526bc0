import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising or rising_edge")
parser.add_argument("--table", required=True, help="rise_constraint, cell_rise and the like")
parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the table")
args = parser.parse_args()

pin = timing_type = table = None
shifted = 0
lines = []
for line in open(args.lib):
    match = re.match(r'\s*pin\("(.+)"\)', line)
    if match:
        pin, timing_type, table = match.group(1), None, None
    match = re.match(r"\s*timing_type : (\w+);", line)
    if match:
        timing_type = match.group(1)
    match = re.match(r"\s*(\w+)\((?:scalar|\w+)\) \{", line)
    if match:
        table = match.group(1)
    match = re.match(r'(\s*values\(")([^"]*)("\);)$', line.rstrip("\n"))
    if match and (pin, timing_type, table) == (args.pin, args.type, args.table):
        values = [float(value) + args.shift for value in match.group(2).split(",")]
        line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3) + "\n"
        shifted += 1
    lines.append(line)

if shifted != 1:
    sys.exit(f"view_shift: {shifted} tables of {args.type} {args.table} on {args.pin}, expected one")
open(args.out, "w").writelines(lines)
print(f"view_shift: {args.type} {args.table} of {args.pin} shifted by {args.shift} ps")
