#!/usr/bin/env python3
"""Four-state simulation in Icarus: after each reset has acted, no control output may be unknown. Runs the RTL
of the design description, or the synthesized netlist with cell models where Icarus cannot compile the RTL."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from cell_models import ModelError, liberty_models, sram_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/fourstate_tb.sv"
BENCH_TOP = "fourstate_tb"
KIT_MODELS = ROOT / "tb/kit_models.sv"
ICARUS_FLAGS = ["-g2012", "-gsupported-assertions", "-DFUNCTIONAL"]
ICARUS_MESSAGE = re.compile(r"^(\S+?):(\d+): (?:error: |sorry: )?(.*)$", re.MULTILINE)
SUMMARY_LINE = re.compile(r"^UNKNOWNS (\S+) (\d+), first (.*)$", re.MULTILINE)
OUTPUTS = ["mac_valid", "mac_last", "mac_err", "hreadyout", "hresp", "irq", "smp_overflow", "scan_out", "hrdata"]
COMPILE_TIMEOUT_S = 900
RUN_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def compile_bench(name, sources, out):
    """An Icarus build of the bench, and the messages that stopped it, if any."""
    image = out / f"{name}.vvp"
    image.unlink(missing_ok=True)
    log = out / f"compile_{name}.log"
    code = run(["iverilog", *ICARUS_FLAGS, "-o", image, "-s", BENCH_TOP, *sources], log, COMPILE_TIMEOUT_S)
    if code is None:
        raise CheckError(f"iverilog timed out after {COMPILE_TIMEOUT_S} s on the {name}")
    if code == 0 and image.exists():
        return image, []
    text = log.read_text(errors="replace")
    stops = [f"{Path(path).resolve().relative_to(ROOT) if Path(path).resolve().is_relative_to(ROOT) else path}"
             f":{line}: {message}" for path, line, message in ICARUS_MESSAGE.findall(text)
             if "constant selects in always_" not in message]
    return None, stops or [f"iverilog exit {code} (log in {log})"]


def netlist_sources(netlist, design, out):
    """A copy of the netlist, which the flow may rewrite, with cell and SRAM models."""
    copy = out / "synth.v"
    shutil.copyfile(netlist, copy)
    models, defined = liberty_models(out, "scripts/fourstate_sim.py")
    cells = set(re.findall(r"^\s*(sg13g2_\w+)\s", copy.read_text(), re.MULTILINE))
    missing = sorted(cells - defined)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    return [*models, *sram_models(design["macros"]), copy, BENCH]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/flow/synth.v",
                        help="synthesized netlist, simulated where Icarus cannot compile the RTL")
    parser.add_argument("--netlist-only", action="store_true", help="skip the RTL")
    parser.add_argument("--case", default="tests/cases/basic", help="CIR and beats of the stimulus")
    parser.add_argument("--out", default="build/checks/fourstate")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        design_file = ROOT / args.design
        if not design_file.exists():
            raise CheckError(f"the design description {design_file} does not exist")
        design = json.loads(design_file.read_text())
        case = ROOT / args.case
        for name in ("cir.hex", "samples.hex"):
            if not (case / name).exists():
                raise CheckError(f"the stimulus file {case / name} does not exist")

        image = None
        if not args.netlist_only:
            rtl = [ROOT / path for path in design["files"]]
            absent = [str(path) for path in rtl if not path.exists()]
            if absent:
                raise CheckError(f"RTL files missing: {', '.join(absent)}")
            image, stops = compile_bench("rtl", [KIT_MODELS, *sram_models(design["macros"]), *rtl, BENCH], out)
            if image:
                subject = f"RTL of {args.design} with {KIT_MODELS.relative_to(ROOT)}"
            else:
                print("fourstate_sim: Icarus cannot compile the RTL:")
                for stop in stops:
                    print(f"  {stop}")
        if image is None:
            netlist = ROOT / args.netlist
            if not netlist.exists():
                raise CheckError(f"the netlist {netlist} does not exist")
            print(f"fourstate_sim: simulating {args.netlist} with cell models from the kit's Liberty instead")
            image, stops = compile_bench("netlist", netlist_sources(netlist, design, out), out)
            if image is None:
                raise CheckError("Icarus cannot compile the netlist:\n  " + "\n  ".join(stops))
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))
            subject = f"{args.netlist} (written {stamp}) with cell models"

        log = out / "run.log"
        code = run(["vvp", "-n", image, f"+case={case}"], log, RUN_TIMEOUT_S)
        if code is None:
            raise CheckError(f"the simulation timed out after {RUN_TIMEOUT_S} s")
    except (CheckError, ModelError) as error:
        print(f"fourstate_sim: FAIL: {error}")
        return 1

    text = log.read_text(errors="replace")
    unknowns = {name: (int(count), first) for name, count, first in SUMMARY_LINE.findall(text)}
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    verdict = re.search(r"^FOURSTATE (PASS|FAIL)", text, re.MULTILINE)
    print(f"fourstate_sim: {subject}, stimulus from {args.case}")
    print(f"{'output':<14}  {'unknown':>7}  first")
    for output in OUTPUTS + sorted(set(unknowns) - set(OUTPUTS)):
        count, first = unknowns.get(output, (0, ""))
        print(f"{output:<14}  {count:>7}  {first}")
    for line in errors:
        print(f"fourstate_sim: {line}")
    print(f"fourstate_sim: log in {log}, {time.monotonic() - started:.0f} s in all")
    if code != 0 or verdict is None:
        print(f"fourstate_sim: FAIL: the simulation ended without a verdict (exit {code})")
        return 1
    if unknowns or errors or verdict.group(1) != "PASS":
        print(f"fourstate_sim: FAIL (unknown samples {sum(count for count, _ in unknowns.values())}, "
              f"errors {len(errors)})")
        return 1
    print("fourstate_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
