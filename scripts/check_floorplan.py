"""Holds the placed design and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --settings flow/config.tcl \
        --floorplan build/flow/1_floorplan.odb --placed build/flow/3_place.odb --chains build/flow/scan_chains.txt
"""

import argparse
import re
import sys

import odb
import openroad

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.70
ASPECT = 1.5
RING_CHANNEL = (60.0, 80.0)
RING_PAIR_GAP = 20.0
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "core_clk", 5: "core_clk",
          6: "smp_clk", 7: "hclk"}
BALANCE = 0.02
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
SIDES = [
    (re.compile(r"smp_"), "west"),
    (re.compile(r"cir_"), "north"),
    (re.compile(r"mac_|h|irq$"), "east"),
    (re.compile(r"core_clk$|core_rst_n$|test_mode$|scan_"), "south"),
]

failures = []
passed = 0


def check(condition, message):
    global passed
    if condition:
        passed += 1
    else:
        failures.append(message)


def settings(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"source {path}")

    def value(name):
        return design.evalTclString(f"set {name}")

    value.keep = (tech, design)

    return value


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def utilization(block):
    core = box(block, block.getCoreArea())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_settings(value):
    check(float(value("core_utilization")) == UTILIZATION,
          f"settings: core_utilization is {value('core_utilization')}, the target is {UTILIZATION}")
    check(float(value("core_aspect")) == ASPECT,
          f"settings: core_aspect is {value('core_aspect')}, the outline is {ASPECT}:1 with its long side west")
    check(value("ring_orient_low") == "MX", f"settings: ring banks 0 to 3 are {value('ring_orient_low')}, not MX")
    check(value("ring_orient_high") == "R0", f"settings: ring banks 4 to 7 are {value('ring_orient_high')}, not R0")
    check(value("cir_orient") == "R0", f"settings: the CIR macro is {value('cir_orient')}, not R0")
    check(float(value("macro_halo")) > 0.0, "settings: macros have no keep-out")
    channel = float(value("ring_channel"))
    check(RING_CHANNEL[0] <= channel <= RING_CHANNEL[1], f"settings: ring channel {channel} um, not about 70 um")
    check(float(value("ring_pair_gap")) == RING_PAIR_GAP,
          f"settings: ring pairs {value('ring_pair_gap')} um apart, not {RING_PAIR_GAP}")
    layers = value("signal_layers").split()
    check(layers[-1] == "Metal5", f"settings: signals reach {layers[-1]}, above Metal5")
    chains = value("scan_chains").split()
    listed = {int(chains[i]): chains[i + 1] for i in range(0, len(chains), 2)}
    check(listed == CHAINS, f"settings: scan chains {listed}, expected {CHAINS}")


def check_outline(floorplan, placed):
    core = box(placed, placed.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(height / width - ASPECT) < 0.01, f"outline: core {width:.1f} x {height:.1f} um is not {ASPECT}:1 tall")
    start = utilization(floorplan)
    check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"outline: utilization at floorplan {100 * start:.1f}%, target {100 * UTILIZATION:.0f}%")
    final = utilization(placed)
    check(final <= PLACED_UTILIZATION_MAX,
          f"outline: placed utilization {100 * final:.1f}% leaves no room for the tree and hold repair")
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, utilization {100 * start:.1f}% at floorplan, "
          f"{100 * final:.1f}% placed")


