#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan, scan, spare-cell and decap targets."""
import argparse
import fnmatch
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
CLOCK_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp_", "sg13g2_lgcp_")
INVERTING = "sg13g2_inv_"
ANTENNA = "sg13g2_antenna"
REPORTED = 20
CM_PORTS = "cm_*"
EDGE_TOLERANCE = 1.0
SPARE_NAME = re.compile(r"spare_(.+?)_(?:(tie)_)?(\d+)")
REGISTER = "sg13g2_*df*"
AREA_TOLERANCE = 0.01


class Unreadable(Exception):
    pass


def read_settings(paths):
    """Flow settings; a later file overrides an earlier one, as a revision's settings do."""
    settings = {}
    for path in paths:
        for line in open(path):
            # a targets file that starts from another one sources it, as Tcl would
            source = re.match(r"\s*source\s+([\w./-]+)\s*$", line)
            if source:
                settings.update(read_settings([source.group(1)]))
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"settings have no {name}")
    return settings[name]


def tcl_list(text):
    return text.strip("{}").split()


def read_lef(paths):
    """Sizes and pin directions of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise Unreadable("no macros in the LEF files")
    return masters


def lef_files(settings):
    """Cell and memory LEF files, as the flow settings choose them."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, "sg13g2_stdcell.lef")]
    files += [os.path.join(ref, f"{cell}.lef") for cell in tcl_list(setting(settings, "sram_cells"))]
    return files


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [s.split() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}, "wire": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    parts = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in parts:
            raise Unreadable(f"DEF has no {needed} section")
    for words in parts["COMPONENTS"]:
        if words[0] != "-":
            raise Unreadable(f"unparsed component: {' '.join(words[:6])}")
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if place is None:
            design["components"][words[1]] = {"master": words[2], "at": None, "orient": None, "status": None}
            continue
        design["components"][words[1]] = {"master": words[2],
                                           "at": (int(words[place + 2]) / scale, int(words[place + 3]) / scale),
                                           "orient": words[place + 5], "status": words[place]}
    for words in parts["PINS"]:
        if words[0] != "-":
            raise Unreadable(f"unparsed pin: {' '.join(words[:6])}")
        entry = {"layer": None, "at": None}
        for i, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["at"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
        design["pins"][words[1]] = entry
    for words in parts.get("BLOCKAGES", []):
        if words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(w) / scale for w in words if re.fullmatch(r"-?\d+", w)]
            if len(numbers) != 4:
                raise Unreadable(f"unparsed blockage: {' '.join(words)}")
            design["blockages"].append(numbers)
    for words in parts["NETS"]:
        if words[0] != "-":
            raise Unreadable(f"unparsed net: {' '.join(words[:6])}")
        terminals = []
        i = 2
        while i < len(words) and words[i] == "(":
            terminals.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = terminals
        design["wire"][words[1]] = routed_length(words[i:], scale, words[1])
    return design


