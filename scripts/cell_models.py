#!/usr/bin/env python3
"""Write the kit's RVT cell models with LVT and SLVT copies, for a netlist that mixes the three."""

import argparse
import os
import re
import sys

MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
FLAVORS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = []
    for name in MODEL_FILES:
        with open(os.path.join(args.kit, name)) as handle:
            texts.append(handle.read())
    modules = re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule", "\n".join(texts), re.M | re.S)
    if len(modules) < 150:
        raise SystemExit("cell models: only %d modules in %s" % (len(modules), args.kit))

    # the flavors differ in threshold only, so each copy keeps the RVT function
    blocks = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", "\n".join(texts), re.M | re.S)
    with open(args.out, "w") as out:
        for text in texts:
            out.write(text + "\n")
        out.write("`timescale 1ns/10ps\n")
        for flavor in FLAVORS:
            for block in blocks:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, block) + "\n\n")

    defined = set(modules) | {re.sub(r"_R$", "_" + flavor, name) for name in modules for flavor in FLAVORS}
    for path in args.extra:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    with open(args.netlist) as handle:
        masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", handle.read(), re.M))
    masters -= {"module", "input", "output", "inout", "wire"}
    missing = sorted(masters - defined)
    if missing:
        raise SystemExit("cell models: no model for %s" % " ".join(missing))
    print("cell models: %d cells in three flavors, %d masters in the netlist" % (len(modules), len(masters)))


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print("cell models: %s" % error)
        sys.exit(1)
