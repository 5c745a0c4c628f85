# ============================================================================
# check_floorplan.py -- placed DEF against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# DEF orientation to the side that a macro's left edge, its pin edge, faces
PIN_EDGE = {"N": "west", "FN": "east", "W": "south", "E": "north", "S": "east", "FS": "west"}
NORMAL = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
LAYERS = [f"M{number}" for number in range(1, 10)]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found and "$(" not in found[2]:
                settings[found[1]] = found[2]
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "", use[1] if use else "SIGNAL")
            masters[name] = {"width": float(size[1]), "height": float(size[2]),
                             "class": kind[1] if kind else "CORE", "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set(),
              "wire_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for x, y, orient, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                                text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.M):
        # Fill of a finished DEF is neither logic nor utilization.
        if master.startswith("FILLER"):
            continue
        design["components"][unescape(name)] = {"master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)
    for block in re.split(r"\n\s*-\s+", section[0])[1:] if section else []:
        name = unescape(block.split()[0])
        layer = re.search(r"\+\s+LAYER\s+(\w+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        if place:
            design["pins"][name] = {"layer": layer[1] if layer else "", "x": int(place[1]) / scale,
                                    "y": int(place[2]) / scale, "use": use[1] if use else "SIGNAL"}

    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    for soft, box in re.findall(r"PLACEMENT\s*(\+\s*SOFT)?.*?RECT\s*(\([^;]*)", section[0] if section else ""):
        values = [int(value) / scale for value in re.findall(r"-?\d+", box)]
        design["blockages"].append({"soft": bool(soft), "box": tuple(values[:4])})

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+\s+(?:SHAPE|LAYER))\s+(M\d)\b", section[0]))

    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    for block in re.split(r";\s*\n\s*-\s+", section[0]) if section else []:
        block = re.sub(r"^NETS\s+\d+\s*;\s*-?\s*", "", block)
        words = block.split()
        if not words:
            continue
        net = unescape(words[0])
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
        design["nets"][net] = members
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", block))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, what, detail=""):
        print(f"{'pass' if passed else 'MISS'}  {what}" + (f": {detail}" if detail else ""))
        self.misses += not passed


def used_area(design, masters, core):
    """Cells, taps and macros over the core, or None where a LEF is missing."""
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            return None
        box = footprint(component, master)
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        used += max(0.0, clipped[2] - clipped[0]) * max(0.0, clipped[3] - clipped[1])
    return used


def core_of(design):
    rows = design["rows"]
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + length for x, _, length in rows), max(y for _, y, _ in rows) + 0.27)


def check_outline(report, design, masters, settings, level, block=None):
    die = design["die"]
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = used_area(design, masters, core)
    if used is None:
        report.item(False, "outline", "a component has no LEF")
        return core
    utilization = 100.0 * used / core_area
    print(f"      die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_area:.1f} um2, "
          f"utilization {utilization:.1f}%")
    target = float(settings["CORE_UTILIZATION"])

    if level == "engine":
        # The tile runs above the outline's figure, since the top's channels
        # count against it too. The outline itself is checked at the top.
        report.item(target <= utilization <= target + 20.0, "tile utilization",
                    f"{utilization:.1f}%, above the outline's {target:.0f}%")
        if settings.get("ENGINE_CORE_SITES"):
            sites, rows = (int(value) for value in settings["ENGINE_CORE_SITES"].split())
            built = (round((core[2] - core[0]) / SITE_WIDTH), round((core[3] - core[1]) / ROW_HEIGHT))
            report.item(built == (sites, rows), "tile", f"{built[0]} sites by {built[1]} rows against {sites} by {rows}")
    else:
        if block is None:
            report.item(False, "outline utilization", "no placed engine DEF given (--block-def)")
        else:
            block_design, block_masters = block
            block_used = used_area(block_design, block_masters, core_of(block_design))
            tiles = [c for c in design["components"].values() if c["master"] == "engine"]
            tile_area = sum((footprint(c, masters["engine"])[2] - footprint(c, masters["engine"])[0])
                            * (footprint(c, masters["engine"])[3] - footprint(c, masters["engine"])[1]) for c in tiles)
            if block_used is None:
                report.item(False, "outline utilization", "the engine DEF has a component without LEF")
            else:
                flat = 100.0 * (used - tile_area + len(tiles) * block_used) / core_area
                report.item(target - 1.0 <= flat <= target + 10.0, "outline utilization",
                            f"{flat:.1f}% flat against {target:.0f}% at the start, with room for repairs")
        # The die is as tall as its width allows at the ratio, rounded to
        # whole rows.
        width, height = die[2] - die[0], die[3] - die[1]
        wanted = float(settings["TOP_ASPECT_RATIO"])
        report.item(abs(height - width / wanted) <= ROW_HEIGHT + 1e-6, "aspect ratio",
                    f"{width / height:.3f}, height {height:.3f} um against {width / wanted:.3f} um within one row")
        if settings.get("TOP_DIE_AREA_MAX"):
            limit = float(settings["TOP_DIE_AREA_MAX"])
            report.item(width * height <= limit, "die area", f"{width * height:.1f} um2 against at most {limit:g}")
        tiles = [footprint(component, masters[component["master"]]) for component in design["components"].values()
                 if component["master"] == "engine"]
        if tiles:
            north = core[3] - max(box[3] for box in tiles)
            south = min(box[1] for box in tiles) - core[1]
            west = min(box[0] for box in tiles) - core[0]
            for what, value, key in (("north channel", north, "NORTH_CHANNEL"), ("south channel", south, "SOUTH_CHANNEL"),
                                     ("west column", west, "WEST_COLUMN")):
                wanted = float(settings[key])
                report.item(0.8 * wanted <= value <= 1.5 * wanted, what, f"{value:.2f} um against about {wanted:g} um")
    return core


