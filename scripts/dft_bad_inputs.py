#!/usr/bin/env python3
"""Write faulty copies of the final netlist and chain file, on which the scan and clamp checks must fail."""

import argparse
import os
import re
import sys


def statement(text, name):
    start = text.find("\\%s " % name)
    if start < 0:
        raise SystemExit("bad inputs: %s is not in the netlist" % name)
    start = text.rfind("\n", 0, start) + 1
    return start, text.index(";", start) + 1


def pin(text, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, text)
    if not match:
        raise SystemExit("bad inputs: no pin %s in %s" % (name, text[:80]))
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        chain_text = handle.read()
    blocks = re.split(r"^(?=chain )", chain_text, flags=re.M)[1:]
    members = [line.strip().replace("\\", "") for line in blocks[args.chain].splitlines()[1:] if line.strip()]

    # broken link: one flop takes its scan input from the flop two places ahead of it
    start, end = statement(text, members[args.position + 1])
    earlier = text[slice(*statement(text, members[args.position - 1]))]
    flop = text[start:end]
    broken = flop.replace(".SI(%s)" % pin(flop, "SI"), ".SI(%s)" % pin(earlier, "QN"))
    with open(os.path.join(args.out, "scan_broken.v"), "w") as out:
        out.write(text[:start] + broken + text[end:])
    print("scan_broken.v: chain %d skips %s" % (args.chain, members[args.position]))

    # one clamp into the always-on domain removed, its output net joined to its input
    match = re.search(r"^ AND2\w+ \\(u_ao/u_clamp_status_data\.g_bit\[7\]\.u_and) .*?;", text, re.M | re.S)
    if not match:
        raise SystemExit("bad inputs: clamp of status_data bit 7 not found")
    clamp = match.group(0)
    data, output = pin(clamp, "A"), pin(clamp, "Y")
    removed = re.sub(r"\(\s*%s\s*\)" % re.escape(output), "(%s )" % data, text[:match.start()] + text[match.end():])
    with open(os.path.join(args.out, "clamp_removed.v"), "w") as out:
        out.write(removed)
    print("clamp_removed.v: %s removed, net %s joined to %s" % (match.group(1), output, data))

    # chain file whose always-on chain ends on a synchronizer's first stage
    last = len(blocks) - 1
    lines = blocks[last].splitlines()
    meta = [index for index, line in enumerate(lines) if re.search(r"[./]meta\b", line)]
    if not meta:
        raise SystemExit("bad inputs: chain %d has no synchronizer stage" % last)
    lines.append(lines.pop(meta[0]))
    blocks[last] = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "scan_chains_meta.txt"), "w") as out:
        out.write("".join(blocks))
    print("scan_chains_meta.txt: chain %d ends on %s" % (last, lines[-1].strip()))

    # chain file cut in the middle of a line
    with open(os.path.join(args.out, "scan_chains_cut.txt"), "w") as out:
        out.write(chain_text[:len(chain_text) // 2].rstrip("\n").rsplit("\n", 1)[0] + "\nchain 9 SW core")
    print("scan_chains_cut.txt: cut after half of its lines")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print("bad inputs: %s" % error)
        sys.exit(1)
