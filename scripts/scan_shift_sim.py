#!/usr/bin/env python3
"""Shift simulation of every scan chain of a database with scan: each scan_out must repeat its scan_in
exactly the chain's length later."""

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from cell_models import ModelError, liberty_models, sram_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAINS = 8

PHYSICAL_CELL = re.compile(r"(fill|decap|tap|antenna|diode)", re.IGNORECASE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.MULTILINE)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")
MULTIDRIVEN = re.compile(r"^%Warning-MULTIDRIVEN: (\S+?):\d+:\d+: (.*)$", re.MULTILINE)

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-assign", "unique",
                   "--x-initial", "unique", "-O1"]

# verilator is two-state, so each run starts from a different initial state: a scan_out bit that
# depends on anything but the chain (an unknown in four-state terms) then mismatches in one of them
INITIAL_STATES = [("zeros", ["+verilator+rand+reset+0"]), ("ones", ["+verilator+rand+reset+1"]),
                  ("random", ["+verilator+rand+reset+2"])]

WRITE_TIMEOUT_S = 600
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 900


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def tail(path, lines=15):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])


def read_chains(path):
    """Clock and ordered register names of each chain, as the stitching wrote them."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                raise CheckError(f"{path}:{number}: expected 'chain N CLOCK LENGTH', read '{line}'")
            current = int(fields[1])
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} is listed twice")
            chains[current] = {"clock": fields[2], "length": int(fields[3]), "registers": []}
        elif current is None:
            raise CheckError(f"{path}:{number}: register before the first chain line")
        else:
            chains[current]["registers"].append(line.replace("\\", ""))
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path}: no chain {', '.join(map(str, missing))}")
    for chain, entry in chains.items():
        if entry["length"] < 1 or entry["length"] != len(entry["registers"]):
            raise CheckError(f"{path}: chain {chain} has length {entry['length']} and lists "
                             f"{len(entry['registers'])} registers")
    return chains


def write_netlist(database, out):
    """A copy of the database, and its netlist from OpenROAD."""
    copy = out / "scan.odb"
    shutil.copyfile(database, copy)
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    code = run(["openroad", "-exit", "-no_init", "-threads", "1", script], out / "write_netlist.log",
               WRITE_TIMEOUT_S)
    if code != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {database}:\n{tail(out / 'write_netlist.log')}")
    return netlist


def netlist_cells(netlist):
    text = Path(netlist).read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        end = text.find(");", match.end())
        instances.append((match.group(1), match.group(2).lstrip("\\"), PIN.findall(text[match.end():end])))
    return instances


def cell_models(instances, out):
    """Cell and SRAM models, and empty physical cells."""
    models, defined = liberty_models(out, "scripts/scan_shift_sim.py")
    physical = {}
    macros = set()
    for cell, _, pins in instances:
        if cell in defined:
            continue
        if cell.startswith("RM_IHPSG13_"):
            macros.add(cell)
        elif PHYSICAL_CELL.search(cell):
            physical.setdefault(cell, set()).update(pins)
        else:
            raise CheckError(f"cell {cell} has no model")
    stubs = out / "physical_cells.v"
    lines = ["// generated by scripts/scan_shift_sim.py"]
    for cell, pins in sorted(physical.items()):
        lines.append(f"module {cell} ({', '.join(f'input {pin}' for pin in sorted(pins))});\nendmodule")
    stubs.write_text("\n".join(lines) + "\n")
    return [*models, stubs, *sram_models(macros)]


def write_patterns(path, cycles, seed):
    """One pseudo-random bit stream for each chain, drawn from its own generator."""
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(seed * 1000 + chain)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(path, "w") as handle:
        handle.write("// generated by scripts/scan_shift_sim.py\n")
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")
    return streams


def build(sources, out, threads):
    obj = out / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(threads), "--Mdir", obj, "-o", "bench",
               "--top-module", BENCH_TOP, *sources]
    started = time.monotonic()
    code = run(command, out / "build.log", BUILD_TIMEOUT_S)
    if code is None:
        raise CheckError(f"the Verilator build timed out after {BUILD_TIMEOUT_S} s")
    if code != 0 or not (obj / "bench").exists():
        raise CheckError(f"the Verilator build failed:\n{tail(out / 'build.log')}")
    return obj / "bench", time.monotonic() - started


def multiple_drivers(log, netlist):
    """Netlist signals that Verilator found driven more than once; a four-state simulator resolves each
    disagreement between their drivers to an unknown, while Verilator silently picks one."""
    signals = []
    for path, message in MULTIDRIVEN.findall(Path(log).read_text(errors="replace")):
        if Path(path).resolve() != Path(netlist).resolve():
            continue
        name = re.search(r"signal '([^']+)'", message)
        bit = re.search(r"Bit \[(\d+)\]", message)
        if name:
            signals.append(f"{name.group(1)}[{bit.group(1)}]" if bit else name.group(1))
    return signals


def simulate(binary, name, plusargs, patterns, cycles, seed, out):
    trace = out / f"trace_{name}.txt"
    trace.unlink(missing_ok=True)
    log = out / f"run_{name}.log"
    command = [binary, f"+verilator+seed+{seed}", *plusargs, f"+patterns={patterns}", f"+trace={trace}",
               f"+cycles={cycles}"]
    started = time.monotonic()
    code = run(command, log, RUN_TIMEOUT_S)
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if code is None:
        return {"error": f"timed out after {RUN_TIMEOUT_S} s", "seconds": seconds}
    if code != 0 or f"SCAN DONE {cycles} cycles" not in text or not trace.exists():
        problems = [line for line in text.splitlines() if "FAIL" in line or "%Error" in line]
        return {"error": problems[0] if problems else f"exit {code} without SCAN DONE", "seconds": seconds}
    rows = [line.split() for line in trace.read_text().splitlines() if line.strip()]
    return {"error": None, "rows": rows, "seconds": seconds}


def measured_delay(inputs, outputs, window=256):
    """The delay at which scan_out repeats scan_in over the last cycles, if there is one."""
    cycles = len(outputs)
    for delay in range(1, cycles):
        start = max(delay, cycles - window)
        if cycles - start < 64:
            break
        if all(outputs[k] == inputs[k - delay] for k in range(start, cycles)):
            return delay
    return None


def judge_chain(inputs, observed, applied, length):
    cycles = len(observed)
    if applied != [str(bit) for bit in inputs]:
        return "the bench did not apply the pattern"
    unknown = [k for k in range(length, cycles) if observed[k] not in "01"]
    if unknown:
        return f"scan_out is {observed[unknown[0]]} at cycle {unknown[0]}"
    outputs = [int(bit) if bit in "01" else None for bit in observed]
    wrong = [k for k in range(length, cycles) if outputs[k] != inputs[k - length]]
    if not wrong:
        return None
    delay = measured_delay(inputs, outputs)
    found = f"scan_out repeats scan_in after {delay} cycles" if delay else "scan_out follows no delay of scan_in"
    return f"{len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}; {found}"


def judge(streams, chains, result, cycles):
    """A verdict for each chain from one run's trace."""
    if result["error"]:
        return {chain: result["error"] for chain in range(CHAINS)}
    rows = result["rows"]
    if len(rows) != cycles:
        return {chain: f"trace holds {len(rows)} of {cycles} cycles" for chain in range(CHAINS)}
    verdicts = {}
    for chain in range(CHAINS):
        applied = [row[0][CHAINS - 1 - chain] for row in rows]
        observed = [row[1][CHAINS - 1 - chain] for row in rows]
        verdicts[chain] = judge_chain(streams[chain], observed, applied, chains[chain]["length"])
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/6_final.odb",
                        help="database with scan chains (build/flow/4_cts.odb before routing)")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --db")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--extra", type=int, default=512, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = max(1, args.threads)
    started = time.monotonic()

    try:
        tools = ["yosys", "verilator"] + ([] if args.netlist else ["openroad"])
        for tool in tools:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        chains_file = ROOT / args.chains
        if not chains_file.exists():
            raise CheckError(f"the chain file {chains_file} does not exist")
        # the flow may rewrite both while this runs, so work from copies taken together
        chains_copy = out / "scan_chains.txt"
        shutil.copyfile(chains_file, chains_copy)
        chains = read_chains(chains_copy)

        if args.netlist:
            netlist = ROOT / args.netlist
            if not netlist.exists():
                raise CheckError(f"the netlist {netlist} does not exist")
            source = netlist
        else:
            database = ROOT / args.db
            if not database.exists():
                raise CheckError(f"the database {database} does not exist")
            netlist = write_netlist(database, out)
            source = database
        instances = netlist_cells(netlist)
        names = {name for _, name, _ in instances}
        for chain in range(CHAINS):
            registers = chains[chain]["registers"]
            absent = [name for name in registers if name not in names]
            if absent:
                raise CheckError(f"chain {chain}: {len(absent)} listed registers are not in the netlist "
                                 f"(first {absent[0]}); the chain file and the database differ")
        models = cell_models(instances, out)

        cycles = max(entry["length"] for entry in chains.values()) + args.extra
        patterns = out / "patterns.hex"
        streams = write_patterns(patterns, cycles, args.seed)

        binary, build_seconds = build([*models, netlist, BENCH], out, threads)
        shorted = multiple_drivers(out / "build.log", netlist)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, len(INITIAL_STATES))) as pool:
            jobs = {name: pool.submit(simulate, binary, name, plusargs, patterns, cycles, args.seed, out)
                    for name, plusargs in INITIAL_STATES}
            results = {name: job.result() for name, job in jobs.items()}
    except (CheckError, ModelError) as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1

    verdicts = {name: judge(streams, chains, result, cycles) for name, result in results.items()}
    print(f"scan_shift_sim: {source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}, "
          f"{len(instances)} instances, chains from {args.chains}")
    print(f"scan_shift_sim: {cycles} shift cycles at 40 ns, initial state all zeros, all ones and random; "
          f"build {build_seconds:.0f} s, runs {max(r['seconds'] for r in results.values()):.0f} s")
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'checked':>7}  result")
    failures = 0
    for chain in range(CHAINS):
        entry = chains[chain]
        problems = []
        if f"scan_out[{chain}]" in shorted:
            problems.append(f"scan_out[{chain}] has more than one driver in the netlist")
        failed = [name for name, verdict in verdicts.items() if verdict[chain] is not None]
        if failed:
            problems.append(f"{verdicts[failed[0]][chain]} ({', '.join(failed)} start)")
        elif problems:
            problems.append("the shift itself passes")
        if problems:
            failures += 1
        result = "FAIL: " + "; ".join(problems) if problems else "pass"
        checked = max(0, cycles - entry["length"])
        print(f"{chain:>5}  {entry['clock']:<8}  {entry['length']:>6}  {checked:>7}  {result}")
    others = [signal for signal in shorted if not signal.startswith("scan_out[")]
    if others:
        print(f"scan_shift_sim: FAIL: {len(others)} other netlist signals have more than one driver: "
              f"{', '.join(others[:8])}")
    print(f"scan_shift_sim: logs and traces in {out}, {time.monotonic() - started:.0f} s in all")
    if failures or others:
        print(f"scan_shift_sim: FAIL ({failures} of {CHAINS} chains)")
        return 1
    print(f"scan_shift_sim: PASS ({CHAINS} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