def check_macros(block, value):
    core = box(block, block.getCoreArea())
    ring_master, cir_master = value("ring_master"), value("cir_master")
    halo = float(value("macro_halo"))
    banks, cir, macros = {}, [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        macros.append(inst)
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {inst.getName()} is not fixed")
        x0, y0, x1, y1 = box(block, inst.getBBox())
        check(x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3],
              f"macro {inst.getName()} leaves the core")
        if inst.getMaster().getName() == ring_master:
            match = re.search(r"bank[^0-9]*([0-9]+)", inst.getName())
            check(match is not None, f"ring macro {inst.getName()} has no bank index")
            if match:
                banks[int(match.group(1))] = inst
        elif inst.getMaster().getName() == cir_master:
            cir.append(inst)
    for i, first in enumerate(macros):
        a = box(block, first.getBBox())
        for second in macros[i + 1:]:
            b = box(block, second.getBBox())
            check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                  f"macros {first.getName()} and {second.getName()} overlap")

    check(sorted(banks) == list(range(8)), f"ring banks {sorted(banks)}, expected 0 to 7")
    channels = {}
    if sorted(banks) == list(range(8)):
        for pair in range(4):
            low, high = banks[pair], banks[pair + 4]
            check(low.getOrient() == "MX", f"ring bank {pair} is {low.getOrient()}, not MX with its pins up")
            check(high.getOrient() == "R0", f"ring bank {pair + 4} is {high.getOrient()}, not R0")
            lb, hb = box(block, low.getBBox()), box(block, high.getBBox())
            channel = hb[1] - lb[3]
            check(RING_CHANNEL[0] <= channel <= RING_CHANNEL[1],
                  f"ring pair {pair}: channel of {channel:.1f} um between banks {pair} and {pair + 4}")
            check(abs(lb[0] - core[0]) < 1.0 and abs(hb[0] - core[0]) < 1.0,
                  f"ring pair {pair} is not against the west edge")
            channels[pair] = (lb[3], hb[1])
            if pair > 0:
                below = box(block, banks[pair + 3].getBBox())
                check(abs(lb[1] - below[3] - RING_PAIR_GAP) < 1.0,
                      f"ring pairs {pair - 1} and {pair} are {lb[1] - below[3]:.1f} um apart")
        bottom = box(block, banks[0].getBBox())[1] - core[1]
        top = core[3] - box(block, banks[7].getBBox())[3]
        check(abs(top - bottom) < 8.0, f"ring column not centred: {bottom:.1f} um below, {top:.1f} um above")

    check(len(cir) == 1, f"{len(cir)} CIR macros")
    cir_box = None
    if len(cir) == 1:
        check(cir[0].getOrient() == "R0", f"CIR macro is {cir[0].getOrient()}, not R0 with its pins south")
        cir_box = box(block, cir[0].getBBox())
        check(abs(cir_box[3] - core[3]) < 1.0, "CIR macro is not against the north edge")

    keep_outs = [box(block, inst.getBBox()) for inst in macros]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        for m in keep_outs:
            if x1 > m[0] - halo and x0 < m[2] + halo and y1 > m[1] - halo and y0 < m[3] + halo:
                intruders.append(inst.getName())
                break
    check(not intruders, f"keep-outs: {len(intruders)} cells within {halo} um of a macro, such as {intruders[:3]}")
    return channels, cir_box


def side_of(block, bterm):
    die = box(block, block.getDieArea())
    pins = bterm.getBPins()
    if not pins:
        return None, None, None
    shape = pins[0].getBoxes()[0]
    x0, y0, x1, y1 = box(block, shape)
    layer = shape.getTechLayer().getName()
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get), layer, (x0, y0, x1, y1)


