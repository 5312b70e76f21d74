#!/usr/bin/env python3
"""Reference, netlist copy and eqcheck job for one level; gatesyn writes the reference."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--box-lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--reference", help="commit whose design file and RTL make the reference")
    parser.add_argument("--paired", action="store_true", help="registers pair one to one by name")
    parser.add_argument("--generic", action="store_true", help="the netlist holds generic gates")
    return parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Output ports off a copy of the netlist
def remove_outputs(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"no port {port} on {top}")
        names.remove(port)
        pattern = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of output {port}")
    ports_text = ",\n    ".join(names)
    return text[:header.start(1)] + "\n    " + ports_text + text[header.end(1):]


# A file as the given commit holds it
def committed(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"no {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    args = arguments()
    # Real folders only, inputs one below the working folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Design and sources, from the working tree or from a commit
    if args.reference:
        design = json.loads(committed(args.reference, args.design))
        files = []
        for path in design["files"]:
            copy = os.path.join(work, "reference", path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as target:
                target.write(committed(args.reference, path))
            files.append(copy)
    else:
        with open(args.design) as design_file:
            design = json.load(design_file)
        files = [os.path.realpath(path) for path in design["files"]]
    args.top = design["top"]
    libs = [os.path.realpath(lib) for lib in args.lib]
    box_libs = [os.path.realpath(lib) for lib in args.box_lib]

    # Reference
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth, "ref", "--top", args.top]
    for lib in libs + box_libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_output:
        command += ["--remove-port", port]
    command += ["-o", reference, "--findings", os.path.join(work, "ref.findings")]
    command += files
    subprocess.run(command, check=True)

    # Netlist copy and synthesis stages
    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_output:
        netlist = remove_outputs(netlist, args.top, args.remove_output)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Job, as gatesyn help ref shows, with every clock and the held inputs
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs + box_libs)}",
        "registers: paired" if args.paired else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
    ]
    if args.generic:
        lines.append("fine_cells: both")
    lines.append(f"clock: {quoted(args.clock)}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        values = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{values}}}")
    if args.stages:
        lines.append("hints: ['in/stages']")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
