#!/usr/bin/env python3
"""Four-state Icarus simulation of ogd: no control output may be unknown once both resets have acted."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/ICGx1_ASAP7_75t_R.sv", "tb/ogd_fourstate_tb.sv"]
TOP = "ogd_fourstate_tb"


def kit_memory(out):
    """Copy of the kit's SRAM model without its specify block, whose edge path Icarus cannot parse."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x64.v")
    with open(source) as file:
        text = file.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    copy = os.path.join(out, "fakeram_256x64.v")
    with open(copy, "w") as file:
        file.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", help="folder whose files replace those of rtl/ in the design's file list")
    parser.add_argument("--out", default="build/fourstate", help="folder for the simulator and its logs")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    with open("design.json") as file:
        files = json.load(file)["files"]
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.basename(name)) for name in files]

    # Icarus apologizes for every constant part-select in an always_comb, so its log is kept aside.
    simulator = os.path.join(args.out, "sim.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    command = ["iverilog", "-g2012", "-s", TOP, "-o", simulator, kit_memory(args.out)] + files + BENCH
    with open(compile_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if ": error:" in line or "error(s)" in line]
        print("\n".join(errors[:20]))
        print(f"FOURSTATE FAIL: Icarus could not build the design, see {compile_log}")
        return 1

    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as log:
        subprocess.run(["vvp", "-n", simulator], stdout=log, stderr=subprocess.STDOUT, timeout=300)
    with open(run_log) as log:
        verdicts = [line.rstrip() for line in log if line.startswith("FOURSTATE")]
    print("\n".join(verdicts))
    return 0 if verdicts == ["FOURSTATE PASS"] else 1


if __name__ == "__main__":
    sys.exit(main())
