#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

LEVELS = {
    "tile": {
        "design": "xattn_tile",
        "utilization": 0.58,
        "slvt_share": 0.32,
        "sdc": "flow/xattn_tile/xattn_tile.sdc",
    },
    "top": {
        "design": "xattn_top",
        "utilization": 0.52,
        "slvt_share": 0.32,
        "sdc": "flow/xattn_top/xattn_top.sdc",
        "tile": "xattn_tile",
        "tiles": 16,
        "channel": 12.0,
    },
}

# Fill and decap cells only fill gaps, and the tap cells are placed by rule,
# so none of them is a cell of the design for the SLVT share. Taps still take
# row area and count toward utilization.
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
TAP_CELLS = re.compile(r"^TAPCELL")
SLVT_CELLS = re.compile(r"_SL$")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failures.append(item)

    def info(self, item, detail):
        print(f"INFO {item}: {detail}")


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def check_utilization(report, level, block, target):
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    areas = {"cells": 0.0, "macros": 0.0, "tiles": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL_CELLS.match(master.getName()):
            continue
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.getName() == target.get("tile"):
            areas["tiles"] += area
        elif master.isBlock():
            areas["macros"] += area
        else:
            areas["cells"] += area
    if core_area <= 0 or areas["cells"] <= 0:
        report.check(False, f"{level} utilization", f"core {core_area:.0f} um2, cells {areas['cells']:.0f} um2")
        return
    utilization = sum(areas.values()) / core_area
    parts = ", ".join(f"{name} {area:,.0f}" for name, area in areas.items() if area)
    report.check(utilization <= target["utilization"], f"{level} utilization",
                 f"{100 * utilization:.1f}% ({parts} um2 over a core of {core_area:,.0f} um2), "
                 f"target at most {100 * target['utilization']:.0f}%")


def check_channels(report, level, block, target):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == target["tile"]]
    report.check(len(tiles) == target["tiles"], f"{level} tiles", f"{len(tiles)} instances of {target['tile']}, target {target['tiles']}")
    if not tiles:
        report.check(False, f"{level} channels", "no tile instances to measure")
        return
    unplaced = [inst.getName().replace("\\", "") for inst in tiles if not inst.isPlaced()]
    report.check(not unplaced, f"{level} tile placement",
                 f"{len(unplaced)} of {len(tiles)} unplaced" + (f": {', '.join(unplaced[:3])}" if unplaced else ""))

    # Tiles whose vertical extents overlap share a row
    rows = []
    for inst in sorted(tiles, key=lambda inst: inst.getBBox().yMin()):
        box = inst.getBBox()
        if rows and box.yMin() < rows[-1]["top"]:
            rows[-1]["tiles"].append(inst)
            rows[-1]["top"] = max(rows[-1]["top"], box.yMax())
        else:
            rows.append({"tiles": [inst], "top": box.yMax()})

    channels = []
    for row in rows:
        ordered = sorted(row["tiles"], key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(ordered, ordered[1:]):
            gap = um(right.getBBox().xMin() - left.getBBox().xMax(), block)
            channels.append((gap, left.getName().replace("\\", ""), right.getName().replace("\\", "")))
    if not channels:
        report.check(False, f"{level} channels", f"{len(rows)} rows of one tile, no channel between adjacent tiles")
        return
    narrowest = min(channels)
    widest = max(channels)
    wide = [f"{gap:.2f} um between {left} and {right}" for gap, left, right in channels if gap > target["channel"]]
    overlaps = [f"{left} and {right}" for gap, left, right in channels if gap <= 0]
    detail = f"{len(channels)} channels in {len(rows)} rows, {narrowest[0]:.2f} to {widest[0]:.2f} um, target at most {target['channel']:g} um"
    if wide:
        detail += f"; {len(wide)} wider: {', '.join(wide[:3])}"
    if overlaps:
        detail += f"; {len(overlaps)} overlapping: {', '.join(overlaps[:3])}"
    report.check(not wide and not overlaps, f"{level} channels", detail)

def check_slvt(report, level, block, target):
    counts = {"all": 0, "slvt": 0}
    areas = {"all": 0.0, "slvt": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or FILL_CELLS.match(name) or TAP_CELLS.match(name):
            continue
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        counts["all"] += 1
        areas["all"] += area
        if SLVT_CELLS.search(name):
            counts["slvt"] += 1
            areas["slvt"] += area
    if not counts["all"]:
        report.check(False, f"{level} SLVT share", "no standard cells found")
        return
    share = counts["slvt"] / counts["all"]
    report.check(share <= target["slvt_share"], f"{level} SLVT share",
                 f"{100 * share:.1f}% ({counts['slvt']:,} of {counts['all']:,} standard cells, "
                 f"fill, decap, tap cells and macros left out), target at most {100 * target['slvt_share']:.0f}%")
    report.info(f"{level} SLVT area share", f"{100 * areas['slvt'] / areas['all']:.1f}% of {areas['all']:,.0f} um2")


def check_clock_slew_limit(report, level, sdc_path):
    """The flow sets no slew limit on clock paths, so there is nothing to measure at the clock pins."""
    if not os.path.isfile(sdc_path):
        report.check(False, f"{level} clock slew limit", f"{sdc_path} is missing")
        return
    with open(sdc_path) as sdc:
        text = sdc.read()
    text = re.sub(r"#[^\n]*", "", text.replace("\\\n", " "))
    limits = [line.strip() for line in text.splitlines() if re.search(r"\bset_max_transition\b.*-clock_path", line)]
    if limits:
        detail = f"{os.path.basename(sdc_path)} limits clock path slew ({limits[0]}), which this check does not measure"
    else:
        detail = f"{os.path.basename(sdc_path)} has no set_max_transition -clock_path, so clock pin slew has no limit to check"
    report.check(not limits, f"{level} clock slew limit", detail)

def run(args):
    import odb

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    report = Report()
    for level in ("tile", "top"):
        path = args.get(f"{level}_odb")
        if not path:
            continue
        target = dict(LEVELS[level])
        for key in ("utilization", "slvt_share", "channel"):
            if args.get(f"{level}_{key}") is not None:
                target[key] = args[f"{level}_{key}"]
                report.info(f"{level} target", f"{key} set to {target[key]:g} on the command line")
        print(f"== {level}: {path}")
        if not os.path.isfile(path):
            report.check(False, f"{level} database", f"{path} is missing")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or block.getName() != target["design"]:
            report.check(False, f"{level} database", f"{path} holds no block {target['design']}")
            continue
        check_utilization(report, level, block, target)
        if "tile" in target:
            check_channels(report, level, block, target)
        check_slvt(report, level, block, target)
        check_clock_slew_limit(report, level, os.path.join(root, args.get(f"{level}_sdc") or target["sdc"]))

    if not args.get("tile_odb") and not args.get("top_odb"):
        report.check(False, "inputs", "no database given")
    if report.failures:
        print(f"CHECK TARGETS FAIL: {', '.join(report.failures)}")
        sys.exit(1)
    print("CHECK TARGETS PASS")


def main():
    if "CHECK_TARGETS_ARGS" in os.environ:
        run(json.loads(os.environ["CHECK_TARGETS_ARGS"]))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--tile-sdc")
    parser.add_argument("--top-sdc")
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-utilization", type=float)
        parser.add_argument(f"--{level}-slvt-share", type=float)
    parser.add_argument("--top-channel", type=float)
    args = vars(parser.parse_args())
    for key in ("tile_odb", "top_odb"):
        if args[key]:
            args[key] = os.path.abspath(args[key])
    environment = dict(os.environ, CHECK_TARGETS_ARGS=json.dumps(args))
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)],
                                env=environment, timeout=900, stdout=subprocess.PIPE, text=True)
    except FileNotFoundError:
        sys.exit("check_targets: openroad is not installed")
    except subprocess.TimeoutExpired:
        sys.exit("check_targets: openroad timed out")
    print(result.stdout, end="")

    # A session that ends without its verdict line is a failure, whatever its status
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("CHECK TARGETS ")]
    if result.returncode != 0 or verdicts != ["CHECK TARGETS PASS"]:
        if not verdicts:
            print("CHECK TARGETS FAIL: the openroad session ended without a verdict")
        sys.exit(result.returncode if result.returncode > 0 else 1)


if __name__ == "__main__":
    main()
