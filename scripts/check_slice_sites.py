#!/usr/bin/env python3
"""Check that every scripted slice register of the tile still stands at its site, in slice and bit order."""

import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^g_row\[(\d+)\]\.u_pe\.(\w+(?:\[\d+\])?)\[(\d+)\]\$")
PLACED = ("PLACED", "FIXED", "COVER")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sites(path):
    sites = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "row", "x_um"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CheckError(f"{path}:{number}: expected 3 fields")
            name = plain(fields[0])
            match = REGISTER.match(name)
            if not match:
                raise CheckError(f"{path}:{number}: {name} is not a PE slice register")
            if name in sites:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            sites[name] = {
                "pe": int(match.group(1)),
                "register": match.group(2),
                "bit": int(match.group(3)),
                "row": int(fields[1]),
                "x": float(fields[2]),
            }
    if not sites:
        raise CheckError(f"{path}: no registers")
    return sites


def read_def(path):
    units = None
    rows = []
    components = {}
    declared = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["ROW"]:
                    rows.append(int(words[4]))
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            while ";" in statement:
                text, statement = statement.split(";", 1)
                if not text.strip():
                    continue
                tokens = text.split()
                if tokens[0] != "-" or len(tokens) < 3:
                    raise CheckError(f"{path}: unreadable component {text.strip()[:60]!r}")
                placement = None
                for index, token in enumerate(tokens):
                    if token in PLACED and tokens[index + 1] == "(":
                        placement = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                components[plain(tokens[1])] = placement
        else:
            raise CheckError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise CheckError(f"{path}: no UNITS")
    if not components:
        raise CheckError(f"{path}: empty COMPONENTS section")
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    rows = sorted(set(rows))
    if len(rows) < 2:
        raise CheckError(f"{path}: fewer than two placement rows")
    pitches = {b - a for a, b in zip(rows, rows[1:])}
    if len(pitches) != 1:
        raise CheckError(f"{path}: placement rows are not evenly spaced")
    return units, rows[0], pitches.pop(), components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="scripted sites written by the slice stage")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed tile")
    parser.add_argument("--max-rows", type=int, default=2)
    args = parser.parse_args()

    try:
        sites = read_sites(args.sites)
        units, first_row, pitch, components = read_def(args.def_file)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"slice sites: {error}")
        print("SLICE SITES FAIL")
        return 1
    print(f"{len(sites)} scripted registers, {len(components)} components, row height {pitch / units:.2f} um")

    # Position of every register against its site
    failures = []
    placed = {}
    summary = defaultdict(lambda: {"checked": 0, "rows": 0, "x": 0.0, "order": 0, "missing": 0})
    for name, site in sorted(sites.items()):
        pe = summary[site["pe"]]
        if name not in components:
            failures.append(f"{name}: not in the layout")
            pe["missing"] += 1
            continue
        placement = components[name]
        if placement is None:
            failures.append(f"{name}: not placed")
            pe["missing"] += 1
            continue
        _, x, y, _ = placement
        if (y - first_row) % pitch:
            failures.append(f"{name}: y {y / units:.3f} um is off the rows")
        row = round((y - first_row) / pitch)
        offset = abs(row - site["row"])
        x_offset = abs(x / units - site["x"])
        pe["checked"] += 1
        pe["rows"] = max(pe["rows"], offset)
        pe["x"] = max(pe["x"], x_offset)
        if offset > args.max_rows:
            failures.append(f"{name}: row {row}, {offset} rows from its site in row {site['row']}")
        placed[name] = (row, x)

    # Bit order: within a register, rows rise with the bit index
    registers = defaultdict(list)
    for name, (row, _) in placed.items():
        site = sites[name]
        registers[(site["pe"], site["register"])].append((site["bit"], row))
    for (pe, register), bits in sorted(registers.items()):
        bits.sort()
        for (bit, row), (next_bit, next_row) in zip(bits, bits[1:]):
            if next_row <= row:
                summary[pe]["order"] += 1
                failures.append(f"PE {pe} {register}: bit {next_bit} in row {next_row}, "
                                f"not above bit {bit} in row {row}")

    # Column order: within a row, registers stand in their scripted order west to east
    by_row = defaultdict(list)
    for name, (row, x) in placed.items():
        site = sites[name]
        by_row[(site["pe"], row)].append((site["x"], x, name))
    for (pe, row), members in sorted(by_row.items()):
        members.sort()
        for (site_x, x, name), (next_site_x, next_x, next_name) in zip(members, members[1:]):
            if next_site_x > site_x and next_x <= x:
                summary[pe]["order"] += 1
                failures.append(f"PE {pe} row {row}: {next_name} at {next_x / units:.2f} um, "
                                f"not east of {name} at {x / units:.2f} um")

    # Report
    print(f"{'PE':>3} {'checked':>8} {'missing':>8} {'worst rows':>11} {'worst x um':>11} {'order':>6}")
    for pe, item in sorted(summary.items()):
        print(f"{pe:>3} {item['checked']:>8} {item['missing']:>8} {item['rows']:>11} {item['x']:>11.2f} "
              f"{item['order']:>6}")
    for failure in failures[:50]:
        print(f"error: {failure}")
    if len(failures) > 50:
        print(f"error: {len(failures) - 50} more")
    print("SLICE SITES PASS" if not failures else f"SLICE SITES FAIL ({len(failures)} violations)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
