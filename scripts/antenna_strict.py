import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# A diode is counted only where it joins the gate at the layer being judged. The kit's deck takes any diode
# on the whole net, so a driver that only a higher metal reaches still protects the gate in its eyes.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(pdk_root, path):
    source = os.path.join(pdk_root, "ihp-sg13g2", DECK)
    with open(source) as file:
        text = file.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"antenna-strict: {source} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)

    # the deck finds its layer definitions beside itself
    old = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old) != 1:
        sys.exit(f"antenna-strict: {source} sets script_dir other than expected")
    text = text.replace(old, f"script_dir = '{os.path.dirname(source)}'")
    with open(path, "w") as file:
        file.write(text)


def write_bad_input(path, pdk_root):
    import klayout.db as db

    cells = db.Layout()
    cells.read(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("antenna_bad")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(cells.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # a 55 x 60 um Metal1 plate on the inverter's input, whose driver joins it only through Metal2
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(-5000, 1520, 625, 1850))
    top.shapes(metal1).insert(db.Box(-60000, -30000, -5000, 30000))
    driver = layout.create_cell("sg13g2_inv_4")
    driver.copy_tree(cells.cell("sg13g2_inv_4"))
    top.insert(db.CellInstArray(driver.cell_index(), db.Trans(-75000, 0)))
    via1 = layout.layer(19, 0)
    top.shapes(via1).insert(db.Box(-72700, 1600, -72510, 1790))
    top.shapes(via1).insert(db.Box(-50100, 1600, -49910, 1790))
    top.shapes(layout.layer(10, 0)).insert(db.Box(-72750, 1500, -49860, 1900))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="IHP antenna rules with diodes counted only where they join.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad-input", action="store_true", help="judge a made-up inverter with a plate instead")
    args = parser.parse_args()

    # klayout takes relative paths from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    pdk_root = os.environ["PDK_ROOT"]
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    write_deck(pdk_root, deck)
    if args.bad_input:
        write_bad_input(args.gds, pdk_root)

    report = os.path.join(args.work, f"{args.top}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.work, f"{args.top}.log")
    with open(log, "w") as file:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd",
                                 f"topcell={args.top}", "-rd", f"report={report}"], stdout=file,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"antenna-strict: klayout ended with {result.returncode}, see {log}")
    if not os.path.exists(report):
        sys.exit(f"antenna-strict: klayout wrote no report, see {log}")

    root = ElementTree.parse(report).getroot()
    rules = [category.find("name").text.strip("'") for category in root.findall("categories/category")]
    if not rules:
        sys.exit(f"antenna-strict: {report} names no rule")
    hits = Counter(item.find("category").text.strip("'") for item in root.findall("items/item"))
    for rule in rules:
        if hits[rule]:
            print(f"antenna-strict: {rule} {hits[rule]}")
    print(f"antenna-strict: {sum(hits.values())} violations of {len(rules)} rules in {args.gds}")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
