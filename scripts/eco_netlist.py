#!/usr/bin/env python3

import argparse
import sys


def written(name):
    """The instance name as the netlist spells it, with a trailing space after an escape."""
    plain = name.replace("_", "a").isalnum() and not name[0].isdigit()
    return name if plain else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="Copy of a changed netlist in which each spare flop in use and the register "
                    "that it replaced swap names, so that the register's name stays with its function")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--retired", nargs="*", default=[])
    parser.add_argument("--in-use", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if len(args.retired) != len(args.in_use):
        print("eco_netlist: FAIL, %d retired registers and %d spares in use, which pair in order"
              % (len(args.retired), len(args.in_use)))
        return 1
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print("eco_netlist: FAIL, %s" % error)
        return 1

    # each instance is found by its name between the cell and the pin list
    marks = {}
    for name in args.retired + args.in_use:
        pattern = " %s (" % written(name)
        count = text.count(pattern)
        if count != 1:
            print("eco_netlist: FAIL, instance %s found %d times in %s" % (name, count, args.netlist))
            return 1
        marks[name] = pattern
    for number, (retired, spare) in enumerate(zip(args.retired, args.in_use)):
        text = text.replace(marks[retired], " @retired_%d@ (" % number)
        text = text.replace(marks[spare], marks[retired])
        text = text.replace(" @retired_%d@ (" % number, marks[spare])
        print("eco_netlist: %s takes the name %s" % (spare, retired))

    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
