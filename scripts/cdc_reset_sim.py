#!/usr/bin/env python3
"""Timed simulation of the register crossings (reg_cdc with the kit cell models) through short resets of one
domain, with the synchronizers' inputs arriving at once and 7.5 ns late: no side may load a held value within the
crossing's 8 ns after it changed, no value taken may be left unloaded, and both copies must stay within 1 us."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "reg_cdc_tb"
KIT_MODELS = ROOT / "tb/kit_models.sv"
ICARUS_FLAGS = ["-g2012", "-gsupported-assertions", "-DFUNCTIONAL"]
UNITS = ["hrp_pkg.sv", "clock_gate.sv", "sync_cell.sv", "reset_sync.sv", "reg_cdc.sv"]
SWEEPS = ["core_rst_n/status", "core_rst_n/config", "hresetn/status", "hresetn/config"]
POINTS = 2200
# delays of every synchronizer input, each below the crossings' 8 ns and the shortest period
INPUT_DELAYS_NS = [None, 7.5]
SWEEP_LINE = re.compile(r"^CDC sweep (\S+) points (\d+) failed (\d+) status_close (\d+) status_lost (\d+) "
                        r"config_close (\d+) config_lost (\d+) stalls (\d+) lags (\d+) closest (\S+)$", re.MULTILINE)
WIDTH_LINE = re.compile(r"^CDC width (\S+) (\S+) ns: (\d+) of (\d+) offsets fail$", re.MULTILINE)
DELAY_LINE = re.compile(r"^CDC synchronizer input delay (\S+) ns$", re.MULTILINE)
LOADS_LINE = re.compile(r"^CDC status loads (\d+) configuration loads (\d+) errors (\d+)$", re.MULTILINE)
VERDICT = re.compile(r"^CDC (PASS|FAIL)$", re.MULTILINE)
TIMEOUT_S = 900


class CheckError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            return subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {TIMEOUT_S} s (log in {log})")


def sources(design_file, bench):
    if not design_file.exists():
        raise CheckError(f"the design description {design_file} does not exist")
    files = json.loads(design_file.read_text())["files"]
    chosen = []
    for unit in UNITS:
        found = [ROOT / path for path in files if Path(path).name == unit]
        if len(found) != 1:
            raise CheckError(f"{design_file.name} lists {len(found)} files named {unit}")
        chosen += found
    for path in [KIT_MODELS, *chosen, bench]:
        if not path.exists():
            raise CheckError(f"{path} does not exist")
    return [KIT_MODELS, *chosen, bench]


def simulate(files, delay, out):
    """Log of one run, compiled with the given synchronizer input delay."""
    name = "delay0" if delay is None else f"delay{delay}"
    image = out / f"{name}.vvp"
    image.unlink(missing_ok=True)
    compile_log = out / f"compile_{name}.log"
    defines = [] if delay is None else [f"-DFLOP_INPUT_DELAY={delay}"]
    code = run(["iverilog", *ICARUS_FLAGS, *defines, "-o", image, "-s", BENCH_TOP, *files], compile_log)
    if code != 0 or not image.exists():
        raise CheckError(f"iverilog exit {code} (log in {compile_log})")
    log = out / f"{name}.log"
    return log, run(["vvp", "-n", image], log)


def judge(log, code, delay):
    """Prints the run's table; True when it passes."""
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("ERROR"):
            print(f"cdc_reset_sim: {line}")
    sweeps = {match[0]: match[1:] for match in SWEEP_LINE.findall(text)}
    loads = LOADS_LINE.search(text)
    verdict = VERDICT.search(text)
    shown = DELAY_LINE.search(text)
    wanted = 0.0 if delay is None else delay
    if code != 0 or sorted(sweeps) != sorted(SWEEPS) or loads is None or verdict is None or shown is None:
        print(f"cdc_reset_sim: FAIL: the log {log} lacks a sweep summary or the verdict (exit {code})")
        return False
    if float(shown.group(1)) != wanted:
        print(f"cdc_reset_sim: FAIL: the log {log} shows an input delay of {shown.group(1)} ns, not {wanted}")
        return False

    passed = verdict.group(1) == "PASS" and int(loads.group(3)) == 0
    print(f"cdc_reset_sim: synchronizer inputs {wanted} ns late; per reset and request: points, points failing, "
          f"status loads within 8 ns and snapshots lost, configuration loads within 8 ns and copies lost, "
          f"stalls, lags over 1 us, closest load (ns)")
    for name in SWEEPS:
        counts = [int(value) for value in sweeps[name][:8]]
        closest = sweeps[name][8]
        print(f"cdc_reset_sim: {name:<18} {counts[0]:>5} {counts[1]:>5}   {counts[2]:>4} {counts[3]:>4}   "
              f"{counts[4]:>4} {counts[5]:>4}   {counts[6]:>4} {counts[7]:>4}   "
              f"{closest if float(closest) >= 0 else '-'}")
        if counts[0] != POINTS or any(counts[1:]):
            passed = False
    for name, width, count, offsets in WIDTH_LINE.findall(text):
        print(f"cdc_reset_sim: {name} reset {width} ns wide fails at {count} of {offsets} offsets")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description that names the RTL files")
    parser.add_argument("--bench", default="tb/reg_cdc_tb.sv")
    parser.add_argument("--out", default="build/checks/cdc_reset")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    passed = True
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        files = sources(ROOT / args.design, ROOT / args.bench)
        for delay in INPUT_DELAYS_NS:
            log, code = simulate(files, delay, out)
            passed = judge(log, code, delay) and passed
    except CheckError as error:
        print(f"cdc_reset_sim: FAIL: {error}")
        return 1
    if not passed:
        print(f"cdc_reset_sim: FAIL (logs in {out})")
        return 1
    print("cdc_reset_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
