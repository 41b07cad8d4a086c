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


def set_pin(text, name, net):
    changed, count = re.subn(r"\.%s\([^()]*\)" % name, lambda match: ".%s(%s )" % (name, net), text, count=1)
    if count != 1:
        raise SystemExit("bad inputs: no pin %s in %s" % (name, text[:80]))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--spare-prefix", required=True)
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

    # Two spare flops on a tie cell of their own, and one register retired from its chain: its
    # successor takes its scan input, and its clock, data, scan input and enable are tied.
    with open(args.handoff) as handle:
        handoff_text = handle.read()
    retired, successor = members[args.position], members[args.position + 1]
    tie = "spare_low"
    spares = " TIELOx1_ASAP7_75t_R %sbad_tie (.L(%s));\n" % (args.spare_prefix, tie)
    for index in range(2):
        spares += (" SDFHx1_ASAP7_75t_R %sbad_flop_%d (.CLK(%s),\n    .D(%s),\n    .SE(%s),\n    .SI(%s));\n"
                   % (args.spare_prefix, index, tie, tie, tie, tie))
    start, end = statement(text, retired)
    flop = text[start:end]
    tied = flop
    for name in ("CLK", "D", "SE", "SI"):
        tied = set_pin(tied, name, tie)
    set_apart = text[:start] + tied + text[end:]
    start, end = statement(set_apart, successor)
    follower = set_apart[start:end]
    set_apart = set_apart[:start] + set_pin(follower, "SI", pin(flop, "SI")) + set_apart[end:]
    body_end = set_apart.rindex("endmodule")
    set_apart = set_apart[:body_end] + spares + set_apart[body_end:]
    set_apart = set_apart.replace("\n wire ", "\n wire %s;\n wire " % tie, 1)
    with open(os.path.join(args.out, "set_apart.v"), "w") as out:
        out.write(set_apart)
    with open(os.path.join(args.out, "retired.txt"), "w") as out:
        out.write(retired + "\n")

    blocks_retired = re.split(r"^(?=chain )", chain_text, flags=re.M)[1:]
    chain_lines = blocks_retired[args.chain].splitlines()
    header = chain_lines[0].split()
    header[4] = str(int(header[4]) - 1)
    kept = [line for line in chain_lines[1:] if line.strip().replace("\\", "") != retired]
    blocks_retired[args.chain] = "\n".join([" ".join(header)] + kept) + "\n"
    with open(os.path.join(args.out, "scan_chains_set_apart.txt"), "w") as out:
        out.write("".join(blocks_retired))

    # in the hand-off file the flops behind the retired one change polarity
    sections = re.split(r"^(?=chain )", handoff_text, flags=re.M)
    lines = sections[args.chain + 1].splitlines()
    fields = lines[0].split()
    if fields[1] != str(args.chain):
        raise SystemExit("bad inputs: section %d of %s is not chain %d" % (args.chain + 1, args.handoff, args.chain))
    fields[4] = str(int(fields[4]) - 1)
    fields[7] = str(int(fields[7]) - 1)
    section = [" ".join(fields)]
    behind = False
    for line in lines[1:]:
        if not line.strip():
            section.append(line)
            continue
        name, sign = line.split()
        if name == retired:
            behind = True
            continue
        if behind:
            sign = "-" if sign == "+" else "+"
        section.append("  %s %s" % (name, sign))
    if not behind:
        raise SystemExit("bad inputs: %s is not in chain %d of %s" % (retired, args.chain, args.handoff))
    sections[args.chain + 1] = "\n".join(section) + "\n"
    with open(os.path.join(args.out, "set_apart.scan"), "w") as out:
        out.write("".join(sections))
    print("set_apart.v: two spare flops, %s retired from chain %d" % (retired, args.chain))

    # the same with the retired register's successor renamed as a spare, on its chain
    spare = "%sbad_chained" % args.spare_prefix
    start, end = statement(set_apart, successor)
    renamed = set_apart[start:end].replace("\\%s " % successor, spare + " ", 1)
    with open(os.path.join(args.out, "spare_chained.v"), "w") as out:
        out.write(set_apart[:start] + renamed + set_apart[end:])
    chain_lines = ["  " + spare if line.strip().replace("\\", "") == successor else line
                   for line in blocks_retired[args.chain].splitlines()]
    blocks_retired[args.chain] = "\n".join(chain_lines) + "\n"
    with open(os.path.join(args.out, "scan_chains_spare_chained.txt"), "w") as out:
        out.write("".join(blocks_retired))
    with open(os.path.join(args.out, "spare_chained.scan"), "w") as out:
        out.write("".join(sections).replace("\n  %s " % successor, "\n  %s " % spare, 1))
    print("spare_chained.v: %s renamed %s on chain %d" % (successor, spare, args.chain))


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print("bad inputs: %s" % error)
        sys.exit(1)