def check_macros(report, design, masters, settings, level, core):
    halo = float(settings["MACRO_ROWS_HALO_X"])
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    buffer_area = masters[settings["HOLD_BUF_CELL"]]["width"] * masters[settings["HOLD_BUF_CELL"]]["height"]
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    cells = [footprint(component, masters[component["master"]]) for component in design["components"].values()
             if masters[component["master"]]["class"] != "BLOCK"]
    report.item(bool(macros), "macros present", f"{len(macros)}")

    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = footprint(component, master)
        crowded = [cell for cell in cells if overlap(cell, grow(box, halo - 1e-3))]
        report.item(not crowded, f"keep-out {name}", f"{len(crowded)} cells within {halo} um" if crowded else "")
        if component["master"] == "engine":
            report.item(component["orient"] == "N", f"orientation {name}", component["orient"])
            continue

        edge = PIN_EDGE.get(component["orient"])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        normal = NORMAL.get(edge, (0, 0))
        facing = normal[0] * (middle[0] - centre[0]) + normal[1] * (middle[1] - centre[1]) > 0
        report.item(facing, f"orientation {name}", f"{component['orient']}, pins on the {edge}")

        inputs = sum(1 for pin, (direction, use) in master["pins"].items()
                     if direction == "INPUT" and use in ("SIGNAL", "CLOCK") and pin != "clk")
        needed = (float(settings["HOLD_BUFFERS"]) * inputs * buffer_area
                  / (float(settings["HOLD_ROOM_DENSITY"]) * master["height"]))
        if edge in ("west", "east"):
            span = (box[1], box[3])
            depth = max((room[2] - room[0] for room in soft
                         if abs((room[2] if edge == "west" else room[0]) - (box[0] if edge == "west" else box[2])) < 0.01
                         and room[1] <= span[0] + 0.01 and room[3] >= span[1] - 0.01), default=0.0)
        else:
            span = (box[0], box[2])
            depth = max((room[3] - room[1] for room in soft
                         if abs((room[3] if edge == "south" else room[1]) - (box[1] if edge == "south" else box[3])) < 0.01
                         and room[0] <= span[0] + 0.01 and room[2] >= span[1] - 0.01), default=0.0)
        report.item(depth >= needed - 0.01, f"hold room {name}", f"{depth:.2f} um on the {edge}, {needed:.2f} um needed")

    if level == "detector":
        tiles = sorted((component["x"], name) for name, component in macros.items() if component["master"] == "engine")
        names = [name for _, name in tiles]
        lanes = [int(re.search(r"\[(\d+)\]", name)[1]) if re.search(r"\[(\d+)\]", name) else -1 for name in names]
        report.item(lanes == sorted(lanes), "tiles in lane order", " ".join(names))


