"""Global-route parasitic estimate against extraction, path by path and net by net."""

import argparse
import csv
import os
import random
import statistics
import subprocess
import sys
from pathlib import Path


def openroad(script, env):
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", script], capture_output=True,
                            text=True, env={**os.environ, **env})
    if result.returncode:
        sys.exit(f"{script} failed with {env}\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return result.stdout


def read_paths(file):
    paths = {}
    for line in Path(file).read_text().splitlines():
        endpoint, slack, required, start, arrival, pins = line.split(",", 5)
        paths[endpoint] = {"slack": float(slack), "required": float(required), "start": float(start),
                           "arrival": float(arrival), "pins": pins.split()}
    if not paths:
        sys.exit(f"{file}: no paths")
    return paths


def read_spef(file):
    """Total capacitance (pF), summed resistance (kohm) and connected pins of every net."""
    # cap_scale and res_scale come from the header, ahead of every net
    names = {}
    nets = {}
    section = None
    net = None
    cap_unit = {"PF": 1.0, "FF": 1e-3}
    res_unit = {"KOHM": 1.0, "OHM": 1e-3}
    cap_scale = res_scale = None
    with open(file) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * cap_unit[words[2]]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * res_unit[words[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = "net"
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = {"cap": float(words[2]) * cap_scale, "res": 0.0, "pins": set()}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "map" and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key.startswith("*") and not key[1:].isdigit() and section == "map":
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                instance, _, port = words[1].rpartition(":")
                if not instance:
                    instance, port = words[1], ""
                pin = names.get(instance, instance) + ("/" + port if port else "")
                nets[net]["pins"].add(pin.replace("\\", ""))
            elif section == "*RES" and len(words) == 4:
                nets[net]["res"] += float(words[3]) * res_scale
    if not nets:
        sys.exit(f"{file}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate-db", required=True)
    parser.add_argument("--estimate-spef", required=True, help="slow corner")
    parser.add_argument("--estimate-spef-fast", required=True)
    parser.add_argument("--extracted-db", required=True)
    parser.add_argument("--extracted-spef", required=True, help="slow corner")
    parser.add_argument("--extracted-spef-fast", required=True)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--sample", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    env = {"BUILD": str(Path(args.extracted_db).parent), "TOP": "hrp_demod"}

    # worst paths after extraction, then the same endpoints on the estimate, for setup and for hold
    spef = {"extracted": {"setup": args.extracted_spef, "hold": args.extracted_spef_fast},
            "estimate": {"setup": args.estimate_spef, "hold": args.estimate_spef_fast}}
    summary = []
    extracted = {}
    for check in ("setup", "hold"):
        ext_file, est_file = out / f"{check}_extracted.csv", out / f"{check}_estimate.csv"
        openroad("scripts/path_dump.tcl", {**env, "CHECK": check, "DB": args.extracted_db,
                                            "SPEF": spef["extracted"][check],
                                            "COUNT": str(args.count), "OUT": str(ext_file)})
        ext_paths = read_paths(ext_file)
        (out / f"{check}_endpoints.txt").write_text("\n".join(ext_paths) + "\n")
        openroad("scripts/path_dump.tcl", {**env, "CHECK": check, "DB": args.estimate_db,
                                            "SPEF": spef["estimate"][check],
                                            "ENDPOINTS": str(out / f"{check}_endpoints.txt"), "OUT": str(est_file)})
        est_paths = read_paths(est_file)
        errors, shifts = [], []
        with open(out / f"{check}_paths.csv", "w", newline="") as file:
            table = csv.writer(file)
            table.writerow(["endpoint", "slack_extracted", "slack_estimate", "arrival_extracted",
                            "arrival_estimate", "error_percent"])
            for endpoint, ext in ext_paths.items():
                est = est_paths[endpoint]
                error = 100.0 * (est["arrival"] - ext["arrival"]) / ext["arrival"]
                errors.append(error)
                shifts.append(ext["slack"] - est["slack"])
                table.writerow([endpoint, ext["slack"], est["slack"], ext["arrival"], est["arrival"], f"{error:.1f}"])
        summary.append(f"{check}: {len(errors)} worst paths after extraction; estimate against extraction of the "
                       f"arrival at the endpoint: median {statistics.median(errors):+.1f}%, range "
                       f"{min(errors):+.1f}% to {max(errors):+.1f}%, {sum(abs(e) <= 10.0 for e in errors)} within "
                       f"10%; slack extracted minus estimated: median {statistics.median(shifts):+.3f} ns, range "
                       f"{min(shifts):+.3f} to {max(shifts):+.3f} ns")
        if check == "setup":
            extracted = ext_paths

    # nets on the worst paths, and a fixed sample of the others
    ext_nets = read_spef(args.extracted_spef)
    est_nets = read_spef(args.estimate_spef)
    pin_net = {pin: name for name, net in ext_nets.items() for pin in net["pins"]}
    path_nets = sorted({pin_net[pin] for path in extracted.values() for pin in path["pins"] if pin in pin_net})
    others = sorted(set(ext_nets) & set(est_nets) - set(path_nets))
    random.Random(1).shuffle(others)
    sample = sorted(others[:args.sample])
    chosen = [name for name in path_nets + sample if name in est_nets]
    (out / "nets.txt").write_text("\n".join(chosen) + "\n")
    openroad("scripts/net_lengths.tcl", {"DB": args.estimate_db, "NETS": str(out / "nets.txt"),
                                         "OUT": str(out / "lengths_estimate.csv")})
    openroad("scripts/net_lengths.tcl", {"DB": args.extracted_db, "NETS": str(out / "nets.txt"),
                                         "OUT": str(out / "lengths_extracted.csv")})
    guide = {row[0]: float(row[1]) for row in csv.reader(open(out / "lengths_estimate.csv"))}
    wire = {row[0]: float(row[2]) for row in csv.reader(open(out / "lengths_extracted.csv"))}

    ratios = {"path": {"cap": [], "res": [], "length": []}, "sample": {"cap": [], "res": [], "length": []}}
    with open(out / "nets.csv", "w", newline="") as file:
        table = csv.writer(file)
        table.writerow(["net", "class", "cap_estimate_pf", "cap_extracted_pf", "res_estimate_kohm",
                        "res_extracted_kohm", "guide_um", "wire_um"])
        for name in chosen:
            kind = "path" if name in path_nets else "sample"
            est, ext = est_nets[name], ext_nets[name]
            table.writerow([name, kind, est["cap"], ext["cap"], f"{est['res']:.5f}", f"{ext['res']:.5f}",
                            guide[name], wire[name]])
            if est["cap"] > 0:
                ratios[kind]["cap"].append(ext["cap"] / est["cap"])
            if est["res"] > 0:
                ratios[kind]["res"].append(ext["res"] / est["res"])
            if guide[name] > 0:
                ratios[kind]["length"].append(wire[name] / guide[name])

    lines = summary
    rows = list(csv.DictReader(open(out / "nets.csv")))
    for kind in ("path", "sample"):
        for low, high in ((0, 50), (50, 200), (200, 600), (600, float("inf"))):
            band = [row for row in rows if row["class"] == kind and low <= float(row["wire_um"]) < high
                    and float(row["cap_estimate_pf"]) > 0 and float(row["res_estimate_kohm"]) > 0]
            if band:
                lines.append(f"nets ({kind}, routed {low} to {high} um): {len(band)}, extracted over estimate: "
                             f"capacitance {statistics.median(float(r['cap_extracted_pf']) / float(r['cap_estimate_pf']) for r in band):.2f}, "
                             f"resistance {statistics.median(float(r['res_extracted_kohm']) / float(r['res_estimate_kohm']) for r in band):.2f}, "
                             f"wire over guide {statistics.median(float(r['wire_um']) / max(float(r['guide_um']), 1e-9) for r in band):.2f}")
    for kind, values in ratios.items():
        for measure, series in values.items():
            if series:
                lines.append(f"nets ({kind}, {measure}, extracted over estimate): {len(series)} nets, median "
                             f"{statistics.median(series):.2f}, quartiles "
                             f"{statistics.quantiles(series, n=4)[0]:.2f} to {statistics.quantiles(series, n=4)[2]:.2f}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
