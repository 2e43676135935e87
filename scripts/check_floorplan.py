#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

LEVELS = {
    "tile": {
        "design": "xattn_tile",
        "utilization": 0.58,
        "aspect": 1.5,
        "aspect_tolerance": 0.1,
        "pin_edge": "north",
        "pin_order": "flow/xattn_top/tile_pin_order.csv",
        "centre_pin": "clk_core",
        "chains": 4,
        "scan_enable": "scan_en",
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "macros": {},
    },
    "top": {
        "design": "xattn_top",
        "utilization": 0.52,
        "aspect": 3.5,
        "aspect_tolerance": 0.2,
        "pin_edge": "south",
        "pin_order": None,
        "centre_pin": "clk_core",
        "chains": 17,
        "unscanned": r"u_(core|apb)_reset\.",
        "chain_clocks": ["clk_core"] * 16 + ["pclk"],
        "scan_enable": "scan_en",
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "supply_pins_only": False,
        "supply_top_layer": "M9",
        "tile": "xattn_tile",
        "tiles": 16,
        "channel": 12.0,
        "macros": {"fakeram7_256x256": 8, "fakeram7_256x32": 4},
    },
}

SETTINGS = {
    "tile": {
        "MAX_ROUTING_LAYER": "top_layer",
        "TILE_UTILIZATION": "utilization",
        "TILE_ASPECT": "aspect",
        "SCAN_CHAINS": "chains",
    },
    "top": {
        "MAX_ROUTING_LAYER": "top_layer",
        "TOP_CHANNEL": "channel",
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FOLLOW_CELLS = re.compile(r"^(BUF|INV|HB)")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failures.append(item)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"^\s*include\s+(.+?)\s*$", line)
            if included:
                for name in included.group(1).split():
                    settings.update(read_settings(os.path.join(os.path.dirname(path), os.path.basename(name))))
                continue
            match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, level, target, config_path):
    settings = read_settings(config_path)
    for name, key in SETTINGS[level].items():
        if name not in settings:
            report.check(False, f"setting {name}", f"not set in {config_path}")
            continue
        value = settings[name]
        wanted = target[key]
        same = value == wanted if isinstance(wanted, str) else abs(float(value) - wanted) < 1e-9
        report.check(same, f"setting {name}", f"{value}, target {wanted}")


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def check_area(report, block, target):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    cell_area = 0.0
    outside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL_CELLS.match(master.getName()):
            continue
        cell_area += um(master.getWidth(), block) * um(master.getHeight(), block)
        # Global placement leaves cells unlegalized, and an edge cell may
        # overhang the core by part of its width, so its centre is judged.
        box = inst.getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        if centre_x < core.xMin() or centre_y < core.yMin() or centre_x > core.xMax() or centre_y > core.yMax():
            outside.append(inst.getName())
    utilization = cell_area / core_area
    report.check(utilization <= target["utilization"], "utilization",
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2, target at most {100 * target['utilization']:.0f}%")
    aspect = die.dx() / die.dy()
    report.check(abs(aspect - target["aspect"]) <= target["aspect_tolerance"], "aspect",
                 f"{um(die.dx(), block):.2f} x {um(die.dy(), block):.2f} um, {aspect:.2f}:1")
    report.check(not outside, "keep-outs", f"{len(outside)} cells outside the core {outside[:3]}")


def expand_pin_order(path):
    names = []
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["msb"] == "":
                names.append(row["port"])
            else:
                names.extend(f"{row['port']}[{bit}]" for bit in range(int(row["lsb"]), int(row["msb"]) + 1))
    return names


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins(report, block, target, root):
    die = block.getDieArea()
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    if target["pin_order"]:
        order = expand_pin_order(os.path.join(root, target["pin_order"]))
        report.check(set(order) == set(bterms), "pin list",
                     f"{len(order)} in the table, {len(bterms)} signal pins, differing {sorted(set(order) ^ set(bterms))[:4]}")
    else:
        order = sorted(bterms, key=lambda name: pin_box(bterms[name]).xMin() if pin_box(bterms[name]) else 0)
    off_edge = []
    above_top = []
    places = []
    top_index = LAYERS.index(target["top_layer"])
    for name in order:
        bterm = bterms.get(name)
        box = pin_box(bterm) if bterm else None
        if box is None:
            off_edge.append(name)
            continue
        edge_ok = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[target["pin_edge"]]
        if not edge_ok:
            off_edge.append(name)
        if LAYERS.index(box.getTechLayer().getName()) > top_index:
            above_top.append(name)
        places.append((name, (box.xMin() + box.xMax()) / 2))
    report.check(not off_edge, "pin side", f"{len(off_edge)} pins off the {target['pin_edge']} edge {off_edge[:4]}")
    report.check(not above_top, "pin layers", f"{len(above_top)} pins above {target['top_layer']}")
    if target["pin_order"]:
        out_of_order = [places[i][0] for i in range(1, len(places)) if places[i][1] <= places[i - 1][1]]
        report.check(not out_of_order, "pin order", f"{len(out_of_order)} pins out of table order {out_of_order[:4]}")
    centre = dict(places).get(target["centre_pin"])
    middle = (die.xMin() + die.xMax()) / 2
    offset = um(abs(centre - middle), block) if centre is not None else float("inf")
    report.check(offset <= 0.1, "centre pin", f"{target['centre_pin']} {offset:.3f} um from the centre of the edge")


def reach(net):
    loads = []
    ports = []
    if net is None:
        return loads, ports
    ports.extend(bterm.getName() for bterm in net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if FOLLOW_CELLS.match(inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    more_loads, more_ports = reach(out.getNet())
                    loads.extend(more_loads)
                    ports.extend(more_ports)
        else:
            loads.append(iterm)
    return loads, ports


# The balance pads put over 30 buffers on some tile branches of the routed
# ECO's tree, so the trace goes far deeper than a tree's levels. A trace that
# reaches no port within the bound gives None, and the chain's clock check
# fails on it.
CLOCK_TRACE_STAGES = 256


def clock_source(iterm):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(CLOCK_TRACE_STAGES):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def block_scan_input(iterm):
    """A hardened block's scan_in[k] pin gives its scan_out[k] net, through which the chain goes on."""
    master = iterm.getInst().getMaster()
    match = re.match(r"scan_in\[(\d+)\]$", iterm.getMTerm().getName())
    if not master.isBlock() or not match:
        return None
    out = iterm.getInst().findITerm(f"scan_out[{match.group(1)}]")
    return out.getNet() if out else None


def check_chains(report, block, target):
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if target.get("unscanned") and re.search(target["unscanned"], inst.getName()):
            continue
        if master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG"):
            if master.getName().startswith("SDFH"):
                flops[inst.getName()] = inst
            else:
                plain.append(inst.getName())
    report.check(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} without scan {plain[:3]}")

    enable = block.findBTerm(target["scan_enable"])
    enable_loads = reach(enable.getNet())[0] if enable else []
    enabled = {iterm.getInst().getName() for iterm in enable_loads if iterm.getMTerm().getName() == "SE"}
    report.check(set(flops) <= enabled, "scan enable",
                 f"{len(set(flops) - enabled)} scan flops without {target['scan_enable']} on SE")

    seen = set()
    lengths = []
    for chain in range(target["chains"]):
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or block.findBTerm(end_name) is None:
            report.check(False, f"chain {chain}", "scan port missing")
            continue
        net = start.getNet()
        length = 0
        broken = None
        blocks = []
        clocks = set()
        while True:
            loads, ports = reach(net)
            scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            block_inputs = [iterm for iterm in loads if block_scan_input(iterm) is not None]
            if end_name in ports and not scan_inputs and not block_inputs:
                break
            if len(scan_inputs) + len(block_inputs) != 1:
                broken = f"after {length} flops the chain reaches {len(scan_inputs) + len(block_inputs)} scan inputs"
                break
            if block_inputs:
                blocks.append(block_inputs[0].getInst().getName())
                net = block_scan_input(block_inputs[0])
                continue
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                broken = f"{inst.getName()} is in two chains"
                break
            seen.add(inst.getName())
            clocks.add(clock_source(inst.findITerm("CLK")))
            length += 1
            net = inst.findITerm("QN").getNet()
        through = f", through {len(blocks)} block chains of {sorted(set(blocks))}" if blocks else ""
        report.check(broken is None, f"chain {chain}", broken or f"{length} flops from scan_in[{chain}] to {end_name}{through}")
        if "chain_clocks" in target and broken is None:
            wanted = target["chain_clocks"][chain]
            report.check(clocks == {wanted}, f"chain {chain} clock", f"flops on {sorted(map(str, clocks))}, target {wanted} alone")
        if "tile" in target and broken is None and chain < target["tiles"]:
            index = [int(number) for name in set(blocks) for number in re.findall(r"\[(\d+)\\?\]", name)[:1]]
            report.check(len(blocks) == 4 and index == [chain], f"chain {chain} tile",
                         f"passes {len(blocks)} chains of {sorted(set(blocks))}, target the four of tile {chain}")
        lengths.append((target.get("chain_clocks", ["one"] * target["chains"])[chain], length))
    missing = set(flops) - seen
    report.check(not missing, "chain coverage", f"{len(missing)} scan flops in no chain {sorted(missing)[:3]}")
    for clock in sorted({clock for clock, _ in lengths}):
        same = [length for owner, length in lengths if owner == clock]
        report.check(max(same) - min(same) <= max(2, max(same) // 50), f"chain balance {clock}", f"lengths {same}")


def check_supplies(report, block, target):
    top_index = LAYERS.index(target.get("supply_top_layer", target["top_layer"]))
    pins = []
    above = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pins.extend(box.getTechLayer().getName() for box in pin.getBoxes())
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and LAYERS.index(layer.getName()) > top_index:
                    above.append(layer.getName())
    if target.get("supply_pins_only", True):
        pins_ok = bool(pins) and set(pins) == {target["supply_pin_layer"]}
    else:
        pins_ok = target["supply_pin_layer"] in pins
    report.check(pins_ok, "supply pins",
                 f"{len(pins)} shapes on {sorted(set(pins))}, target {target['supply_pin_layer']}")
    report.check(not above, "supply layers",
                 f"{len(above)} supply shapes above {target.get('supply_top_layer', target['top_layer'])}")


def check_top_floorplan(report, block, target):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    tiles = {}
    rams = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == target["tile"]:
            match = re.search(r"\[(\d+)\\?\]", inst.getName())
            tiles[int(match.group(1)) if match else -1] = inst
        elif name in target["macros"]:
            rams.append(inst)
    report.check(sorted(tiles) == list(range(target["tiles"])), "tiles", f"heads {sorted(tiles)}")
    counts = {name: sum(1 for inst in rams if inst.getMaster().getName() == name) for name in target["macros"]}
    report.check(counts == target["macros"], "macros", f"{counts}")

    # Tile rows, orientation and channels
    half = target["tiles"] // 2
    wrong = []
    channels = []
    for row, orient in ((range(half), "R0"), (range(half, target["tiles"]), "MX")):
        row_tiles = [tiles[head] for head in row if head in tiles]
        wrong += [inst.getName() for inst in row_tiles if inst.getOrient() != orient]
        boxes = [inst.getBBox() for inst in row_tiles]
        channels += [um(right.xMin() - left.xMax(), block) for left, right in zip(boxes, boxes[1:])]
        if len({box.yMin() for box in boxes}) > 1:
            wrong.append(f"row {orient} not aligned")
    report.check(not wrong, "tile orientation", f"south row R0, north row MX, wrong {wrong[:3]}")
    report.check(bool(channels) and 0 < min(channels) and max(channels) <= target["channel"], "channels",
                 f"{min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, target at most {target['channel']:g}")

    # SRAMs stand in the spine with their pin edge toward the centre
    south = max(inst.getBBox().yMax() for head, inst in tiles.items() if head < half)
    north = min(inst.getBBox().yMin() for head, inst in tiles.items() if head >= half)
    facing = []
    for inst in rams:
        box = inst.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < middle
        if inst.getOrient() != ("MY" if west else "R0") or box.yMin() < south or box.yMax() > north:
            facing.append(f"{inst.getName()} {inst.getOrient()}")
    report.check(not facing, "macro orientation", f"{len(facing)} SRAMs not in the spine facing the centre {facing[:2]}")

    # No cells in the tile bands, and none on a macro's pin edge
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL_CELLS.match(master.getName()):
            continue
        box = inst.getBBox()
        if box.yMax() > die.yMin() and (south - tiles[0].getBBox().getDY() < box.yMin() < south or north <= box.yMin() < north + tiles[half].getBBox().getDY()):
            blocked.append(inst.getName())
            continue
        for ram in rams:
            edge = ram.getBBox().xMax() if ram.getOrient() == "MY" else ram.getBBox().xMin()
            if ram.getBBox().yMin() <= box.yMin() <= ram.getBBox().yMax() and min(abs(box.xMin() - edge), abs(box.xMax() - edge)) < block.getDbUnitsPerMicron() * 0.5:
                blocked.append(inst.getName())
    report.check(not blocked, "channel keep-outs", f"{len(blocked)} cells in the tile bands or on an SRAM pin edge {blocked[:3]}")


def run(args):
    import odb

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    target = LEVELS[args["level"]]
    report = Report()
    db = odb.dbDatabase.create()
    if not os.path.isfile(args["odb"]):
        sys.exit(f"check_floorplan: {args['odb']} is missing")
    odb.read_db(db, args["odb"])
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != target["design"]:
        sys.exit(f"check_floorplan: {args['odb']} holds no block {target['design']}")

    check_settings(report, args["level"], target, os.path.join(root, args["config"]))
    check_area(report, block, target)
    check_pins(report, block, target, root)
    check_chains(report, block, target)
    check_supplies(report, block, target)
    if "tile" in target:
        check_top_floorplan(report, block, target)

    if report.failures:
        print(f"CHECK FLOORPLAN FAIL {args['level']}: {', '.join(report.failures)}")
        sys.exit(1)
    print(f"CHECK FLOORPLAN PASS {args['level']}")


def main():
    if "CHECK_FLOORPLAN_ARGS" in os.environ:
        run(json.loads(os.environ["CHECK_FLOORPLAN_ARGS"]))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = vars(parser.parse_args())
    args["odb"] = os.path.abspath(args["odb"])
    environment = dict(os.environ, CHECK_FLOORPLAN_ARGS=json.dumps(args))
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)],
                                env=environment, timeout=900)
    except FileNotFoundError:
        sys.exit("check_floorplan: openroad is not installed")
    except subprocess.TimeoutExpired:
        sys.exit("check_floorplan: openroad timed out")
    if result.returncode != 0:
        sys.exit(result.returncode if result.returncode > 0 else 1)


if __name__ == "__main__":
    main()