def routed_length(words, scale, net):
    """Length of a net's routed wires in um, from the points of each ROUTED or NEW segment."""
    length = 0.0
    point = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("+", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            point = None
            i += 1
        elif word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            if len(values) not in (2, 3):
                raise Unreadable(f"unparsed point of net {net}: {' '.join(words[i:close + 1])}")
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            if x == "*" or y == "*":
                raise Unreadable(f"net {net} repeats a coordinate before its first point")
            if point is not None:
                length += (abs(int(x) - int(point[0])) + abs(int(y) - int(point[1]))) / scale
            point = (x, y)
            i = close + 1
        elif word == "RECT" and i + 1 < len(words) and words[i + 1] == "(":
            i = words.index(")", i) + 1
        elif word == "VIRTUAL" and i + 1 < len(words) and words[i + 1] == "(":
            close = words.index(")", i)
            values = words[i + 2:close]
            point = (point[0] if values[0] == "*" and point else values[0],
                     point[1] if values[1] == "*" and point else values[1])
            i = close + 1
        else:
            i += 1
    return length


def area(master, masters):
    if master not in masters or not masters[master]["size"]:
        raise Unreadable(f"no LEF size for {master}")
    width, height = masters[master]["size"]
    return width * height


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    # rounded, so that abutting cells do not overlap by a floating-point remainder
    return [round(x, 4), round(y, 4), round(x + width, 4), round(y + height, 4)]


def core_box(design):
    if not design["rows"]:
        raise Unreadable("DEF has no rows")
    return [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"])]


def check_outline(floorplan, settings, masters, fail):
    core = core_box(floorplan)
    row_height = min(r[1] for r in floorplan["rows"] if r[1] > core[1]) - core[1]
    core[3] += row_height
    width, height = core[2] - core[0], core[3] - core[1]
    used = sum(area(c["master"], masters) for c in floorplan["components"].values())
    utilization = used / (width * height)
    target = float(setting(settings, "core_utilization"))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {utilization:.3f}, target {target}")
    aspect = width / height
    target = float(setting(settings, "core_aspect"))
    if abs(aspect - target) > ASPECT_TOLERANCE:
        fail(f"core aspect {aspect:.3f}, target {target}")
    return core, utilization, aspect


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(gap, blockages):
    """True if the blockages cover the gap rectangle, tested on a grid of points."""
    steps = 20
    for i in range(steps):
        for j in range(steps):
            x = gap[0] + (gap[2] - gap[0]) * (i + 0.5) / steps
            y = gap[1] + (gap[3] - gap[1]) * (j + 0.5) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def check_macros(placed, core, settings, masters, fail):
    cells = set(tcl_list(setting(settings, "sram_cells")))
    channel = float(setting(settings, "pin_channel"))
    back_gap = float(setting(settings, "back_gap"))
    macros = {name: c for name, c in placed["components"].items() if c["master"] in cells}
    if len(macros) != 16:
        fail(f"{len(macros)} memories placed, 16 expected")
    boxes = {}
    for name, macro in macros.items():
        if macro["at"] is None:
            fail(f"{name} is not placed")
            continue
        if macro["orient"] not in ("N", "FS"):
            fail(f"{name} is oriented {macro['orient']}, only R0 (N) and MX (FS) face a channel")
        boxes[name] = box(macro, masters)
        if not (core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1] and boxes[name][3] <= core[3]):
            fail(f"{name} lies outside the core")

    # pins are on the bottom edge at R0 and on the top edge at MX
    for name, outline in boxes.items():
        if macros[name]["orient"] == "N":
            front = [outline[0], outline[1] - 0.9 * channel, outline[2], outline[1]]
        else:
            front = [outline[0], outline[3], outline[2], outline[3] + 0.9 * channel]
        blocked = [other for other, b in boxes.items() if other != name and overlaps(front, b)]
        if blocked:
            fail(f"pin edge of {name} faces {blocked[0]} across less than a channel")

    # back-to-back edges with a keep-out between them
    gaps = 0
    for lower, low_box in boxes.items():
        for upper, up_box in boxes.items():
            if lower == upper or macros[lower]["orient"] != "N" or macros[upper]["orient"] != "FS":
                continue
            space = up_box[1] - low_box[3]
            left, right = max(low_box[0], up_box[0]), min(low_box[2], up_box[2])
            if 0 <= space <= 2 * back_gap and right > left:
                gaps += 1
                if not covered([left, low_box[3], right, up_box[1]], placed["blockages"]):
                    fail(f"no keep-out between the back edges of {lower} and {upper}")
    if not placed["blockages"]:
        fail("no placement blockages")
    return gaps


def pin_sides(settings):
    words = tcl_list(setting(settings, "pin_sides"))
    if len(words) % 2 or not words:
        raise Unreadable("pin_sides is not a list of pattern and edge pairs")
    pairs = list(zip(words[0::2], words[1::2]))
    for pattern, side in pairs:
        if side not in ("north", "south", "east", "west"):
            raise Unreadable(f"pin_sides gives {pattern} the edge {side}")
    return pairs


def expand_order(text):
    """Pin names in order, with bus ranges such as cm_cmd_data[0:63] written out and gaps dropped."""
    names = []
    for item in tcl_list(text):
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            names += [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        elif item != "-":
            names.append(item)
    return names


def check_pins(placed, settings, fail):
    die = placed["die"]
    sides = pin_sides(settings)
    reach = float(setting(settings, "cm_reach"))
    span = float(setting(settings, "south_span"))
    middle = (die[0] + die[2]) / 2
    low, high = LAYERS.index("Metal1"), LAYERS.index(SIGNAL_TOP)
    matched = 0
    cm_pins = []
    for name, pin in placed["pins"].items():
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            continue
        if pin["at"] is None or pin["layer"] is None:
            fail(f"port {name} is not placed")
            continue
        if pin["layer"] not in LAYERS or not low <= LAYERS.index(pin["layer"]) <= high:
            fail(f"port {name} is on {pin['layer']}, above {SIGNAL_TOP}")
        x, y = pin["at"]
        base = name.split("[")[0]
        side = next((edge for pattern, edge in sides if fnmatch.fnmatch(base, pattern)), None)
        if side is None:
            fail(f"port {name} has no side")
            continue
        matched += 1
        where = f"port {name} at ({x:.1f}, {y:.1f})"
        if side == "east" and abs(x - die[2]) > EDGE_TOLERANCE:
            fail(f"{where} is not on the east edge")
        elif side == "west" and abs(x - die[0]) > EDGE_TOLERANCE:
            fail(f"{where} is not on the west edge")
        elif side == "north" and abs(y - die[3]) > EDGE_TOLERANCE:
            fail(f"{where} is not on the north edge")
        elif side == "south" and abs(y - die[1]) > EDGE_TOLERANCE:
            fail(f"{where} is not on the south edge")
        elif side == "south" and abs(x - middle) > span / 2:
            fail(f"{where} is not within {span / 2:.0f} um of the south edge's middle")
        if fnmatch.fnmatch(base, CM_PORTS):
            cm_pins.append((x, y, name))
            if side == "east" and y < die[3] - reach:
                fail(f"{where} is not within {reach:.0f} um of the north-east corner")
    if matched == 0:
        fail("no ports found")

    # a written pin order holds along the edge, west to east
    if "cm_pin_order" in settings:
        order = expand_order(settings["cm_pin_order"])
        found = [name for _, _, name in sorted(cm_pins)]
        if sorted(order) != sorted(found):
            fail(f"the pin order names {len(order)} channel-manager ports, the layout has {len(found)}")
        else:
            for position, (wanted, seen) in enumerate(zip(order, found)):
                if wanted != seen:
                    fail(f"channel-manager pin {position + 1} from the west is {seen}, the order gives {wanted}")
                    break
    return matched


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    output = design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    master = design["components"].get(inst, {}).get("master")
                    if master not in masters:
                        raise Unreadable(f"no LEF for {inst} ({master})")
                    output = masters[master]["pins"].get(pin) == "OUTPUT"
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def sinks(self, net):
        """Loads of a net and their inversion, looking through buffers, inverters and delay cells."""
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst != "PIN" and self.master(inst).startswith(PASS_THROUGH):
                    master = self.master(inst)
                    out = self.pin_net.get((inst, "Y" if master.startswith(INVERTING) else "X"))
                    if out:
                        stack.append((out, inverted ^ master.startswith(INVERTING)))
                else:
                    found.append((inst, pin, inverted))
        return found

    def source(self, net, through):
        """The port that drives a net, looking back through the given cells; None if it is inverted."""
        inverted = False
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return None if inverted else pin
            master = self.master(inst)
            if not master.startswith(through):
                return None
            inverted ^= master.startswith(INVERTING)
            source_pin = "CLK" if "gcp" in master else "A"
            net = self.pin_net.get((inst, source_pin))
        return None


def check_chains(placed, settings, masters, fail):
    netlist = Netlist(placed, masters)
    plan = tcl_list(setting(settings, "scan_chains"))
    clocks = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        clocks += [clock] * int(count)
    first_stage = setting(settings, "synchronizer_first_stage").strip("{}")
    flops = {name for name, c in placed["components"].items() if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    if not flops:
        fail("no scan flops")
    stitched = set()
    lengths = []
    for chain, clock in enumerate(clocks):
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        length, last = 0, None
        while True:
            sinks = [s for s in netlist.sinks(net) if s[1] == "SCD" or (s[0] == "PIN" and s[1].startswith("scan_out"))]
            if len(sinks) != 1:
                fail(f"chain {chain} forks or breaks after {last or 'scan_in'} ({len(sinks)} scan loads)")
                break
            inst, pin, inverted = sinks[0]
            if inverted:
                fail(f"chain {chain} inverts before {inst}")
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {pin}")
                break
            if inst in stitched:
                fail(f"chain {chain} passes {inst} twice")
                break
            stitched.add(inst)
            length += 1
            last = inst
            source = netlist.source(netlist.pin_net.get((inst, "CLK")), CLOCK_THROUGH)
            if source != clock:
                fail(f"chain {chain} on {clock} holds {inst}, clocked by {source}")
            enable = netlist.source(netlist.pin_net.get((inst, "SCE")), PASS_THROUGH)
            if enable != "scan_en":
                fail(f"{inst} takes its scan enable from {enable}")
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                fail(f"{inst} has no output net")
                break
        if last and fnmatch.fnmatch(last, first_stage):
            fail(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return lengths


def check_port_cells(placed, settings, masters, fail, clock_tree):
    """Every port's first cell (inputs) or driving cell (outputs) stands within reach of its pin."""
    netlist = Netlist(placed, masters)
    reach = float(setting(settings, "port_cell_reach"))
    clocks = tcl_list(setting(settings, "scan_chains"))[0::2]
    farthest = 0.0
    for name, pin in placed["pins"].items():
        if pin["direction"] not in ("INPUT", "OUTPUT") or pin["at"] is None:
            continue
        if name in clocks and not clock_tree:
            continue
        net = netlist.pin_net.get(("PIN", name))
        if net is None:
            fail(f"port {name} has no net")
            continue
        cells = [inst for inst, _ in netlist.loads.get(net, []) + [netlist.driver.get(net, ("PIN", ""))]
                 if inst != "PIN" and not placed["components"][inst]["master"].startswith(ANTENNA)]
        if len(cells) != 1:
            fail(f"port {name} meets {len(cells)} cells at its pin, not one")
            continue
        component = placed["components"][cells[0]]
        if component["at"] is None:
            fail(f"port {name}: {cells[0]} is not placed")
            continue
        left, low, right, high = box(component, masters)
        x, y = pin["at"]
        distance = max(0.0, left - x, x - right) + max(0.0, low - y, y - high)
        wire = placed["wire"].get(net, 0.0)
        farthest = max(farthest, distance, wire)
        if distance > reach:
            fail(f"port {name}: {cells[0]} stands {distance:.1f} um from the pin, over {reach:.0f} um")
        if wire > reach:
            fail(f"port {name}: {wire:.1f} um of wire between the pin and {cells[0]}, over {reach:.0f} um")
    return farthest


def check_layers(settings, fail):
    for name in ("signal_layers", "clock_layers"):
        value = setting(settings, name)
        match = re.fullmatch(r"(\w+)-(\w+)", value)
        if not match or match.group(1) not in LAYERS or match.group(2) not in LAYERS:
            raise Unreadable(f"{name} is not a layer range: {value}")
        if LAYERS.index(match.group(1)) > LAYERS.index(match.group(2)):
            fail(f"{name} {value} runs downwards")
        if match.group(2) != SIGNAL_TOP:
            fail(f"{name} {value} does not end at {SIGNAL_TOP}")


def pins_of(master, masters, direction):
    return [pin for pin, way in masters[master]["pins"].items() if way == direction]


def spare_clusters(design):
    """Spare gates and their tie cells, by cluster, as the instance names give them."""
    clusters = {}
    for name in design["components"]:
        match = SPARE_NAME.fullmatch(name)
        if match:
            cluster = clusters.setdefault(match.group(1), {"gates": [], "ties": []})
            cluster["ties" if match.group(2) else "gates"].append(name)
    return clusters


def grid_point(centre, core, pitch):
    """The nearest point of the spare grid, whose points stand half a pitch in from the core's lower left corner."""
    point = []
    for axis in (0, 1):
        origin = core[axis] + pitch / 2
        last = int((core[axis + 2] - origin) // pitch)
        index = min(max(round((centre[axis] - origin) / pitch), 0), last)
        point.append((index, origin + index * pitch))
    return point


def check_spares(design, core, settings, masters, fail):
    pitch = float(setting(settings, "spare_pitch"))
    plan = tcl_list(setting(settings, "spare_cluster"))
    tie = setting(settings, "spare_tie")
    fanout = int(setting(settings, "spare_tie_fanout"))
    wanted = int(setting(settings, "spare_clusters"))
    reach = float(setting(settings, "spare_register_reach"))
    if len(plan) % 2 or not plan:
        raise Unreadable("spare_cluster is not a list of master and count pairs")
    kinds = {master: int(count) for master, count in zip(plan[0::2], plan[1::2])}
    for master in list(kinds) + [tie]:
        if master not in masters:
            raise Unreadable(f"no LEF for the spare cell {master}")
    tie_pins = pins_of(tie, masters, "OUTPUT")
    if len(tie_pins) != 1:
        raise Unreadable(f"{tie} has {len(tie_pins)} outputs")
    inputs = sum(count * len(pins_of(master, masters, "INPUT")) for master, count in kinds.items())
    ties_wanted = -(-inputs // fanout)

    clusters = spare_clusters(design)
    if len(clusters) != wanted:
        fail(f"{len(clusters)} spare clusters, {wanted} expected")
    netlist = Netlist(design, masters)
    spare_pins = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst in design["components"] and SPARE_NAME.fullmatch(inst):
                spare_pins.setdefault(inst, []).append((pin, net))

    centres = {}
    boxes = {}
    taken = {}
    cells = ties = 0
    for cluster, members in sorted(clusters.items()):
        label = f"spare cluster {cluster}"
        gates, tie_cells = members["gates"], members["ties"]
        cells += len(gates) + len(tie_cells)
        ties += len(tie_cells)

        # contents
        held = {}
        for gate in gates:
            master = design["components"][gate]["master"]
            held[master] = held.get(master, 0) + 1
        if held != kinds:
            extra = sorted(f"{m} {n - kinds.get(m, 0):+d}" for m, n in held.items() if n != kinds.get(m, 0))
            extra += sorted(f"{m} -{n}" for m, n in kinds.items() if m not in held)
            fail(f"{label} differs from the plan: {', '.join(extra)}")
        strangers = [t for t in tie_cells if design["components"][t]["master"] != tie]
        if strangers:
            fail(f"{label}: {strangers[0]} is a {design['components'][strangers[0]]['master']}, not a {tie}")
        if len(tie_cells) != ties_wanted:
            fail(f"{label} has {len(tie_cells)} tie cells, {ties_wanted} expected")

        # tie nets
        own = set()
        for cell in tie_cells:
            net = netlist.pin_net.get((cell, tie_pins[0]))
            if net is None:
                fail(f"tie {cell} drives no net")
                continue
            own.add(net)
            if net != f"{cell}_net":
                fail(f"tie {cell} drives the net {net}, not {cell}_net")
            loads = netlist.loads.get(net, [])
            if not 1 <= len(loads) <= fanout:
                fail(f"tie {cell} drives {len(loads)} pins, 1 to {fanout} allowed")
            for inst, pin in loads:
                if inst not in gates or masters[design["components"][inst]["master"]]["pins"].get(pin) != "INPUT":
                    fail(f"tie {cell} drives {inst} {pin}, not an input of its own cluster's spares")
                    break
        for gate in gates:
            for pin in pins_of(design["components"][gate]["master"], masters, "INPUT"):
                if netlist.pin_net.get((gate, pin)) not in own:
                    fail(f"spare input {gate} {pin} is not on a tie net of {label}")

        # a gate's inputs and a tie's output on the cluster's own tie nets, and no other pin on any net
        for cell in gates + tie_cells:
            master = design["components"][cell]["master"]
            for pin, net in spare_pins.get(cell, []):
                if cell in tie_cells:
                    allowed = pin == tie_pins[0] and netlist.driver.get(net) == (cell, pin)
                else:
                    allowed = masters[master]["pins"].get(pin) == "INPUT" and net in own
                if not allowed:
                    fail(f"spare {cell} {pin} is on the net {net}")
            if fnmatch.fnmatch(master, REGISTER) or "CLK" in masters[master]["pins"]:
                fail(f"spare {cell} is a register ({master})")

        # placement
        placed = [cell for cell in gates + tie_cells if design["components"][cell]["at"] is not None]
        for cell in gates + tie_cells:
            status = design["components"][cell]["status"]
            if status != "FIXED":
                fail(f"spare {cell} is {status or 'not placed'}, not FIXED")
        if not placed:
            continue
        outlines = [box(design["components"][cell], masters) for cell in placed]
        boxes[cluster] = [min(b[0] for b in outlines), min(b[1] for b in outlines),
                          max(b[2] for b in outlines), max(b[3] for b in outlines)]
        centre = ((boxes[cluster][0] + boxes[cluster][2]) / 2, (boxes[cluster][1] + boxes[cluster][3]) / 2)
        centres[cluster] = centre
        (column, x), (row, y) = grid_point(centre, core, pitch)
        if abs(centre[0] - x) > pitch / 2 or abs(centre[1] - y) > pitch / 2:
            fail(f"{label} centre ({centre[0]:.1f}, {centre[1]:.1f}) is over half a pitch from the grid point ({x:.1f}, {y:.1f})")
        elif (column, row) in taken:
            fail(f"spare clusters {taken[(column, row)]} and {cluster} share the grid point ({x:.1f}, {y:.1f})")
        else:
            taken[(column, row)] = cluster

    # register reach
    farthest, register = 0.0, None
    for name, component in design["components"].items():
        master = component["master"]
        if not fnmatch.fnmatch(master, REGISTER) or "CLK" not in masters.get(master, {}).get("pins", {}):
            continue
        if component["at"] is None or not centres:
            continue
        outline = box(component, masters)
        x, y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        if distance > farthest:
            farthest, register = distance, name
    if not centres:
        fail("no placed spare cluster, so no register reach")
    elif register is None:
        fail("no placed registers")
    elif farthest > reach:
        fail(f"register {register} is {farthest:.1f} um from the nearest spare cluster, over {reach:.0f} um")
    summary = f"{len(clusters)} spare clusters, {cells} spare cells with {ties} ties, "
    summary += f"registers at most {farthest:.1f} um from a cluster ({register})" if register else "no register reach"
    return boxes, summary


def check_decaps(design, settings, masters, fail, spare_boxes, routed):
    cells = tcl_list(setting(settings, "decap_cells"))
    decaps = {name: c for name, c in design["components"].items() if c["master"] in cells}
    if not decaps and not routed:
        return "no decaps before global routing, decap targets not checked"
    plan = tcl_list(setting(settings, "decap_count"))
    if len(plan) % 2 or not plan:
        raise Unreadable("decap_count is not a list of master and count pairs")
    wanted = {master: int(count) for master, count in zip(plan[0::2], plan[1::2])}
    wanted_area = float(setting(settings, "decap_area"))
    keepout = [float(v) for v in tcl_list(setting(settings, "decap_north_keepout"))]
    if len(keepout) != 3:
        raise Unreadable("decap_north_keepout is not xmin xmax depth")

    # counts and area
    counts = {master: 0 for master in list(cells) + list(wanted)}
    for component in decaps.values():
        counts[component["master"]] += 1
    for master, count in counts.items():
        if count != wanted.get(master, 0):
            fail(f"{count} {master}, {wanted.get(master, 0)} expected")
    total = sum(count * area(master, masters) for master, count in counts.items() if count)
    if abs(total - wanted_area) > AREA_TOLERANCE:
        fail(f"decap area {total:.2f} um2, {wanted_area:.2f} expected")

    # placement, clear of the spares and of the north keep-out
    top = design["die"][3]
    north = [keepout[0], top - keepout[2], keepout[1], top]
    spare_outlines = sorted(spare_boxes.items(), key=lambda item: item[1][0])
    for name, component in sorted(decaps.items()):
        if component["status"] != "FIXED":
            fail(f"decap {name} is {component['status'] or 'not placed'}, not FIXED")
        if component["at"] is None:
            continue
        outline = box(component, masters)
        if overlaps(outline, north):
            fail(f"decap {name} lies in the north keep-out")
        for cluster, spare in spare_outlines:
            if spare[0] >= outline[2]:
                break
            if overlaps(outline, spare):
                fail(f"decap {name} overlaps spare cluster {cluster}")
    listed = ", ".join(f"{counts[m]} {m}" for m in counts)
    return f"decaps {listed}, {total:.2f} um2"


def check(floorplan_text, placed_text, settings, masters, clock_tree=True, routed=True):
    failures = []
    fail = failures.append
    floorplan = read_def(floorplan_text)
    placed = read_def(placed_text)
    if floorplan["die"] != placed["die"]:
        fail("the placed die differs from the floorplan's")
    core, utilization, aspect = check_outline(floorplan, settings, masters, fail)
    gaps = check_macros(placed, core, settings, masters, fail)
    ports = check_pins(placed, settings, fail)
    lengths = check_chains(placed, settings, masters, fail)
    farthest = check_port_cells(placed, settings, masters, fail, clock_tree)
    check_layers(settings, fail)
    spare_boxes, spares = check_spares(placed, core, settings, masters, fail)
    decaps = check_decaps(placed, settings, masters, fail, spare_boxes, clock_tree and routed)
    summary = (f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, starting utilization {utilization:.3f} "
               f"(synthesized cells and macros over the core), "
               f"aspect {aspect:.3f}, {gaps} back-edge gaps, {ports} ports, chains {lengths}, "
               f"port cells at most {farthest:.1f} um from their pins\n{spares}\n{decaps}")
    return failures, summary


def rotate_macro(text, settings):
    cells = tcl_list(setting(settings, "sram_cells"))
    pattern = re.compile(r"^(\s*-\s+\S+\s+(?:%s)\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FS)(\s*;)" % "|".join(cells), re.M)
    mutated, count = pattern.subn(r"\1E\3", text, count=1)
    if count != 1:
        raise Unreadable("self-test found no memory to rotate")
    return mutated


def move_port(text, settings):
    pattern = re.compile(r"^(\s*-\s+cm_rsp_valid\s.*?(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M | re.S)
    mutated, count = pattern.subn(r"\g<1>0\3", text, count=1)
    if count != 1:
        raise Unreadable("self-test found no cm_rsp_valid port to move")
    return mutated


def move_port_cell(text, settings):
    """Moves the cell at fe_i[0]'s pin to the middle of the die."""
    design = read_def(text)
    net = next((n for n, terminals in design["nets"].items() if ("PIN", "fe_i[0]") in terminals), None)
    cells = [inst for inst, _ in design["nets"].get(net, []) if inst != "PIN"]
    if not cells:
        raise Unreadable("self-test found no cell at fe_i[0]")
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = design["die"]
    middle = (int((die[0] + die[2]) / 2 * scale), int((die[1] + die[3]) / 2 * scale))
    pattern = re.compile(r"^(\s*-\s+%s\s+\S+\s+.*?(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+(\s*\))" % re.escape(cells[0]), re.M)
    mutated, count = pattern.subn(r"\g<1>%d %d\2" % middle, text, count=1)
    if count != 1:
        raise Unreadable(f"self-test could not move {cells[0]}")
    return mutated


def remove_cluster(text, settings):
    """Drops the first spare cluster, its gates, ties and tie nets, from the DEF text."""
    design = read_def(text)
    clusters = spare_clusters(design)
    if not clusters:
        raise Unreadable("self-test found no spare cluster to remove")
    members = clusters[sorted(clusters)[0]]
    cells = set(members["gates"] + members["ties"])
    nets = {net for net, terminals in design["nets"].items() if any(inst in cells for inst, _ in terminals)}
    for section, names in (("COMPONENTS", cells), ("NETS", nets)):
        match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
        removed = []

        def drop(statement):
            if statement.group(1) in names:
                removed.append(statement.group(1))
                return ""
            return statement.group(0)

        body = re.sub(r"^[ \t]*-\s+(\S+)\s[^;]*;[ \t]*\n", drop, match.group(2), flags=re.M)
        if len(removed) != len(names):
            raise Unreadable(f"self-test removed {len(removed)} of {len(names)} {section.lower()} of the cluster")
        text = f"{text[:match.start()]}{section} {int(match.group(1)) - len(removed)} ;{body}{text[match.end(2):]}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a revision's settings follow the base's")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--no-clock-tree", action="store_true",
                        help="a layout before the clock tree, whose clock pins have no root buffer yet")
    parser.add_argument("--no-decaps", action="store_true",
                        help="a layout before global routing, which has no decoupling cells yet")
    parser.add_argument("--self-test", action="store_true",
                        help="check copies with a rotated memory, a moved port, a moved port cell and "
                             "a missing spare cluster, which must fail")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lef(lef_files(settings))
        floorplan_text = open(args.floorplan).read()
        placed_text = open(args.placed).read()
        if args.self_test:
            missed = 0
            for name, mutate, expected in (("rotated memory", rotate_macro, None), ("moved port", move_port, None),
                                           ("moved port cell", move_port_cell, None),
                                           ("missing spare cluster", remove_cluster, "spare clusters,")):
                failures, _ = check(floorplan_text, mutate(placed_text, settings), settings, masters,
                                    not args.no_clock_tree, not args.no_decaps)
                for line in failures[:REPORTED]:
                    print(f"{name}: FAIL {line}")
                if not failures:
                    print(f"{name}: passed, but must fail")
                    missed += 1
                elif expected and not any(expected in line for line in failures):
                    print(f"{name}: refused, but not for its cluster count")
                    missed += 1
            print("self-test: " + ("every bad input refused" if not missed else f"{missed} bad inputs passed"))
            return 1 if missed else 0
        failures, summary = check(floorplan_text, placed_text, settings, masters, not args.no_clock_tree,
                                  not args.no_decaps)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_layout: cannot check: {error}")
        return 2
    print(summary)
    for line in failures[:REPORTED]:
        print(f"FAIL {line}")
    if len(failures) > REPORTED:
        print(f"FAIL ... and {len(failures) - REPORTED} more")
    print("check_layout: " + ("PASS" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
