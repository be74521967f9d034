#!/usr/bin/env python3
# Scan chain lengths for the shift simulation

import argparse
import re
import sys


# Read "chain N has K flops" from a scan stage log
def read_lengths(log):
    lengths = {}
    with open(log) as text:
        for line in text:
            match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Count the scan flops of one module in a netlist
def count_scan_flops(netlist, module):
    count = 0
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside and re.match(r"\s*sg13g2_sdf\w*\s", line):
                count += 1
    return count


# Print one result, and return whether it passed
def result(ok, item, detail):
    print(f"scan: {'pass ' if ok else 'FAIL '} {item} ({detail})")
    return ok


parser = argparse.ArgumentParser(description="Write the chain lengths of a level as plusargs")
parser.add_argument("--module", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--slice-netlist")
parser.add_argument("--slice-log")
parser.add_argument("--args", required=True)
options = parser.parse_args()

# Hold each level's own chains to the scan flops of its netlist
levels = [(options.module, options.netlist, options.log)]
if options.slice_log:
    levels.append(("acq_slice", options.slice_netlist, options.slice_log))
ok = True
own = {}
for module, netlist, log in levels:
    try:
        lengths = read_lengths(log)
        flops = count_scan_flops(netlist, module)
    except OSError as error:
        result(False, f"{module} chain lengths", str(error))
        sys.exit(1)
    ok &= result(len(lengths) > 0 and sum(lengths.values()) == flops,
                 f"{module} scan flops all on chains",
                 f"{flops} in {netlist}, {sum(lengths.values())} on "
                 f"{len(lengths)} chains in {log}")
    own[module] = lengths

# Give the top's slice chains the slice's lengths, chain 4k+j being chain j of slice k
lengths = dict(own[options.module])
if options.slice_log:
    for k in range(4):
        for j, length in own["acq_slice"].items():
            lengths[4 * k + j] = length

with open(options.args, "w") as plusargs:
    for chain in sorted(lengths):
        plusargs.write(f"+length{chain}={lengths[chain]}\n")
sys.exit(0 if ok else 1)
