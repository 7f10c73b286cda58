#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
CHAIN_CLOCKS = {chain: "clk_core" for chain in range(15)} | {15: "pclk"}
LIBRARY_GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
VTS = ["RVT", "LVT", "SLVT"]
MACRO_MODELS = ["sim/fakeram7_64x256.v", "sim/fakeregfile_64x64.v"]
TESTBENCH = "tb/scan_shift_tb.sv"

start = time.time()


def say(message):
    print(f"scan-shift: [{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"scan-shift: {message}", flush=True)
    print("scan-shift: FAIL", flush=True)
    sys.exit(1)


# Chain list, strictly
def parse_chains(path):
    header = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (yes|no)$")
    entry = re.compile(r"^(\d+) (\S+) (yes|no)$")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            match = header.match(line)
            if match:
                index, clock, length, scan_in, scan_out, inverted = match.groups()
                index = int(index)
                if index in chains:
                    fail(f"{path}:{number}: chain {index} listed twice")
                if int(scan_in) != index or int(scan_out) != index:
                    fail(f"{path}:{number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                current = {"clock": clock, "length": int(length), "output_inverted": inverted == "yes",
                           "flops": []}
                chains[index] = current
                continue
            match = entry.match(line)
            if match and current is not None:
                position, name, inverted = match.groups()
                if int(position) != len(current["flops"]):
                    fail(f"{path}:{number}: position {position} out of order")
                current["flops"].append((name, inverted == "yes"))
                continue
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["clock"] != CHAIN_CLOCKS[index]:
            fail(f"{path}: chain {index} is on {chain['clock']}, expected {CHAIN_CLOCKS[index]}")
    return chains


# Cell type of every instance
def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    if modules != 1:
        fail(f"{path}: {modules} modules, expected one flat module")
    return cells


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# Cell models from Liberty
def build_cell_models(libraries, used_cells, work):
    models = os.path.join(work, "cells.v")
    stamp = models + ".hash"
    key = digest(libraries, __file__)
    if not (os.path.exists(models) and os.path.exists(stamp) and open(stamp).read() == key):
        say(f"writing cell models from {len(libraries)} Liberty files with Yosys")
        script = os.path.join(work, "cells.ys")
        with open(script, "w") as handle:
            for library in libraries:
                handle.write(f"read_liberty -ignore_miss_func {library}\n")
            handle.write(f"write_verilog -noattr {models}.tmp\n")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            fail(f"Yosys could not read the libraries:\n{result.stdout[-2000:]}")
        os.replace(models + ".tmp", models)
        open(stamp, "w").write(key)
    modeled = set(re.findall(r"^module (\S+?)\(", open(models).read(), re.M))

    # Yosys leaves the integrated clock gates out, so their latch is modeled here
    gates = sorted(cell for cell in used_cells if cell.startswith("ICG") and cell not in modeled)
    physical = sorted(cell for cell in used_cells if cell.startswith(("TAPCELL", "FILLER", "DECAP"))
                      and cell not in modeled)
    extra_models = os.path.join(work, "extra_cells.v")
    with open(extra_models, "w") as handle:
        handle.write("// Clock gates and physical-only cells\n\n")
        for cell in gates:
            handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched <= ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n\n")
        for cell in physical:
            handle.write(f"module {cell} ();\nendmodule\n\n")
    missing = sorted(set(used_cells) - modeled - set(gates) - set(physical) - {"fakeram7_64x256", "fakeregfile_64x64"})
    if missing:
        fail(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")
    say(f"cell models: {len(modeled)} from Liberty, {len(gates)} clock gates ({' '.join(gates)}), "
        f"{len(physical)} physical-only")
    return [models, extra_models]


# Testbench include of the chains
def write_chain_include(chains, path):
    longest = max(chain["length"] for chain in chains.values())
    lines = ["// Scan chains of the netlist under test", ""]
    lines.append(f"localparam int MAX_LENGTH = {longest};")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAINS))
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    polarities = ", ".join("1'b1" if chains[index]["output_inverted"] else "1'b0" for index in range(CHAINS))
    lines.append(f"localparam bit OUTPUT_INVERTED [CHAINS] = '{{{polarities}}};")
    clocks = ", ".join("1'b1" if chains[index]["clock"] == "pclk" else "1'b0" for index in range(CHAINS))
    lines.append(f"localparam bit ON_PCLK [CHAINS] = '{{{clocks}}};")
    lines.append("")
    for index in range(CHAINS):
        flops = chains[index]["flops"]
        inverted = "".join("1" if flop_inverted else "0" for _, flop_inverted in reversed(flops))
        lines.append(f"localparam bit [{len(flops) - 1}:0] CHAIN_{index}_INVERTED = {len(flops)}'b{inverted};")
        lines.append(f"wire [{len(flops) - 1}:0] chain_{index}_qn;")
        for position, (name, _) in enumerate(flops):
            lines.append(f"assign chain_{index}_qn[{position}] = dut.\\{name} .QN;")
        lines.append("")
    for function, prefix in (("flop_qn", "chain_{}_qn"), ("flop_inverted", "CHAIN_{}_INVERTED")):
        lines.append(f"function automatic bit {function}(input int chain, input int position);")
        lines.append("  case (chain)")
        for index in range(CHAINS):
            lines.append(f"    {index}: return {prefix.format(index)}[position];")
        lines.append("    default: return 1'bx;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/final/mapd.v")
    parser.add_argument("--chains", default="build/cts/chains.txt")
    parser.add_argument("--work", default="build/own/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    # Inputs and tools
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library_folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    libraries = [os.path.join(library_folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}{suffix}")
                 for vt in VTS for group, date, suffix in LIBRARY_GROUPS]
    for path in [arguments.netlist, arguments.chains, TESTBENCH] + MACRO_MODELS + libraries:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    os.makedirs(arguments.work, exist_ok=True)
    say(f"netlist {arguments.netlist}, chains {arguments.chains}, seed {arguments.seed}")

    # Chains against the netlist
    chains = parse_chains(arguments.chains)
    say(f"chain list: {sum(c['length'] for c in chains.values())} flops in {CHAINS} chains")
    cells = read_netlist(arguments.netlist)
    say(f"netlist: {len(cells)} instances of {len(set(cells.values()))} cell types")
    chained = set()
    for index, chain in chains.items():
        for name, _ in chain["flops"]:
            if name not in cells:
                fail(f"chain {index}: {name} is not in the netlist")
            if not cells[name].startswith("SDF"):
                fail(f"chain {index}: {name} is a {cells[name]}, not a scan flop")
            if name in chained:
                fail(f"chain {index}: {name} is in more than one chain")
            chained.add(name)
    loose = sorted(name for name, cell in cells.items() if cell.startswith(("SDF", "DFF")) and name not in chained)
    if loose:
        fail(f"{len(loose)} flops are in no chain, for example {loose[0]}")
    say(f"every flop of the netlist is in exactly one chain ({len(chained)})")

    # Models and testbench include
    models = build_cell_models(libraries, set(cells.values()), arguments.work)
    include = os.path.join(arguments.work, "scan_shift_chains.svh")
    write_chain_include(chains, include)

    # Build, unless nothing changed since the last build
    sources = [os.path.abspath(path) for path in [TESTBENCH] + MACRO_MODELS + models + [arguments.netlist]]
    objects = os.path.join(arguments.work, "obj")
    binary = os.path.join(objects, "Vscan_shift_tb")
    stamp = os.path.join(arguments.work, "build.hash")
    key = digest(sources + [include], " ".join(sources))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        say("Verilator build is up to date")
    else:
        say(f"building with Verilator on {arguments.jobs} jobs (log in {arguments.work}/build.log)")
        if os.path.exists(stamp):
            os.remove(stamp)
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
                   "-Mdir", objects, "-I" + arguments.work, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O1"] + sources
        try:
            with open(os.path.join(arguments.work, "build.log"), "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the Verilator build took over {arguments.timeout} s")
        if result.returncode != 0 or not os.path.exists(binary):
            tail = open(os.path.join(arguments.work, "build.log")).read()[-3000:]
            fail(f"the Verilator build failed:\n{tail}")
        open(stamp, "w").write(key)
        say("build done")

    # Run and read the per-chain lines
    say("shifting")
    report = re.compile(r"^CHAIN (\d+) length (\d+) output (\S+) compared (\d+) stream_errors (\d+) "
                        r"flop_errors (\d+) (PASS|FAIL)$")
    results = {}
    last = ""
    log_path = os.path.join(arguments.work, "run.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, f"+seed={arguments.seed}"], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
            log.write(result.stdout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {arguments.timeout} s")
    for line in result.stdout.splitlines():
        if not line.strip():
            continue
        # Verilator's own closing lines start with a dash
        if not line.startswith("- "):
            last = line.strip()
        match = report.match(line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("scan:"):
            print(f"  {line}", flush=True)
            position = re.match(r"scan: chain (\d+) position (\d+) ", line)
            if position:
                chain, index = int(position.group(1)), int(position.group(2))
                print(f"    that flop is {chains[chain]['flops'][index][0]}", flush=True)
        elif line.startswith("- ") or line.startswith("BENCH"):
            pass
        else:
            print(f"  {line}", flush=True)

    # Table
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'output':>8} {'compared':>8} {'stream':>6} {'flops':>6}  result")
    for index in range(CHAINS):
        if index not in results:
            print(f"{index:>5} {'':>8} {'':>6} {'':>8} {'':>8} {'':>6} {'':>6}  no result")
            continue
        length, output, compared, stream, flops, verdict = results[index]
        print(f"{index:>5} {chains[index]['clock']:>8} {length:>6} {output:>8} {compared:>8} {stream:>6} {flops:>6}  {verdict}")
    say(f"run log in {log_path}")

    passed = (result.returncode == 0 and last == "BENCH PASS" and len(results) == CHAINS
              and all(values[-1] == "PASS" for values in results.values()))
    if not passed:
        fail(f"simulation exit {result.returncode}, last line '{last}', {len(results)} of {CHAINS} chains reported")
    print(f"scan-shift: PASS ({CHAINS} chains, {len(chained)} flops, {arguments.netlist})", flush=True)


if __name__ == "__main__":
    main()
