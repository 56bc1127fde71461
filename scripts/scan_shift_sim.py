#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist of ogd and checks it at the scan outputs."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 10

# Yosys reads no function for the integrated clock gate from Liberty, so its latch is modelled here.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


# The kit's SRAM model has a specify block that Icarus can't parse. The SRAM holds no scan flop, so a plain
# model serves.
SRAM = """
module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
  reg [63:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
"""


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "chain":
                chains[int(fields[1])] = int(fields[2])
    return chains


def count_scan_flops(netlist, cell):
    pattern = re.compile(r"^\s*" + re.escape(cell) + r"_ASAP7_75t_\w+\s")
    with open(netlist) as text:
        return sum(1 for line in text if pattern.match(line))


def cell_models(work, library_dir):
    libraries = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*")))
    libraries = [path for path in libraries if "_SRAM_" not in path]
    if not libraries:
        sys.exit(f"no typical Liberty under {library_dir}")
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells_liberty.v")
    with open(script, "w") as commands:
        for path in libraries:
            commands.write(f"read_liberty -ignore_miss_func {path}\n")
        commands.write(f"write_verilog -noattr {models}\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), script], check=True)

    # Yosys leaves the clock gates out, and they get the latch model.
    with open(os.path.join(work, "cells.log")) as log:
        gates = sorted(set(re.findall(r"Ignoring cell (ICG\w+)", log.read())))
    cells = os.path.join(work, "cells.v")
    with open(models) as source, open(cells, "w") as target:
        target.write(source.read())
        for name in gates:
            target.write(CLOCK_GATE.format(name=name))
        target.write(SRAM)
    return cells


def testbench(work, chains, cycles, seed):
    generator = random.Random(seed)
    width = max(chains) + 1
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 0;
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  reg [{width - 1}:0] sampled [0:{cycles - 1}];
  integer cycle;

  ogd dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(clk), .reg_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata(128'b0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .m_axis_tready(1'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0)
  );

  always #{PERIOD_NS / 2} clk = ~clk;

  initial begin
    $readmemb("scan_shift_pattern.txt", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      sampled[cycle] = scan_out;
    end
    $writememb("scan_shift_sampled.txt", sampled);
    $finish;
  end
endmodule
""")
    with open(os.path.join(work, "scan_shift_pattern.txt"), "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    return path, patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain lengths as the stitch stage reports them")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-cell", default="SDFHx1")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)

    # Every scan flop of the netlist belongs to a chain.
    chains = read_chains(arguments.chains)
    flops = count_scan_flops(arguments.netlist, arguments.scan_cell)
    print(f"{len(chains)} chains of {sum(chains.values())} flops, {flops} scan flops in the netlist")
    failures = []
    if not chains:
        failures.append("no chains")
    if sum(chains.values()) != flops:
        failures.append(f"the chains hold {sum(chains.values())} flops and the netlist {flops}")

    # Simulation
    cells = cell_models(arguments.work, os.path.join(platform, "lib", "NLDM"))
    cycles = max(chains.values()) + 64
    bench, patterns = testbench(arguments.work, chains, cycles, arguments.seed)
    program = os.path.join(arguments.work, "scan_shift.vvp")
    sources = [bench, os.path.abspath(arguments.netlist), cells]
    subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"] + sources, check=True)
    sampled_path = os.path.join(arguments.work, "scan_shift_sampled.txt")
    if os.path.exists(sampled_path):
        os.remove(sampled_path)
    subprocess.run(["vvp", "-n", os.path.basename(program)], cwd=arguments.work, check=True,
                   stdout=subprocess.DEVNULL)
    with open(sampled_path) as text:
        sampled = [line.strip() for line in text if line.strip() and not line.startswith("//")]

    # The bit shifted in at one edge leaves a chain of n flops n - 1 edges later, inverted if n is odd.
    width = len(patterns)
    for chain, length in sorted(chains.items()):
        inversion = length % 2
        errors = 0
        first = None
        for cycle in range(length - 1, cycles):
            seen = sampled[cycle][width - 1 - chain]
            expected = str(patterns[chain][cycle - length + 1] ^ inversion)
            if seen != expected:
                errors += 1
                first = cycle if first is None else first
        status = "pass" if errors == 0 else f"FAIL, {errors} of {cycles - length + 1} bits wrong from cycle {first}"
        print(f"chain {chain:2d}: {length:4d} flops, {status}")
        if errors:
            failures.append(f"chain {chain}")

    if failures:
        print("scan shift FAIL: " + ", ".join(failures))
        return 1
    print("scan shift PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
