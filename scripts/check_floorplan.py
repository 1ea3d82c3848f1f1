#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import fnmatch
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_{name}_c2_bm_bist.lef")
    for name in ("1P_512x64", "1P_64x64", "1P_256x64", "2P_512x32")]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"R0": "N", "MX": "FS"}
MIN_CHANNEL = 100.0
NOT_PLACED = ("sg13g2_fill_", "sg13g2_decap_")
CLOCK_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp_", "sg13g2_lgcp_")
SCAN_FLOPS = "sg13g2_sdf*"
PLAIN_FLOPS = "sg13g2_df*"


# READERS
def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set (\w+) \{(.*?)\}", text, re.M | re.S):
        settings[name] = value.split()
    for name, value in re.findall(r"^set (\w+) ([^{\s]\S*)", text, re.M):
        settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = {"width": width, "height": height, "pins": pins, "block": block}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * int(step)) / scale))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[name] = {"master": master, "status": place[1] if place else "UNPLACED",
                            "x": float(place[2]) / scale if place else None,
                            "y": float(place[3]) / scale if place else None,
                            "orient": place[4] if place else None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        pins[unescape(head[1])] = {"net": unescape(head[2]), "layers": layers,
                                   "power": "USE POWER" in entry or "USE GROUND" in entry,
                                   "x": float(place[2]) / scale if place else None,
                                   "y": float(place[3]) / scale if place else None}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for entry in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
        nets[unescape(head[1])] = {"pins": connections, "layers": layers}
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, figure, detail=""):
        self.failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name:22s} {figure}" + (f"  {detail}" if detail and not good else ""))


def box(component, masters):
    master = masters[component["master"]]
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_outline(design, masters, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    want_width, want_height = settings["die"]
    report.check("die_size", abs(width - want_width) < 0.01 and abs(height - want_height) < 0.01,
                 f"{width:.2f} x {height:.2f} um, {settings['outline']} outline",
                 f"the outline's die is {want_width:.2f} x {want_height:.2f} um")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + masters_row_height(masters))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                for c in design["components"].values() if not c["master"].startswith(NOT_PLACED))
    utilization = 100.0 * cells / core_area
    limit = float(settings["max_utilization"])
    report.check("utilization", utilization <= limit, f"{utilization:.1f}% of {core_area / 1e6:.3f} mm2 (at most {limit:g}%)")
    return core


def masters_row_height(masters):
    return masters["sg13g2_inv_1"]["height"]


def check_macros(design, masters, settings, core, report):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    report.check("macro_count", len(macros) == 9, f"{len(macros)} SRAMs")
    allowed = {ORIENTATIONS[o] for o in settings["macro_orientations"]}
    wrong = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in allowed or c["status"] not in ("FIXED", "FIRM", "PLACED")]
    report.check("macro_orientation", not wrong, f"{len(macros) - len(wrong)} of {len(macros)} R0 or MX and placed", " ".join(wrong))
    boxes = {name: box(c, masters) for name, c in macros.items()}
    outside = [name for name, b in boxes.items() if b[0] < core[0] - 0.01 or b[1] < core[1] - 0.01 or b[2] > core[2] + 0.01 or b[3] > core[3] + 0.01]
    report.check("macro_inside_core", not outside, f"{len(boxes) - len(outside)} inside", " ".join(outside))
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report.check("macro_overlap", not clashes, f"{len(clashes)} overlaps", " ".join(clashes))

    # Each SRAM has its pins on its lower edge: R0 faces them down, MX up. The strip in front of them must
    # be a channel of logic at least MIN_CHANNEL deep, free of other macros and inside the core.
    cramped, regions = [], {}
    for name, b in boxes.items():
        facing_up = macros[name]["orient"] == "FS"
        depth = (core[3] - b[3]) if facing_up else (b[1] - core[1])
        for other, o in boxes.items():
            if other != name and min(b[2], o[2]) > max(b[0], o[0]):
                gap = o[1] - b[3] if facing_up else b[1] - o[3]
                if gap >= 0:
                    depth = min(depth, gap)
        if depth < MIN_CHANNEL:
            cramped.append(f"{name} {depth:.0f}um")
        regions[name] = (b[0], b[3], b[2], b[3] + depth) if facing_up else (b[0], b[1] - depth, b[2], b[1])
    report.check("macro_pin_channels", not cramped, f"{len(boxes) - len(cramped)} pin edges face {MIN_CHANNEL:g} um of logic or more", " ".join(cramped))

    # Keep-outs: no standard cell inside the halo round a macro.
    halo = float(settings["macro_halo"])
    grown = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01) for b in boxes.values()]
    intruders = [name for name, c in design["components"].items()
                 if not masters[c["master"]]["block"] and c["x"] is not None
                 and any(overlap(box(c, masters), g) > 0 for g in grown)]
    report.check("macro_keepouts", not intruders, f"{len(intruders)} cells inside the {halo:g} um halos", " ".join(intruders[:5]))

    # Region density: standard-cell area over the free area of each pin-edge channel.
    cells = [box(c, masters) for c in design["components"].values()
             if not masters[c["master"]]["block"] and c["x"] is not None and not c["master"].startswith(NOT_PLACED)]
    limit = float(settings["max_region_density"])
    densities = {}
    for name, region in regions.items():
        area = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, b) for b in boxes.values())
        densities[name] = sum(overlap(region, cell) for cell in cells) / area if area > 0 else 0.0
    dense = [f"{name} {value:.2f}" for name, value in densities.items() if value > limit]
    worst = max(densities.values(), default=0.0)
    report.check("region_density", not dense, f"worst {worst:.2f} (at most {limit:g})", " ".join(dense))
    for name, value in sorted(densities.items()):
        print(f"     density {value:.2f} in front of {name}")