def expected_side(port, level):
    rules = {
        "engine": [("smp_word*", "north"), ("ctl_*", "north"), ("apr_word*", "south"), ("ext_*", "south"),
                   ("scan_out*", "east"), ("*", "west")],
        "detector": [("smp_*", "north"), ("apr_*", "south"), ("ext_*", "south"), ("*", "west")],
    }[level]
    return next(side for pattern, side in rules if fnmatch.fnmatchcase(port, pattern))


def check_pins(report, design, masters, settings, level):
    die = design["die"]
    wrong = [f"{name} on the {side_of((pin['x'], pin['y']), die)}" for name, pin in sorted(design["pins"].items())
             if pin["use"] == "SIGNAL" and side_of((pin["x"], pin["y"]), die) != expected_side(name, level)]
    report.item(not wrong, "pin sides", "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    low, high = layer_index(settings["MIN_ROUTING_LAYER"]), layer_index(settings["MAX_ROUTING_LAYER"])
    off = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and not low <= layer_index(pin["layer"]) <= high]
    report.item(not off, "pin layers", ", ".join(off[:5]))

    if level != "detector":
        return
    tiles = sorted((component["x"], footprint(component, masters["engine"])) for component in design["components"].values()
                   if component["master"] == "engine")
    misplaced = []
    for lane, (_, box) in enumerate(tiles):
        for bus, width in (("smp_data", 28), ("apr_data", 16), ("ext_data", 16)):
            for bit in range(lane * width, lane * width + width):
                pin = design["pins"].get(f"{bus}[{bit}]")
                if pin and not box[0] - 0.01 <= pin["x"] <= box[2] + 0.01:
                    misplaced.append(f"{bus}[{bit}]")
    report.item(not misplaced, "lane pins over their engines", ", ".join(misplaced[:5]))
    middle = (die[0] + die[2]) / 2
    central = [name for name in design["pins"] if re.match(r"(smp|apr|ext)_(valid|ready)$|(apr|ext)_step\[", name)]
    central += [f"smp_data[{bit}]" for bit in range(112, 128)]
    far = [name for name in central if name in design["pins"] and abs(design["pins"][name]["x"] - middle) > 0.1 * (die[2] - die[0])]
    report.item(not far, "handshake and step pins near the middle", ", ".join(far[:5]))


def check_flavours(report, design, settings):
    cells = [component["master"] for component in design["components"].values()
             if re.search(r"_ASAP7_75t_(L|SL|R)$", component["master"]) and not component["master"].startswith("TAPCELL")]
    share = 100.0 * sum(master.endswith("_SL") for master in cells) / max(1, len(cells))
    limit = float(settings["SLVT_LIMIT"])
    report.item(share <= limit, "SLVT share", f"{share:.1f}% of {len(cells)} cells, at most {limit:g}%")


def check_layers(report, design, settings):
    low, high = layer_index(settings["MIN_ROUTING_LAYER"]), layer_index(settings["MAX_ROUTING_LAYER"])
    report.item(layer_index("M1") <= low <= high <= layer_index("M7"), "signal layers",
                f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, within M1 to M7")
    high_wires = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > layer_index("M7"))
    report.item(not high_wires, "M8 and M9 power only", ", ".join(high_wires))


def clock_of(design, members_of, inst, pin, known):
    """Clock port behind a clock pin."""
    net = members_of.get((inst, pin))
    path = []
    while net is not None and net not in known and len(path) < 64:
        path.append(net)
        members = design["nets"][net]
        ports = [name for owner, name in members if owner == "PIN"]
        if ports:
            known[net] = ports[0]
            break
        net = None
        for owner, name in members:
            master = design["components"].get(owner, {}).get("master", "")
            if master.startswith("ICG") and name == "GCLK":
                net = members_of.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and name == "Y":
                net = members_of.get((owner, "A"))
    port = known.get(net, "") if net is not None else ""
    for step in path:
        known[step] = port
    return port