def check_pins(block, channels, cir_box):
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            check(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        side, layer, shape = side_of(block, bterm)
        check(side is not None, f"pin {name} is not placed")
        if side is None:
            continue
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}, outside Metal1 to Metal5")
        expected = next((edge for pattern, edge in SIDES if pattern.match(name)), None)
        check(expected is not None, f"pin {name} has no assigned side")
        check(expected is None or side == expected, f"pin {name} on the {side} edge, not {expected}")
        bit = re.fullmatch(r"smp_data\[(\d+)\]", name)
        if bit and channels:
            low, high = channels[int(bit.group(1)) // 16]
            check(low <= shape[1] and shape[3] <= high,
                  f"pin {name} is not at the mouth of ring channel {int(bit.group(1)) // 16}")
        if name.startswith("cir_") and cir_box:
            check(shape[2] <= cir_box[0] or shape[0] >= cir_box[2], f"pin {name} lies over the CIR macro")


def check_supply_layers(block):
    tech_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                tech_layers.add(shape.getTechLayer().getName())
    check("TopMetal2" not in tech_layers, "the power grid uses TopMetal2, which belongs to the chip")
    check({"Metal1", SUPPLY_PIN_LAYER} <= tech_layers, f"power grid layers {sorted(tech_layers)}")


def clock_root(block, iterm):
    test_mode = block.findBTerm("test_mode").getNet()
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        select = inst.findITerm("S")
        if select is not None and select.getNet() is not None and select.getNet().getId() == test_mode.getId():
            net = inst.findITerm("A0").getNet()
        elif inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def root_net(net):
    """The net behind any buffers and hold delay cells that the flow added."""
    while net is not None:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def same_net(first, second):
    return first is not None and second is not None and root_net(first).getId() == root_net(second).getId()


def check_scan(block, value, path):
    scan_masters = set(value("scan_cells").split()[1::2])
    chains, current = {}, None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = (words[2], [])
            else:
                chains[current][1].append(words[0])
    check(sorted(chains) == sorted(CHAINS), f"scan: chains {sorted(chains)}, expected {sorted(CHAINS)}")
    seen = {}
    for chain, (clock, names) in sorted(chains.items()):
        check(CHAINS.get(chain) == clock, f"scan: chain {chain} on {clock}, not {CHAINS.get(chain)}")
        source = block.findBTerm(f"scan_in[{chain}]").getNet()
        previous = None
        for name in names:
            inst = block.findInst(name)
            check(inst is not None, f"scan: chain {chain} lists {name}, which the design lacks")
            if inst is None:
                continue
            seen[name] = seen.get(name, 0) + 1
            root = clock_root(block, inst.findITerm("CLK"))
            check(root == clock, f"scan: {name} in chain {chain} is clocked by {root}, not {clock}")
            check(same_net(inst.findITerm("SCD").getNet(), source),
                  f"scan: {name} does not follow {previous or f'scan_in[{chain}]'} in chain {chain}")
            source, previous = inst.findITerm("Q").getNet(), name
        if previous:
            loads = [i for i in source.getITerms() if i.isInputSignal()]
            ends_on_first_stage = len(loads) == 1 and loads[0].getMTerm().getName() == "D" \
                and loads[0].getInst().getMaster().getName() in scan_masters and not source.getBTerms()
            check(not ends_on_first_stage, f"scan: chain {chain} ends on {previous}, which only feeds the next stage")
            scan_out = block.findBTerm(f"scan_out[{chain}]").getNet()
            reaches_port = same_net(scan_out, source)
            check(reaches_port, f"scan: chain {chain} does not reach scan_out[{chain}]")
    core = [len(chains[c][1]) for c in chains if chains[c][0] == "core_clk"]
    if core:
        check(max(core) - min(core) <= max(4, BALANCE * max(core)), f"scan: core_clk chains unbalanced, {core}")
    registers = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
    missing = [name for name in registers if name not in seen]
    check(not missing, f"scan: {len(missing)} registers in no chain, such as {missing[:3]}")
    twice = [name for name, count in seen.items() if count > 1]
    check(not twice, f"scan: registers in two places, such as {twice[:3]}")
    unscanned = [inst.getName() for inst in block.getInsts()
                 if re.match(r"sg13g2_(dfrbp|dfrbpq|dlh|dll)", inst.getMaster().getName())]
    check(not unscanned, f"scan: {len(unscanned)} registers without scan, such as {unscanned[:3]}")
    print("check_floorplan: chains " + ", ".join(f"{c}:{chains[c][0]}:{len(chains[c][1])}" for c in sorted(chains)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    value = settings(args.settings)
    check_settings(value)
    floorplan, placed = load(args.floorplan), load(args.placed)
    check_outline(floorplan, placed)
    channels, cir_box = check_macros(placed, value)
    check_pins(placed, channels, cir_box)
    check_supply_layers(placed)
    check_scan(placed, value, args.chains)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {passed} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
