#!/usr/bin/env python3
"""Runs the top-level testbench on the sky130 reference netlist and on the IHP netlist, case by case, and
compares the byte streams that reach the MAC. Exits non-zero on any difference and on any run that fails.
With --counts it prints the two instance counts side by side and runs nothing."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

SKY130_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SKY130_SRAM_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
IHP_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IHP_SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
IHP_SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Liberty gives no function for integrated clock gates, so read_liberty leaves them out.
CLOCK_GATE_MODEL = """\
module {name} (output GCLK, input CLK, input {enable}{test_port});
  reg enable_latch;
  always @(CLK or {enable}{test_term}) if (!CLK) enable_latch = {enable}{test_or};
  assign GCLK = CLK & enable_latch;
endmodule
"""
CLOCK_GATES = {
    "sky130": [("sky130_fd_sc_hd__sdlclkp_1", "GATE", "SCE"), ("sky130_fd_sc_hd__sdlclkp_2", "GATE", "SCE"),
               ("sky130_fd_sc_hd__sdlclkp_4", "GATE", "SCE"), ("sky130_fd_sc_hd__dlclkp_1", "GATE", None),
               ("sky130_fd_sc_hd__dlclkp_2", "GATE", None), ("sky130_fd_sc_hd__dlclkp_4", "GATE", None)],
    "ihp": [("sg13g2_slgcp_1", "GATE", "SCE"), ("sg13g2_lgcp_1", "GATE", None)],
}

CELL_PREFIXES = ("sky130_fd_sc_hd__", "sky130_sram_", "sg13g2_", "RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"(fill|decap|tap|antenna|diode)", re.IGNORECASE)
BUFFER_CELL = re.compile(r"^(sky130_fd_sc_hd__(clk)?buf_\d+|sg13g2_buf_\d+)$")
TIE_CELL = re.compile(r"^(sky130_fd_sc_hd__conb_1|sg13g2_tiehi|sg13g2_tielo)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.MULTILINE)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")

# the line that the bench prints for each byte taken by the MAC when given +bytes: frame, index, data, last, err
STREAM_PLUSARG = "+bytes"
STREAM_SUPPORT = '$test$plusargs("bytes")'
STREAM_LINE = re.compile(r"^BYTE (\d+) (\d+) ([0-9a-fA-F]{2}) ([01]) ([01])\s*$", re.MULTILINE)
CLOSE_LINE = re.compile(r"^frame (\d+): closed by byte (\d+) \(0x([0-9a-fA-F]{3})\)", re.MULTILINE)
COMPLETE_STATUS = {0, 2}

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "--x-assign", "unique", "--x-initial", "unique", "-O1"]
RUN_TIMEOUT_S = 3600
BUILD_TIMEOUT_S = 5400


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


def netlist_cells(path):
    """Cell name and pins of every instance of a kit cell in a flat netlist."""
    text = Path(path).read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if not cell.startswith(CELL_PREFIXES):
            continue
        end = text.find(");", match.end())
        pins = PIN.findall(text[match.end():end])
        instances.append((cell, pins))
    return instances


def instance_counts(path):
    cells = [cell for cell, _ in netlist_cells(path) if not PHYSICAL_CELL.search(cell)]
    buffers = sum(1 for cell in cells if BUFFER_CELL.match(cell))
    ties = sum(1 for cell in cells if TIE_CELL.match(cell))
    return {"with": len(cells), "without": len(cells) - buffers - ties, "buffers": buffers, "ties": ties}


def liberty_models(kit, liberty, out):
    """Cell models from the kit's Liberty, and the clock gates that it leaves out."""
    models = out / f"{kit}_cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    if run(["yosys", "-q", "-p", script], out / f"{kit}_cells.log", 600) != 0 or not models.exists():
        raise CheckError(f"yosys could not model the {kit} cells from {liberty}")
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.MULTILINE))
    gates = []
    for name, enable, test in CLOCK_GATES[kit]:
        if name in defined:
            continue
        gates.append(CLOCK_GATE_MODEL.format(name=name, enable=enable,
                                             test_port=f", input {test}" if test else "",
                                             test_term=f" or {test}" if test else "",
                                             test_or=f" | {test}" if test else ""))
    gate_file = out / f"{kit}_clock_gates.v"
    gate_file.write_text("// generated by scripts/reference_check.py\n" + "\n".join(gates))
    return [models, gate_file], defined | {name for name, _, _ in CLOCK_GATES[kit]}