def reach_through_buffers(design, members_of, net):
    """Pins on a net and past its buffers."""
    # A chain step across the strip can hold a dozen repair buffers.
    found, nets = [], [net]
    for _ in range(64):
        following = []
        for current in nets:
            for owner, name in design["nets"][current]:
                found.append((owner, name))
                master = design["components"].get(owner, {}).get("master", "")
                if re.match(r"(BUF|INV|HB)", master) and name == "A" and (owner, "Y") in members_of:
                    following.append(members_of[(owner, "Y")])
        nets = following
    return found


def check_scan(report, design, masters, settings):
    members_of = {}
    for net, members in design["nets"].items():
        for member in members:
            members_of[member] = net
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if component["master"].startswith("DFFHQN")]
    report.item(not plain, "every flop a scan flop", f"{len(plain)} plain flops such as {plain[0]}" if plain else f"{len(flops)} scan flops")

    engines = {name for name, component in components.items() if component["master"] == "engine"}
    chained = defaultdict(int)
    known = {}
    scan_in, scan_out = settings["SCAN_IN"], settings["SCAN_OUT"]
    for spec in settings["SCAN_CHAINS"].split():
        clock, indices = spec.split(":")
        for index in indices.split(","):
            net = members_of.get(("PIN", f"{scan_in}[{index}]"))
            elements, domains, last, ended = [], set(), None, False
            for _ in range(len(flops) + len(engines) + 2):
                if net is None:
                    break
                members = design["nets"][net]
                if ("PIN", f"{scan_out}[{index}]") in members:
                    ended = True
                    break
                members = reach_through_buffers(design, members_of, net)
                if ("PIN", f"{scan_out}[{index}]") in members:
                    ended = True
                    break
                nexts = [(owner, name) for owner, name in members
                         if (owner in flops and name == "SI") or (owner in engines and name == f"{scan_in}[{index}]")]
                if len(nexts) != 1:
                    break
                owner, _ = nexts[0]
                elements.append(owner)
                chained[owner] += 1
                last = owner
                if owner in flops:
                    domains.add(clock_of(design, members_of, owner, "CLK", known))
                    net = members_of.get((owner, "QN"))
                else:
                    domains.add(clock_of(design, members_of, owner, "det_clk", known))
                    net = members_of.get((owner, f"{scan_out}[{index}]"))
            report.item(ended and bool(elements), f"chain {index} present", f"{len(elements)} elements" if ended else "broken")
            report.item(domains == {clock}, f"chain {index} single domain", ", ".join(sorted(domains)))
            report.item(last is not None and "first_stage" not in last, f"chain {index} end",
                        f"ends on {last}" if last else "empty")
    enable = members_of.get(("PIN", settings["SCAN_ENABLE"]))
    direct = len(design["nets"][enable]) - 1 if enable else 0
    widest = max((sum(1 for _, name in members if name == "SE") for members in design["nets"].values()), default=0)
    report.item(enable is not None and direct <= 16 and widest <= 64, "scan enable on a buffer tree",
                f"{direct} loads on the port's net, at most {widest} scan enables on one net")

    missing = sorted(flops - set(chained))
    twice = sorted(name for name, count in chained.items() if count > 1 and name in flops)
    report.item(not missing, "every scan flop on a chain", f"{len(missing)} left out, such as {missing[0]}" if missing else "")
    report.item(not twice, "no scan flop on two chains", ", ".join(twice[:3]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets; exit 1 on a miss.")
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["engine", "detector"], required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings files, common first")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--no-scan", action="store_true", help="for a DEF from before the chains are stitched")
    parser.add_argument("--block-def", help="the placed engine's DEF, for the outline's flat utilization")
    parser.add_argument("--block-lef", nargs="+", default=[], help="LEF files of the engine's own cells and macros")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    masters = read_lefs(options.lef)
    design = read_def(options.def_file)
    report = Report()

    print(f"checking {options.def_file} as the {options.level}")
    block = None
    if options.block_def:
        block = (read_def(options.block_def), read_lefs(options.block_lef))
    core = check_outline(report, design, masters, settings, options.level, block)
    check_macros(report, design, masters, settings, options.level, core)
    check_pins(report, design, masters, settings, options.level)
    check_layers(report, design, settings)
    check_flavours(report, design, settings)
    if not options.no_scan:
        check_scan(report, design, masters, settings)

    print(f"{report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
