#!/usr/bin/env python3
"""Write a module that places a level as one cell, with the ports of its netlist, to read its timing view against."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(rf"^module {re.escape(args.top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        sys.exit(f"{args.netlist}: module {args.top} has no ports")

    lines = [f"module {args.top}_in_place ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.top} u_block (\n{connections}\n  );", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.output}: {len(ports)} ports of {args.top}")


if __name__ == "__main__":
    main()