def check_pins(design, settings, pin_order, report):
    pins = {name: pin for name, pin in design["pins"].items() if not pin["power"]}
    die = design["die"]
    north = [line.strip() for line in open(pin_order) if line.strip() and not line.startswith("#")]
    west = settings["west_pins"]
    missing = sorted(set(pins) - set(north) - set(west))
    unknown = sorted((set(north) | set(west)) - set(pins))
    report.check("pin_lists", not missing and not unknown, f"{len(north)} north, {len(west)} west, {len(pins)} ports",
                 f"ports on no list: {' '.join(missing[:8])} listed but absent: {' '.join(unknown[:8])}")
    wrong_side = [name for name in north if name in pins and abs(pins[name]["y"] - die[3]) > 5.0]
    wrong_side += [name for name in west if name in pins and abs(pins[name]["x"] - die[0]) > 5.0]
    report.check("pin_sides", not wrong_side, f"{len(wrong_side)} pins off their edge", " ".join(wrong_side[:8]))
    xs = [pins[name]["x"] for name in north if name in pins]
    ys = [pins[name]["y"] for name in west if name in pins]
    report.check("pin_order", all(a < b for a, b in zip(xs, xs[1:])) and all(a > b for a, b in zip(ys, ys[1:])),
                 "north west to east, west top to bottom, as listed")
    layers = [name for name in north if name in pins and pins[name]["layers"] != [settings["north_layer"]]]
    layers += [name for name in west if name in pins and pins[name]["layers"] != [settings["west_layer"]]]
    report.check("pin_layers", not layers, f"north on {settings['north_layer']}, west on {settings['west_layer']}", " ".join(layers[:8]))
    supplies = {name: pin["layers"] for name, pin in design["pins"].items() if pin["power"]}
    report.check("supply_pins", sorted(supplies) == ["VDD", "VSS"] and all(set(l) == {"TopMetal2"} for l in supplies.values()),
                 f"{' '.join(sorted(supplies))} on TopMetal2")


def check_layers(design, settings, report):
    low, high = settings["signal_layers"].split("-")
    top = settings["top_signal_layer"]
    good = LAYERS.index(high) <= LAYERS.index("Metal5") and top == "Metal5" and LAYERS.index(low) >= 0
    report.check("routing_settings", good, f"signals on {low} to {high}, top {top}")
    above = [name for name, net in design["nets"].items() if any(LAYERS.index(layer) > LAYERS.index("Metal5")
             for layer in net["layers"] if layer in LAYERS)]
    report.check("signal_wires", not above, f"{len(above)} signal nets above Metal5", " ".join(above[:5]))


