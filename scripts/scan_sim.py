#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Scan shift simulation through every stitched chain
# ============================================================================

import argparse
import pathlib
import random
import re
import sys

CHAINS    = 16
LEAD      = 16
MARK      = 64
TAIL      = 64
PERIOD_NS = 10
TOP       = "scan_sim_tb"


def fail(text):
    print(f"scan_sim: FAIL  {text}")
    sys.exit(1)


# ============================================================================
# Stitched chains
# ============================================================================

# The flow lists every scan flop as "chain clock instance", in shift order
def read_chains(path):
    chains = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"chain list line not understood: {line!r}")
        chain = int(fields[0])
        name = fields[2].replace("\\", "")
        chains.setdefault(chain, {"clock": fields[1], "flops": []})["flops"].append(name)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chain list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Cell models
# ============================================================================

# The kit's models come in one Vt only. Each master of the netlist that no
# project model covers gets the module of its RVT twin under its own name.
def write_cell_models(netlist_text, model_dir, project_models, target):
    primitives = {}
    modules = {}
    files = sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {model_dir}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    covered = set()
    for path in project_models:
        covered.update(re.findall(r"^module\s+(\w+)", read_text(path), re.M))

    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\\?\S+\s*\(", netlist_text, re.M))
    missing = []
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for base, vt in sorted(used):
            name = f"{base}_ASAP7_75t_{vt}"
            if name in covered:
                continue
            if base not in modules:
                missing.append(name)
                continue
            out.write(re.sub(rf"\b{base}_ASAP7_75t_R\b", name, modules[base], count=1) + "\n\n")
    if missing:
        fail(f"no cell model for {', '.join(missing[:5])}")
    return len(used)


# ============================================================================
# Pattern and bench
# ============================================================================

# Each chain gets zeros, a random mark of its own, then zeros again. Few
# toggles keep the run short, and the mark fixes the delay uniquely.
def make_pattern(cycles, seed):
    generator = random.Random(seed)
    pattern = []
    for chain in range(CHAINS):
        mark = [generator.randint(0, 1) for _ in range(MARK)]
        pattern.append([0] * LEAD + mark + [0] * (cycles - LEAD - MARK))
    return pattern


def write_bench(path, cycles):
    path.write_text(f"""\
// ============================================================================
// {TOP}.sv  Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module {TOP};

  localparam int CYCLES = {cycles};

  logic         core_clk = 1'b0;
  logic         fab_clk  = 1'b0;
  logic [15:0]  scan_in  = '0;
  wire  [15:0]  scan_out;
  logic [15:0]  pattern [0:CYCLES-1];
  integer       out_file;

  // both clocks at the shift frequency
  always #{PERIOD_NS / 2} core_clk = ~core_clk;
  always #{PERIOD_NS / 2} fab_clk  = ~fab_clk;

  icu u_icu (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (1'b1),
    .fab_rst_n      (1'b1),
    .net_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .force_in_valid (1'b0),
    .force_in_ready (),
    .force_in_data  (128'h0),
    .pos_out_valid  (),
    .pos_out_ready  (1'b0),
    .pos_out_data   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (256'h0),
    .red_in_valid   (1'b0),
    .red_in_data    (64'h0),
    .ring_out_valid (),
    .ring_out_data  (),
    .red_out_valid  (),
    .red_out_data   (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .irq            ()
  );

  // scan_out is sampled and scan_in driven at the falling edge
  initial begin
    $readmemb("pattern.txt", pattern);
    out_file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      $fdisplay(out_file, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(out_file);
    $display("{TOP}: %0d shift cycles done", CYCLES);
    $finish;
  end

endmodule
""")


def prepare(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    netlist_text = read_text(arguments.netlist)
    if not re.search(r"^module\s+icu\s*\(", netlist_text, re.M):
        fail(f"{arguments.netlist} holds no module icu")

    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = LEAD + MARK + longest + TAIL
    masters = write_cell_models(netlist_text, arguments.cell_models, arguments.project_models, work / "cells.v")

    pattern = make_pattern(cycles, arguments.seed)
    with open(work / "pattern.txt", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    write_bench(work / f"{TOP}.sv", cycles)

    files = [work / "cells.v", *map(pathlib.Path, arguments.project_models),
             pathlib.Path(arguments.netlist), work / f"{TOP}.sv"]
    (work / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    (work / "scan_out.txt").unlink(missing_ok=True)
    print(f"scan_sim: {masters} masters, {sum(len(c['flops']) for c in chains.values())} flops "
          f"in {CHAINS} chains, {cycles} shift cycles")


# ============================================================================
# Check
# ============================================================================

# A chain of n inverting flops gives at scan_out, n cycles later, what went
# into scan_in, inverted when n is odd.
def measured_length(sent, seen):
    cycles = len(sent)
    for length in range(1, cycles - LEAD - MARK + 1):
        flip = length & 1
        if all(seen[cycle] == str(sent[cycle - length] ^ flip) for cycle in range(length, cycles)):
            return length
    return None


def check(arguments):
    work = pathlib.Path(arguments.work)
    chains = read_chains(arguments.chains)
    rows = [line.strip() for line in read_text(work / "pattern.txt").splitlines()]
    outs = [line.strip() for line in read_text(work / "scan_out.txt").splitlines()]
    if len(outs) != len(rows) or any(len(line) != CHAINS for line in outs):
        fail(f"simulation wrote {len(outs)} of {len(rows)} cycles")

    failures = 0
    for chain in range(CHAINS):
        column = CHAINS - 1 - chain
        sent = [int(row[column]) for row in rows]
        seen = [line[column].lower() for line in outs]
        stitched = len(chains[chain]["flops"])
        length = measured_length(sent, seen)
        unknown = sum(1 for cycle in range(stitched, len(seen)) if seen[cycle] not in "01")
        if length == stitched:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            failures += 1
        found = "pattern never arrived" if length is None else f"{length:5d} measured"
        print(f"{verdict}  chain {chain:2d}  {chains[chain]['clock']:8s} {stitched:5d} stitched  {found}"
              f"  {unknown} unknown after the stitched length")

    if failures:
        fail(f"{failures} of {CHAINS} chains do not shift as stitched")
    print(f"scan_sim: PASS  {CHAINS} chains shift as stitched")


# ============================================================================
# Bad input
# ============================================================================

# Ties the scan input of one flop low, which cuts its chain there
def cut(arguments):
    chains = read_chains(arguments.chains)
    flops = chains[arguments.chain]["flops"]
    if not 1 <= arguments.flop <= len(flops):
        fail(f"chain {arguments.chain} has no flop {arguments.flop}")
    name = flops[arguments.flop - 1]
    text = read_text(arguments.netlist)
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*?)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"flop {name} not found in {arguments.netlist}")
    pathlib.Path(arguments.out).write_text(text)
    print(f"scan_sim: chain {arguments.chain} cut before flop {arguments.flop} ({name})")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("prepare")
command.add_argument("--netlist", required=True)
command.add_argument("--chains", required=True)
command.add_argument("--cell-models", required=True)
command.add_argument("--project-models", nargs="+", required=True)
command.add_argument("--work", required=True)
command.add_argument("--seed", type=int, default=1)
command.set_defaults(run=prepare)

command = commands.add_parser("check")
command.add_argument("--chains", required=True)
command.add_argument("--work", required=True)
command.set_defaults(run=check)

command = commands.add_parser("cut")
command.add_argument("--netlist", required=True)
command.add_argument("--chains", required=True)
command.add_argument("--chain", type=int, required=True)
command.add_argument("--flop", type=int, required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=cut)

arguments = parser.parse_args()
arguments.run(arguments)
