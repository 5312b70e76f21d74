#!/usr/bin/env python3
"""Write a speed grade's design file: the base design with the core clock at the grade's period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="base design file, such as designs/dentil_tile.json")
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period of the grade")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The bench takes its period from the first clock, and sign-off its target
    core = design["clocks"][0]
    if core["port"] != "clk":
        sys.exit(f"{args.design}: the first clock is {core['port']}, not clk")
    core["period_ns"] = args.period_ns
    core["target_ns"] = args.period_ns

    with open(args.output, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
