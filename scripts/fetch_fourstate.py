#!/usr/bin/env python3
"""Four-state simulation of the window fetch in Icarus: no window row and no control output may be unknown
after reset, over eight frames whose windows take every rotation."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "fetch_fourstate_tb"
KIT_MODELS = ROOT / "tb/kit_models.sv"
ICARUS_FLAGS = ["-g2012", "-gsupported-assertions", "-DFUNCTIONAL"]
UNITS = ["hrp_pkg.sv", "clock_gate.sv", "window_fetch.sv"]
SUMMARY = re.compile(r"^FETCH windows (\d+) rows (\d+) unknown_rows (\d+) unknown_controls (\d+) rotations ([01]{8})$",
                     re.MULTILINE)
VERDICT = re.compile(r"^FOURSTATE (PASS|FAIL)$", re.MULTILINE)
WINDOWS = 400
ROWS = 6 * WINDOWS
TIMEOUT_S = 300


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description that names the RTL files")
    parser.add_argument("--bench", default="tb/fetch_fourstate_tb.sv")
    parser.add_argument("--out", default="build/checks/fetch_fourstate")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    log = out / "run.log"
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        files = sources(ROOT / args.design, ROOT / args.bench)
        image = out / "fetch.vvp"
        image.unlink(missing_ok=True)
        compile_log = out / "compile.log"
        code = run(["iverilog", *ICARUS_FLAGS, "-o", image, "-s", BENCH_TOP, *files], compile_log)
        if code != 0 or not image.exists():
            raise CheckError(f"iverilog exit {code} (log in {compile_log})")
        code = run(["vvp", "-n", image], log)
    except CheckError as error:
        print(f"fetch_fourstate: FAIL: {error}")
        return 1

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("ERROR", "UNKNOWN", "FETCH first")):
            print(f"fetch_fourstate: {line}")
    summary = SUMMARY.search(text)
    verdict = VERDICT.search(text)
    if code != 0 or summary is None or verdict is None:
        print(f"fetch_fourstate: FAIL: no summary or verdict in {log} (exit {code})")
        return 1
    windows, rows, unknown_rows, unknown_controls = (int(value) for value in summary.groups()[:4])
    rotations = summary.group(5)
    print(f"fetch_fourstate: {windows} windows, {rows} rows, {unknown_rows} rows with an unknown sample, "
          f"{unknown_controls} cycles with an unknown control output, rotations {rotations}")
    if (verdict.group(1) != "PASS" or unknown_rows or unknown_controls or rotations != "1" * 8
            or windows != WINDOWS or rows != ROWS):
        print(f"fetch_fourstate: FAIL (log in {log})")
        return 1
    print("fetch_fourstate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