def physical_stubs(netlist, defined, out, kit):
    """Empty modules for fill, tap and antenna cells that have no function in Liberty."""
    pins = {}
    for cell, cell_pins in netlist_cells(netlist):
        if cell in defined:
            continue
        if not PHYSICAL_CELL.search(cell) and not cell.startswith(("RM_IHPSG13_", "sky130_sram_")):
            raise CheckError(f"{netlist}: cell {cell} has no model")
        if PHYSICAL_CELL.search(cell):
            pins.setdefault(cell, set()).update(cell_pins)
    stub = out / f"{kit}_physical.v"
    lines = ["// generated by scripts/reference_check.py"]
    for cell, cell_pins in sorted(pins.items()):
        ports = ", ".join(f"input {pin}" for pin in sorted(cell_pins))
        lines.append(f"module {cell} ({ports});\nendmodule")
    stub.write_text("\n".join(lines) + "\n")
    return stub


def sky130_sram_models(out, macros):
    """The kit's OpenRAM models, with the per-access messages switched off."""
    files = []
    for macro in macros:
        source = SKY130_SRAM_MODELS / f"{macro}.v"
        if not source.exists():
            raise CheckError(f"no model for {macro} in {SKY130_SRAM_MODELS}")
        text = source.read_text()
        quiet = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if quiet == text:
            raise CheckError(f"{source}: VERBOSE parameter not found")
        target = out / source.name
        target.write_text(f"// generated by scripts/reference_check.py from {source}\n" + quiet)
        files.append(target)
    return files


def ihp_sram_models(macros):
    files = [IHP_SRAM_MODELS / f"{macro}.v" for macro in macros]
    files += [IHP_SRAM_MODELS / core for core in IHP_SRAM_CORES]
    for path in files:
        if not path.exists():
            raise CheckError(f"no SRAM model {path}")
    return files