def check_scan(design, masters, settings, report):
    components, nets = design["components"], design["nets"]
    net_of = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    drivers = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            net_of[inst][pin] = net_name
            if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net_name] = (inst, pin)
            else:
                loads[net_name].append((inst, pin))
    for name, pin in design["pins"].items():
        if pin["net"] in nets and not pin["power"]:
            drivers.setdefault(pin["net"], ("PIN", name))

    # The domain of a flop is the instance at the head of its clock, past buffers and clock gates.
    def domain(inst):
        net = net_of[inst].get("CLK")
        for _ in range(64):
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if not master.startswith(CLOCK_CELLS):
                return source[0].split(".")[0]
            net = net_of[source[0]].get("CLK" if "gcp" in master else "A")
        return None

    def through_buffers(net):
        for _ in range(64):
            source = drivers.get(net)
            if not source or source[0] == "PIN" or not components[source[0]]["master"].startswith(("sg13g2_buf_", "sg13g2_inv_")):
                return source
            net = net_of[source[0]].get("A")
        return None

    # Repair may buffer a chain link or rebuild it from inverter pairs, so links are followed through
    # buffers and inverters, counting inversions.
    def buffered(net):
        found, todo = [], [(net, 0)]
        while todo and len(found) < 256:
            net, inverted = todo.pop()
            found.append((net, inverted))
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
                    todo.append((net_of[inst].get("X", net_of[inst].get("Y")), inverted ^ master.startswith("sg13g2_inv_")))
        return found

    def scan_loads(net):
        return [(inst, inverted) for each, inverted in buffered(net) for inst, pin in loads.get(each, []) if pin == "SCD"]

    scan = {name for name, c in components.items() if fnmatch.fnmatch(c["master"], SCAN_FLOPS)}
    flops = {name for name, c in components.items() if fnmatch.fnmatch(c["master"], PLAIN_FLOPS)} | scan
    skipped = [name for name in flops if any(fnmatch.fnmatch(name, p) for p in settings["scan_skip"])]
    plain = sorted(flops - scan - set(skipped))
    report.check("scan_swapped", not plain, f"{len(scan)} scan flops, {len(skipped)} controller flops left plain", " ".join(plain[:5]))
    skipped_scan = sorted(set(skipped) & scan)
    report.check("scan_controllers_off", not skipped_scan, f"{len(skipped_scan)} controller flops made scan flops", " ".join(skipped_scan[:5]))

    domains = {name: domain(name) for name in scan}
    first_stages = set()
    for name in scan:
        source = through_buffers(net_of[name].get("D"))
        if source is None:
            continue
        if source[0] != "PIN" and components[source[0]]["master"].startswith("sg13g2_tie"):
            # A constant flop cleared straight from a reset pin is a reset synchronizer's first stage.
            if (through_buffers(net_of[name].get("RESET_B")) or ("",))[0] == "PIN":
                first_stages.add(name)
        elif source[0] in flops and domain(source[0]) != domains[name]:
            first_stages.add(name)

    chains, seen, faults = [], set(), []
    for index in range(int(settings["scan_chains"])):
        port = design["pins"].get(f"scan_in[{index}]")
        net = port["net"] if port else None
        chain = []
        while net is not None:
            hops = scan_loads(net)
            if not hops:
                break
            if len(hops) > 1:
                faults.append(f"net {net} feeds {len(hops)} scan inputs")
            flop, inverted = hops[0]
            if inverted:
                faults.append(f"the link into {flop} inverts")
            if flop in seen:
                faults.append(f"{flop} met twice")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of[flop].get("Q")
        end = design["pins"].get(f"scan_out[{index}]", {}).get("net")
        reaches = net is not None and (end, 0) in buffered(net)
        if chain and not reaches:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    report.check("scan_stitched", not faults and seen == scan, f"{len(seen)} of {len(scan)} scan flops on chains", " ".join(faults[:5]))
    used = [chain for chain in chains if chain]
    limit = int(settings["scan_chain_limit"])
    longest = max((len(chain) for chain in used), default=0)
    report.check("scan_chains", 0 < len(used) <= int(settings["scan_chains"]) and longest <= limit,
                 f"{len(used)} chains, longest {longest} (at most {settings['scan_chains']} of {limit})")
    mixed = [f"{index}:{'/'.join(sorted(set(map(str, (domains[f] for f in chain)))))}" for index, chain in enumerate(chains)
             if len({domains[f] for f in chain}) > 1]
    report.check("scan_domains", not mixed, "one clock domain a chain", " ".join(mixed))
    bad_ends = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            if flop not in first_stages:
                continue
            follower = chain[position + 1] if position + 1 < len(chain) else None
            if follower is None or net_of[follower].get("D") != net_of[flop].get("Q"):
                bad_ends.append(f"{index}:{flop}")
    report.check("scan_synchronizers", not bad_ends,
                 f"{len(first_stages)} synchronizer first stages, each followed by its own next stage", " ".join(bad_ends[:5]))
    for index, chain in enumerate(chains):
        if chain:
            print(f"     chain {index:2d} {domains[chain[0]]:18s} {len(chain):4d} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the placed design")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE") or "wide",
                        help="reads flow/outline_OUTLINE.tcl beside the settings (default $OUTLINE, else wide)")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        outline = read_settings(os.path.join(os.path.dirname(args.settings), f"outline_{args.outline}.tcl"))
        settings.update(outline, outline=args.outline, die=(float(outline["die_width"]), float(outline["die_height"])))
        masters = read_lefs(LEFS)
        design = read_def(args.def_file)
    except (OSError, TypeError, KeyError, ValueError) as error:
        sys.exit(f"check_floorplan: FAIL: cannot read the inputs: {error}")
    report = Report()
    core = check_outline(design, masters, settings, report)
    check_macros(design, masters, settings, core, report)
    check_pins(design, settings, args.pin_order, report)
    check_layers(design, settings, report)
    check_scan(design, masters, settings, report)
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
