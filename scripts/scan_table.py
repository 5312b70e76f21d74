#!/usr/bin/env python3
"""Table of the scan chains of a routed netlist: chain, scan_in and scan_out port, clock and length."""

import argparse
import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# The chain tracer of the scan shift check
spec = importlib.util.spec_from_file_location("scan_run", ROOT / "tests/scan/run.py")
scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = scan.read_cells(args.cells)
        modules = {}
        for path in args.netlist:
            modules.update(scan.Parser(scan.tokens_of(Path(path).read_text())).modules())
        if args.top not in modules:
            raise scan.NetlistError(f"no module {args.top} in the netlists")
        result = scan.trace_module(args.top, modules, cells, {})
    except (scan.NetlistError, OSError, ValueError) as error:
        sys.exit(f"scan table: {error}")

    errors = list(result["problems"])
    rows = ["chain\tscan_in\tscan_out\tclock\tlength\tpath"]
    for chain in result["chains"]:
        errors += [f"chain {chain.index}: {e}" for e in chain.errors]
        clock = ",".join(sorted(chain.clocks))
        path = " ".join(chain.path + ([f"{len(chain.own)} own flops"] if chain.own else []))
        rows.append(f"{chain.index}\tscan_in[{chain.index}]\tscan_out[{chain.index}]\t{clock}\t{chain.length}\t{path}")
    on_chains = sum(chain.length for chain in result["chains"])
    if on_chains != result["total"]:
        errors.append(f"{result['total']} scan flops in the design, {on_chains} on the chains")
    if errors:
        for error in errors:
            print(f"error: {error}")
        sys.exit(f"scan table: {len(errors)} errors, no table written")

    Path(args.output).write_text("\n".join(rows) + "\n")
    print(f"{args.output}: {len(result['chains'])} chains, {on_chains} flops")


if __name__ == "__main__":
    main()
