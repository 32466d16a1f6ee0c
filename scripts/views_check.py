"""Reads every hand-off view back once in a fresh session and compares the results with sign-off's."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "hrp_demod"
SESSION_TIMEOUT_S = 1800
# both sides give slack to the femtosecond
SLACK_TOLERANCE_NS = 0.0000015
SDC_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
    "set_timing_derate", "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_false_path",
}
MACRO_RESULTS = ("placement", "pins", "obstruction", "supply", "arcs", "input-setup", "input-hold", "output-setup",
                 "output-hold", "clock-to-output")


class CheckError(Exception):
    pass


def run(command, log, env):
    started = time.monotonic()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return code, time.monotonic() - started


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_files(views, corners, modes):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner}.lib" for corner in corners]
    names += [f"{TOP}_{corner}.spef" for corner in corners]
    names += [f"{TOP}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    return [views / name for name in names]


def sdc_lines(path):
    """Every command of a hand-off SDC is plain SDC: no source, no variable, no Tcl expression."""
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        outside_braces = re.sub(r"\{[^{}]*\}", "", text)
        if command not in SDC_COMMANDS or "$" in outside_braces or "[expr" in text:
            problems.append(f"{path.name}:{number}: {text}")
    return problems


def macro_session(args, corner, env):
    report = args.work / f"macro_{corner}.txt"
    report.unlink(missing_ok=True)
    code, seconds = run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/views_macro.tcl"],
                        args.work / f"macro_{corner}.log",
                        dict(env, CORNER=corner, REPORT=str(report)))
    results = {}
    if report.exists():
        for line in report.read_text().splitlines():
            match = re.match(r"^(\S+) (pass|FAIL) (.*)$", line)
            if not match:
                raise CheckError(f"{report.name}: unparsed line: {line}")
            results[match.group(1)] = (match.group(2) == "pass", match.group(3))
    return corner, code, seconds, results


def sta_session(args, mode, corner, env):
    report = args.work / f"sta_{mode}_{corner}.txt"
    report.unlink(missing_ok=True)
    code, seconds = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/views_sta.tcl"],
                        args.work / f"sta_{mode}_{corner}.log",
                        dict(env, MODE=mode, CORNER=corner, REPORT=str(report)))
    results = {}
    if report.exists():
        for line in report.read_text().splitlines():
            words = line.split()
            if len(words) != 7 or words[:2] != [mode, corner] or words[2] not in ("setup", "hold"):
                raise CheckError(f"{report.name}: unparsed line: {line}")
            results[words[2]] = (float(words[3]), words[4], words[5], words[6] == "1")
    return mode, corner, code, seconds, results


def signoff_figures(path, source, modes, corners):
    """Sign-off's worst setup and hold for each mode and corner, from a run on the same database."""
    if not path.exists():
        raise CheckError(f"{path} does not exist: run 'make views-signoff' on the same database first")
    report = json.loads(path.read_text())
    inputs = report.get("inputs", {})
    odb = f"{source}.odb"
    hashes = [digest for name, digest in inputs.items() if name.endswith(".odb")]
    if not hashes:
        raise CheckError(f"{path} names no database among its inputs")
    if sha256(ROOT / odb) not in hashes:
        raise CheckError(f"{path} judged another database than {odb}")
    figures = report.get("figures", {})
    found = {}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise CheckError(f"{path} has no figure {key}")
                found[(mode, corner, check)] = float(figures[key])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--source", required=True, help="the database the views were made from, without .odb")
    parser.add_argument("--signoff", required=True, type=Path, help="report.json of sign-off's slack run")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, VIEWS=str(args.views), VIEWS_SOURCE=args.source, TOP=TOP)
    failures = []
    started = time.monotonic()

    try:
        missing = [str(path) for path in view_files(args.views, args.corners, args.modes) if not path.exists()]
        if missing:
            raise CheckError(f"views missing: {', '.join(missing)}")
        signoff = signoff_figures(args.signoff, args.source, args.modes, args.corners)

        print("SDC: stand-alone form")
        for mode in args.modes:
            for corner in args.corners:
                problems = sdc_lines(args.views / f"{TOP}_{mode}_{corner}.sdc")
                print(f"  {mode} {corner}: {'pass' if not problems else 'FAIL'} ({len(problems)} lines not plain SDC)")
                for problem in problems[:10]:
                    print(f"    {problem}")
                if problems:
                    failures.append(f"sdc {mode} {corner}")

        print("\nGDS: the layout read back in KLayout against the LEF")
        if not os.environ.get("PYTHON_EXE"):
            raise CheckError("PYTHON_EXE, the Python with the klayout module, is not set")
        code, seconds = run([os.environ["PYTHON_EXE"], "scripts/views_gds.py", "--gds", str(args.views / f"{TOP}.gds"),
                             "--lef", str(args.views / f"{TOP}.lef"), "--top", TOP], args.work / "gds.log", env)
        lines = [line for line in (args.work / "gds.log").read_text().splitlines() if line.startswith("gds: ")]
        print(f"  {lines[-1][5:] if lines else 'no result'} ({seconds:.0f} s)")
        if code != 0 or not lines or not lines[-1].startswith("gds: pass"):
            failures.append(f"gds: see {args.work / 'gds.log'}")

        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            macro_jobs = [pool.submit(macro_session, args, corner, env) for corner in args.corners]
            sta_jobs = [pool.submit(sta_session, args, mode, corner, env)
                        for mode in args.modes for corner in args.corners]
            macros = [job.result() for job in macro_jobs]
            stas = [job.result() for job in sta_jobs]

        print("\nLEF and Liberty: the block as a macro in a small top (openroad)")
        clock_to_output = {}
        for corner, code, seconds, results in macros:
            print(f"  {corner} ({seconds:.0f} s)")
            if code != 0:
                failures.append(f"macro {corner}: session ended with {code}, see macro_{corner}.log")
            for name in MACRO_RESULTS:
                if name not in results:
                    failures.append(f"macro {corner}: no result {name}")
                    print(f"    {name}: FAIL (not reported)")
                    continue
                passed, detail = results[name]
                print(f"    {name}: {'pass' if passed else 'FAIL'} {detail}")
                if not passed:
                    failures.append(f"macro {corner}: {name}")
            if "clock-to-output" in results:
                match = re.search(r"([-0-9.]+) ns", results["clock-to-output"][1])
                if match:
                    clock_to_output[corner] = float(match.group(1))

        # each corner's model has its own clock-to-output, slowest at the slow corner
        ordered = [clock_to_output.get(corner) for corner in args.corners]
        distinct = len(ordered) > 1 and None not in ordered and all(a > b for a, b in zip(ordered, ordered[1:]))
        print(f"  clock-to-output of mac_valid by corner: "
              f"{', '.join(f'{c} {v}' for c, v in clock_to_output.items())}: {'pass' if distinct else 'FAIL'}")
        if not distinct:
            failures.append("Liberty: the corners' clock-to-output is not falling from slow to fast, or fewer than two "
                            "corners were read")

        print("\nSDC, netlist and SPEF in OpenSTA against sign-off's slack (ns)")
        print(f"  {'mode':6} {'corner':16} {'check':6} {'read back':>10} {'sign-off':>10} {'result':8} note")
        for mode, corner, code, seconds, results in stas:
            if code != 0:
                failures.append(f"sta {mode} {corner}: session ended with {code}, see sta_{mode}_{corner}.log")
            for check in ("setup", "hold"):
                expected = signoff[(mode, corner, check)]
                if check not in results:
                    failures.append(f"sta {mode} {corner}: no {check} figure")
                    print(f"  {mode:6} {corner:16} {check:6} {'-':>10} {expected:10.6f} FAIL")
                    continue
                slack, start, end, sram = results[check]
                equal = abs(slack - expected) <= SLACK_TOLERANCE_NS
                note = "estimate: the worst path ends at an SRAM, timed by its Liberty model" if sram else ""
                print(f"  {mode:6} {corner:16} {check:6} {slack:10.6f} {expected:10.6f} "
                      f"{'equal' if equal else 'DIFFERS':8} {note}")
                if not equal:
                    failures.append(f"sta {mode} {corner} {check}: {slack:.4f} against sign-off's {expected:.4f}")
            print(f"  {'':6} {corner:16} {seconds:.0f} s")
    except CheckError as error:
        failures.append(str(error))

    print(f"\nviews check: {len(failures)} failed, {time.monotonic() - started:.0f} s")
    for failure in failures:
        print(f"  FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