def build_simulation(name, netlist, models, bench, out, threads):
    """A Verilator build of the bench on one netlist, reused while its inputs are unchanged."""
    obj = out / f"obj_{name}"
    binary = obj / "bench"
    sources = [*models, netlist, *[ROOT / f for f in bench["files"]]]
    digest = hashlib.md5(" ".join(VERILATOR_FLAGS + [bench["top"]]).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = out / f"obj_{name}.md5"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, 0.0
    if obj.exists():
        shutil.rmtree(obj)
    stamp.unlink(missing_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(threads), "--Mdir", obj, "-o", "bench",
               "--top-module", bench["top"], *sources]
    started = time.monotonic()
    code = run(command, out / f"build_{name}.log", BUILD_TIMEOUT_S)
    if code != 0 or not binary.exists():
        tail = "\n".join((out / f"build_{name}.log").read_text().splitlines()[-15:])
        raise CheckError(f"the {name} simulation did not build:\n{tail}")
    stamp.write_text(digest.hexdigest())
    return binary, time.monotonic() - started


def case_plusargs(design, case):
    for entry in design["bench"]["plusargs"]:
        if f"+test={case}" in entry.split():
            return entry.split()
    return [f"+test={case}"]


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.extend(int(word, 16) for word in line.split())
    return words


def expected_frames(case_dir):
    """Status and byte count of each frame of a case, as the case files give them."""
    frame_words = read_hex(case_dir / "frames.hex")
    expect = read_hex(case_dir / "expect.hex")
    frames = []
    position = 0
    for _ in range(frame_words[0]):
        status, count = expect[position], expect[position + 2]
        frames.append((status, count))
        position += 9 + count
    return frames


def byte_count(log_text, frames):
    """Bytes taken by the MAC: every byte of a completed frame, and each aborted frame up to its closing byte."""
    closed = {int(frame): int(index) + 1 for frame, index, _ in CLOSE_LINE.findall(log_text)}
    total = 0
    for number, (status, count) in enumerate(frames):
        if status in COMPLETE_STATUS:
            total += count
        else:
            total += closed.get(number, 0)
    return total


def run_case(binary, case, plusargs, seed, log):
    command = [binary, f"+verilator+seed+{seed}", *plusargs, STREAM_PLUSARG]
    started = time.monotonic()
    code = run(command, log, RUN_TIMEOUT_S)
    seconds = time.monotonic() - started
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    tail = [line for line in lines if not line.startswith("- ")]
    passed = (code == 0 and bool(tail) and tail[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
              and "%Error" not in text)
    if code is None:
        verdict = "time-out"
    elif passed:
        verdict = "pass"
    else:
        errors = [line for line in lines if line.startswith(("ERROR", "%Error", "BENCH FAIL"))]
        verdict = errors[0] if errors else f"exit {code}, no BENCH PASS"
    return {"passed": passed, "verdict": verdict, "text": text, "seconds": seconds,
            "stream": STREAM_LINE.findall(text), "closings": CLOSE_LINE.findall(text)}


def shorten(text, limit=70):
    return text if len(text) <= limit else text[:limit - 3] + "..."


def byte_word(entry):
    """A byte as the bench prints it, with mac_err and mac_last ahead of the data, as 0x300 is written."""
    _, _, data, last, err = entry
    return f"0x{int(err) * 0x200 + int(last) * 0x100 + int(data, 16):03x}"


def compare(case, frames, ihp, reference, streamed):
    ihp_count = len(ihp["stream"]) if streamed else byte_count(ihp["text"], frames)
    ref_count = len(reference["stream"]) if streamed else byte_count(reference["text"], frames)
    problems = []
    if not ihp["passed"]:
        problems.append(f"IHP run fails: {shorten(ihp['verdict'])}")
    if not reference["passed"]:
        problems.append(f"sky130 run fails: {shorten(reference['verdict'])}")
    if streamed:
        for index, (left, right) in enumerate(zip(ihp["stream"], reference["stream"])):
            if byte_word(left) != byte_word(right):
                problems.insert(0, f"byte {index} (frame {left[0]} byte {left[1]}): IHP {byte_word(left)}, "
                                   f"sky130 {byte_word(right)}")
                break
        else:
            if ihp_count != ref_count:
                problems.insert(0, f"byte {min(ihp_count, ref_count)}: stream lengths {ihp_count} and {ref_count}")
    else:
        if ihp_count != ref_count:
            problems.insert(0, f"byte counts {ihp_count} and {ref_count}")
        elif ihp["closings"] != reference["closings"]:
            problems.insert(0, "aborted frames closed differently")
    count = str(ihp_count) if ihp_count == ref_count else f"{ihp_count}/{ref_count}"
    return count, ("equal" if not problems else "; ".join(problems))


def count_table(counts, ihp, reference):
    return "\n".join([
        f"{'instances':<24}  {'IHP':>8}  {'sky130':>8}",
        f"{'without buffers, ties':<24}  {counts['ihp']['without']:>8}  {counts['sky130']['without']:>8}",
        f"{'with buffers, ties':<24}  {counts['ihp']['with']:>8}  {counts['sky130']['with']:>8}",
        f"netlists: IHP {ihp}, sky130 {reference}"])


def find_cases(roots, only):
    """Case folders by name, from every root in turn."""
    found = {}
    for root in roots:
        case_root = ROOT / root
        if not case_root.is_dir():
            raise CheckError(f"no case folder {root}")
        for folder in sorted(p for p in case_root.iterdir() if (p / "expect.hex").exists()):
            if folder.name in found:
                raise CheckError(f"case {folder.name} is in {found[folder.name].parent.name} and in {root}")
            found[folder.name] = folder
    if only:
        missing = sorted(set(only) - set(found))
        if missing:
            raise CheckError(f"no such case: {', '.join(missing)}")
        found = {name: folder for name, folder in found.items() if name in only}
    if not found:
        raise CheckError(f"no cases in {', '.join(roots)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="build/sky130/reference.v", help="sky130 reference netlist")
    parser.add_argument("--ihp", default="build/flow/synth.v", help="IHP netlist")
    parser.add_argument("--reference-design", default="designs/sky130.json")
    parser.add_argument("--design", default="design.json", help="the IHP design description, for the bench")
    parser.add_argument("--cases", nargs="+", default=["tests/cases", "tests/cases_schedule"])
    parser.add_argument("--only", nargs="*", help="run only these cases")
    parser.add_argument("--reference-period-ns", type=float,
                        help="core_clk period of the sky130 runs (default: the bench's own, as for IHP)")
    parser.add_argument("--counts", action="store_true", help="print the instance counts only")
    parser.add_argument("--build", default="build/sky130/check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlists = {"ihp": ROOT / args.ihp, "sky130": ROOT / args.reference}
    if args.counts:
        missing = [str(path) for path in netlists.values() if not path.exists()]
        if missing:
            print(f"reference_check: FAIL: no netlist {', '.join(missing)}")
            return 1
        counts = {name: instance_counts(path) for name, path in netlists.items()}
        if not all(count["without"] for count in counts.values()):
            print("reference_check: FAIL: a netlist holds no kit cells")
            return 1
        print(count_table(counts, args.ihp, args.reference))
        return 0

    out = (ROOT / args.build).resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = max(1, args.threads)
    clocks = {"ihp": None, "sky130": args.reference_period_ns}

    try:
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for name, path in netlists.items():
            if not path.exists():
                raise CheckError(f"the {name} netlist {path} does not exist")
        design = json.loads((ROOT / args.design).read_text())
        reference_design = json.loads((ROOT / args.reference_design).read_text())
        bench = design["bench"]
        streamed = STREAM_SUPPORT in "".join((ROOT / f).read_text() for f in bench["files"])

        folders = find_cases(args.cases, args.only)
        cases = list(folders)

        # models
        models_dir = out / "models"
        models_dir.mkdir(exist_ok=True)
        sky_cells, sky_defined = liberty_models("sky130", SKY130_LIBERTY, models_dir)
        ihp_cells, ihp_defined = liberty_models("ihp", IHP_LIBERTY, models_dir)
        models = {
            "sky130": sky_cells + sky130_sram_models(models_dir, reference_design["macros"])
            + [physical_stubs(netlists["sky130"], sky_defined, models_dir, "sky130")],
            "ihp": ihp_cells + ihp_sram_models(design["macros"])
            + [physical_stubs(netlists["ihp"], ihp_defined, models_dir, "ihp")],
        }
        counts = {name: instance_counts(path) for name, path in netlists.items()}

        # simulations, built side by side
        build_threads = max(1, threads // 2)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {name: pool.submit(build_simulation, name, netlists[name], models[name], bench, out,
                                         build_threads) for name in netlists}
            binaries = {name: future.result() for name, future in futures.items()}
        for name, (_, seconds) in binaries.items():
            built = f"built in {seconds:.0f} s" if seconds else "unchanged, not rebuilt"
            print(f"reference_check: {name} simulation {built}")

        # runs
        logs = out / "logs"
        logs.mkdir(exist_ok=True)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            for case in cases:
                plusargs = case_plusargs(design, case)
                if not any(arg.startswith("+cases=") for arg in plusargs):
                    plusargs = plusargs + [f"+cases={folders[case].parent.relative_to(ROOT)}"]
                for name in netlists:
                    clock = [f"+period_ns={clocks[name]}"] if clocks[name] else []
                    jobs[(case, name)] = pool.submit(run_case, binaries[name][0], case, plusargs + clock,
                                                     args.seed, logs / f"{case}.{name}.log")
            results = {key: job.result() for key, job in jobs.items()}
    except CheckError as error:
        print(f"reference_check: FAIL: {error}")
        return 1

    # report
    width = max(len(case) for case in cases)
    mode = "byte streams compared" if streamed else \
        f"the bench has no {STREAM_PLUSARG}: BENCH PASS and byte counts compared"
    print(f"reference_check: {len(cases)} cases, {mode}")
    for name, label in (("ihp", "IHP"), ("sky130", "sky130")):
        clock = f"core_clk at {clocks[name]} ns" if clocks[name] else "the bench's clocks"
        print(f"reference_check: {label} netlist at {clock}")
    print(f"{'case':<{width}}  {'bytes':>9}  {'IHP s':>6}  {'sky130 s':>8}  result")
    failures = 0
    for case in cases:
        frames = expected_frames(folders[case])
        ihp, reference = results[(case, "ihp")], results[(case, "sky130")]
        count, verdict = compare(case, frames, ihp, reference, streamed)
        if verdict != "equal":
            failures += 1
        print(f"{case:<{width}}  {count:>9}  {ihp['seconds']:>6.0f}  {reference['seconds']:>8.0f}  {verdict}")
    print()
    print(count_table(counts, args.ihp, args.reference))
    print(f"logs in {out / 'logs'}")
    if failures:
        print(f"reference_check: FAIL ({failures} of {len(cases)} cases)")
        return 1
    print(f"reference_check: PASS ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
