#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# The kit's Liberty models leave the integrated clock gate out, so its model is written here: a
# latch that is open while the clock is low, ahead of an AND with the clock.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


# NETLIST
# Enough of a flat netlist from write_verilog: module ports, and one instance per statement with
# named connections.
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"module {top} not found in {path}")
    body = module.group(1)
    instances = {}
    for statement in re.finditer(r"(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((\s*\..*?)\)\s*;", body, re.S):
        cell = statement.group(1).strip()
        name = statement.group(2).strip()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)\s*\)", statement.group(3)):
            pins[pin] = re.sub(r"\s+", "", net)
        instances[name] = (cell, pins)
    # An output port that shares a net with logic is written as an assign.
    aliases = {}
    for target, source in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", body):
        aliases.setdefault(re.sub(r"\s+", "", source), set()).add(re.sub(r"\s+", "", target))
    return instances, aliases


def trace_chains(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Scan inputs reached from a net through buffers and inverters, with the inversion on the way.
    # Functional loads on the same nets are passed over.
    def reachable(net, end, parity, visited):
        found = []
        if net == end or end in aliases.get(net, ()):
            found.append(("end", None, parity))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and name not in visited:
                visited.add(name)
                found += reachable(pins.get("Y"), end, parity ^ int(bool(INVERTER.match(cell))), visited)
        return found

    # An unused spare flop, with its output open, belongs to no chain.
    flops = {name for name, (cell, pins) in instances.items()
             if SCAN_FLOP.match(cell) and not (name.startswith("spare_") and "QN" not in pins)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        if net not in loads:
            fail(f"chain {chain}: port scan_in[{chain}] drives nothing")
        length = 0
        parity = 0
        while True:
            found = reachable(net, end, parity, set())
            if len(found) != 1:
                where = ", ".join(name or "scan_out" for _, name, _ in found) or "nothing"
                fail(f"chain {chain} after {length} flops: net {net} reaches {where}, not exactly one scan input")
            kind, name, parity = found[0]
            if kind == "end":
                break
            if name in seen:
                fail(f"flop {name} is reached twice")
            seen.add(name)
            length += 1
            pins = instances[name][1]
            net = pins.get("QN") or pins.get("Q")
            if net is None:
                fail(f"chain {chain}: flop {name} has no output connection")
            if "QN" in pins:
                parity ^= 1
        chains.append((length, parity))
    missing = flops - seen
    return chains, len(flops), sorted(missing)


def write_testbench(path, chains, cycles, seed):
    random.seed(seed)
    lines = ["module scan_bench;",
             "  reg shift_clock = 0;",
             "  reg [7:0] scan_in = 0;",
             "  wire [7:0] scan_out;",
             "  integer errors [0:7];",
             "  integer checked [0:7];",
             "  integer edge_count = 0;",
             f"  reg [{cycles - 1}:0] pattern [0:7];",
             "  integer chain;",
             "",
             "  pinios_cpr dut (",
             "    .clk(shift_clock), .ring_clk(shift_clock), .rst_n(1'b1), .ring_rst_n(1'b1), .scan_en(1'b1),",
             "    .in_valid(1'b0), .in_data(40'd0), .in_ready(), .out_valid(), .out_data(),",
             "    .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(), .ring_out_data(),",
             "    .scan_in(scan_in), .scan_out(scan_out));",
             "",
             "  initial begin"]
    for chain in range(CHAINS):
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
        lines.append(f"    errors[{chain}] = 0;")
        lines.append(f"    checked[{chain}] = 0;")
    lines += ["  end",
              "",
              "  // Inputs change and outputs are compared while the clock is low.",
              "  always begin",
              "    #5 shift_clock = 1;",
              "    #5 shift_clock = 0;",
              "    edge_count = edge_count + 1;"]
    for chain, (length, parity) in enumerate(chains):
        lines += [f"    if (edge_count >= {length} && edge_count < {cycles}) begin",
                  f"      checked[{chain}] = checked[{chain}] + 1;",
                  f"      if (scan_out[{chain}] !== (pattern[{chain}][edge_count - {length}] ^ 1'b{parity}))",
                  f"        errors[{chain}] = errors[{chain}] + 1;",
                  "    end"]
    lines += [f"    if (edge_count < {cycles})",
              "      for (chain = 0; chain < 8; chain = chain + 1)",
              "        scan_in[chain] = pattern[chain][edge_count];",
              f"    if (edge_count == {cycles}) begin",
              "      for (chain = 0; chain < 8; chain = chain + 1)",
              "        $display(\"CHAIN %0d checked %0d errors %0d\", chain, checked[chain], errors[chain]);",
              "      $finish;",
              "    end",
              "  end",
              "",
              "  initial",
              "    for (chain = 0; chain < 8; chain = chain + 1)",
              "      scan_in[chain] = pattern[chain][0];",
              "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def write_cell_models(work, platform, netlist):
    used = set(re.findall(r"\b([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\b", open(netlist).read()))
    libs = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")):
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_{release}.lib*")
            if len(found) != 1:
                fail(f"no single {group} {flavour} SS library")
            libs.append(found[0])
    plain = []
    for index, lib in enumerate(libs):
        target = os.path.join(work, f"lib_{index}.lib")
        subprocess.run(f"zcat -f {lib} > {target}", shell=True, check=True)
        plain.append(target)
    gates = sorted(name for name in used if name.startswith("ICG"))
    script = "; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in plain]
                       + [f"delete {name}" for name in gates]
                       + [f"write_verilog -noattr {work}/cells.v"])
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work)
    with open(os.path.join(work, "clock_gates.v"), "w") as models:
        for name in gates:
            models.write(CLOCK_GATE_MODEL.format(name=name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="pinios_cpr")
    parser.add_argument("--macro-model", default="sim/fakeregfile_64x64.v")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} is missing")
    os.makedirs(args.work, exist_ok=True)

    # CHAINS FROM THE NETLIST
    instances, aliases = read_netlist(args.netlist, args.top)
    chains, flop_count, missing = trace_chains(instances, aliases)
    for chain, (length, parity) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    if flop_count == 0:
        fail("no scan flop in the netlist")
    if missing:
        fail(f"{len(missing)} of {flop_count} scan flops are in no chain, for example {missing[0]}")

    # SHIFT SIMULATION
    cycles = max(length for length, _ in chains) + args.extra_cycles
    write_testbench(os.path.join(args.work, "scan_bench.sv"), chains, cycles, seed=7)
    write_cell_models(args.work, args.platform, args.netlist)
    build = ["verilator", "--binary", "-j", "4", "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--timing", "-O1", "-Mdir", os.path.join(args.work, "obj"),
             os.path.join(args.work, "scan_bench.sv"), args.netlist, os.path.join(args.work, "cells.v"),
             os.path.join(args.work, "clock_gates.v"), args.macro_model]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=args.timeout)
        except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
            fail(f"the shift simulation did not build ({error}), see {args.work}/build.log")
    try:
        result = subprocess.run([os.path.join(args.work, "obj", "Vscan_bench")], capture_output=True, text=True,
                                check=True, timeout=args.timeout)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        fail(f"the shift simulation did not finish ({error})")
    reports = re.findall(r"CHAIN (\d+) checked (\d+) errors (\d+)", result.stdout)
    if len(reports) != CHAINS:
        fail(f"the simulation reported {len(reports)} of {CHAINS} chains")
    bad = [(int(chain), int(errors)) for chain, checked, errors in reports if int(errors) or int(checked) == 0]
    for chain, checked, errors in reports:
        print(f"chain {chain}: {checked} bits compared at scan_out, {errors} wrong")
    total = sum(length for length, _ in chains)
    if bad:
        fail(f"chains {', '.join(str(chain) for chain, _ in bad)} do not shift, {total} flops in {CHAINS} chains")
    print(f"PASS scan: {CHAINS} chains, {total} of {flop_count} scan flops, every chain shifted "
          f"{cycles} bits to scan_out without error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
