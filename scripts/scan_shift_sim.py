#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.v", "rtl/macros/fakeregfile_32x46.v"]

# Top chains that run through a partition: top chain -> (partition, its own chain).
THROUGH = {2 * bank + chain: ("sau_bank", chain) for bank in range(4) for chain in range(2)}
THROUGH.update({8 + chain: ("sau_ingress", chain) for chain in range(4)})

USAGE = "scan_shift_sim.py OUT_DIR NETLIST|ODB CHAINS [NETLIST|ODB CHAINS ...]"

# Random bits checked after each chain is full.
CHECKED_BITS = 200


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    listed = set()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[4])
            elif len(fields) == 3 and fields[1] in ("flop", "left"):
                listed.add(fields[2].replace("\\", ""))
    if not lengths:
        fail(f"no chain in {path}")
    return lengths, listed


def module_ports(text):
    match = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not match:
        fail("no module in the netlist")
    widths = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        widths[name] = int(msb) + 1 if msb else 1
    return match.group(1), widths


def write_netlist(database, out_dir):
    folder = os.path.basename(os.path.dirname(os.path.abspath(database)))
    stem = folder + "_" + os.path.splitext(os.path.basename(database))[0]
    netlist = os.path.join(out_dir, stem + ".v")
    script = os.path.join(out_dir, stem + ".write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\n"
                     f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {os.path.abspath(netlist)}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(netlist):
        fail(f"no netlist from {database}: {run.stdout[-500:]}{run.stderr[-500:]}")
    return netlist


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2 != 0:
        fail(f"usage: {USAGE}")
    out_dir = sys.argv[1]
    pairs = [(sys.argv[i], sys.argv[i + 1]) for i in range(2, len(sys.argv), 2)]
    os.makedirs(out_dir, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

    # NETLISTS
    # The first netlist is the level under test, the others are the partitions that its chains
    # pass through, each with the scan_chains.txt of its stitch. The kit has behavioural models of its RVT cells only. Vt changes no function, so every
    # cell is simulated as its RVT twin, in a copy of the netlist.
    sources = []
    modules = {}
    top = None
    for netlist, chains in pairs:
        if netlist.endswith(".odb"):
            netlist = write_netlist(netlist, out_dir)
        with open(netlist) as handle:
            text = handle.read()
        name, widths = module_ports(text)
        lengths, listed = read_chains(chains)
        modules[name] = (widths, lengths)

        # Every scan flop of the netlist must be on a chain or left out by name.
        flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, re.M))
        if flops != listed:
            fail(f"{name}: {len(flops - listed)} scan flops on no chain (such as {sorted(flops - listed)[:3]}), "
                 f"{len(listed - flops)} listed flops missing")
        top = top or name
        copy = os.path.join(out_dir, name + ".rvt.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        sources.append(copy)
    widths, own = modules[top]

    # EXPECTED LENGTHS
    count = widths.get("scan_in", 0)
    if count == 0 or widths.get("scan_out") != count:
        fail(f"{top} has no matching scan_in and scan_out")
    lengths = {}
    for chain in range(count):
        if chain in own:
            lengths[chain] = own[chain]
        elif chain in THROUGH and THROUGH[chain][0] in modules:
            partition, inner = THROUGH[chain]
            if inner not in modules[partition][1]:
                fail(f"chain {chain}: {partition} has no chain {inner}")
            lengths[chain] = modules[partition][1][inner]
        else:
            fail(f"chain {chain} of {top}: no netlist or chain list given for it")

    # PATTERN
    # A chain of L SDFH stages inverts L times and returns bit c at the edge c + L - 1. Before
    # that edge the output still holds the unknown start state, which is checked too, so a
    # shorter chain fails as well as a longer or broken one.
    cycles = max(lengths.values()) + CHECKED_BITS
    generator = random.Random(1)
    stimulus = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(count)]
    rows = []
    for cycle in range(cycles):
        stim = expect = care = unknown = 0
        for chain in range(count):
            length = lengths[chain]
            stim |= stimulus[chain][cycle] << chain
            source = cycle - length + 1
            if source >= 0:
                care |= 1 << chain
                expect |= (stimulus[chain][source] ^ (length & 1)) << chain
            elif source < 0:
                unknown |= 1 << chain
        rows.append(f"{stim:0{count}b}_{expect:0{count}b}_{care:0{count}b}_{unknown:0{count}b}")
    with open(os.path.join(out_dir, "pattern.mem"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    # TESTBENCH
    ties = {"rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}
    connections = [".clk(clk)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += [f".{port}({value})" for port, value in ties.items() if port in widths]
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam integer CHAINS = {count};
  localparam integer CYCLES = {cycles};

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [4*CHAINS-1:0] pattern [0:CYCLES-1];
  reg [CHAINS-1:0] expect_bits, care, unknown;
  integer cycle, chain;
  integer errors [0:CHAINS-1];
  integer first [0:CHAINS-1];

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("pattern.mem", pattern);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      first[chain] = -1;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      {{scan_in, expect_bits, care, unknown}} = pattern[cycle];
      #5 clk = 1'b1;
      #2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if ((care[chain] && scan_out[chain] !== expect_bits[chain]) ||
            (unknown[chain] && scan_out[chain] !== 1'bx)) begin
          errors[chain] = errors[chain] + 1;
          if (first[chain] < 0) first[chain] = cycle;
        end
      end
      #3 clk = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d errors %0d first %0d", chain, errors[chain], first[chain]);
    end
    $finish;
  end
endmodule
"""
    with open(os.path.join(out_dir, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench)

    # RUN
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    files = ["scan_shift_tb.v"] + [os.path.abspath(path) for path in sources]
    files += [os.path.join(repository, path) for path in MACRO_MODELS]
    files += [os.path.join(stdcell, path) for path in KIT_MODELS]
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + files,
                           cwd=out_dir, capture_output=True, text=True)
    with open(os.path.join(out_dir, "iverilog.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped, see {out_dir}/iverilog.log")
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out_dir, capture_output=True, text=True)
    with open(os.path.join(out_dir, "vvp.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    results = dict((int(chain), (int(errors), int(first))) for chain, errors, first in
                   re.findall(r"^chain (\d+) errors (\d+) first (-?\d+)$", run.stdout, re.M))
    if run.returncode != 0 or len(results) != count:
        fail(f"simulation did not finish, see {out_dir}/vvp.log")

    # REPORT
    failures = 0
    for chain in range(count):
        errors, first = results[chain]
        verdict = "pass" if errors == 0 else f"FAIL ({errors} wrong bits, first at edge {first})"
        print(f"chain {chain:2d}  length {lengths[chain]:5d}  {verdict}")
        failures += errors != 0
    if failures:
        fail(f"{failures} of {count} chains of {top}")
    print(f"scan_shift_sim: PASS {count} chains of {top}, {cycles} shift cycles")


if __name__ == "__main__":
    main()
