import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order follows the data west to east along a lane.
KINDS = [
    ("intake", "intake", 0x1F5FBF),
    ("issue", "issue stage", 0x2EC4D6),
    ("pipeline", "lane pipeline registers", 0xC3D2E2),
    ("rate", "rate converter", 0x2CA02C),
    ("loop", "tracking loop", 0xB5C220),
    ("bin", "bin stage", 0xFF9F1C),
    ("wander", "wander engine", 0xD62728),
    ("drift", "drift engine", 0xE377C2),
    ("latency", "latency engine", 0x8C564B),
    ("events", "event generator", 0x8E5CC9),
    ("register", "register port, crossing", 0x3D3D8F),
    ("spare", "spare gates", 0x000000),
    ("other", "not traced to a unit", 0x9E9E9E),
]
ENGINES = ["wander", "drift", "latency"]
LANE_KINDS = ["issue", "pipeline", "rate", "loop", "bin"] + ENGINES + ["spare"]
COMMON_KINDS = ["intake", "events", "register"]
TAGGED_KINDS = ["issue", "rate", "loop", "bin"]

LANE_NAME = re.compile(r"gen_lane\[(\d+)\]\.u_lane\.(.*)")
ENGINE_NAME = re.compile(r"gen_engine\[(\d+)\]\.")
SPARE_NAME = re.compile(r"spare_lane(\d+)_")
ALARM_NAME = re.compile(r"alarm_cell_(\d+)_")      # release 1.2's cells of the bin stage
LANE_UNITS = [
    (re.compile(r"u_issue\."), "issue"),
    (re.compile(r"u_rate_conv\."), "rate"),
    (re.compile(r"u_loop\."), "loop"),
    (re.compile(r"u_bin\."), "bin"),
]
COMMON_UNITS = [
    (re.compile(r"u_intake\."), "intake"),
    (re.compile(r"u_event_gen\."), "events"),
    (re.compile(r"u_(reg_port|reg_core|reg_reset|clk_reset)\."), "register"),
]

# Names given by synthesis, the repairs, the clock tree, the scan stitch and the ECO. These cells are
# traced to a unit through their nets.
GENERATED_NAME = re.compile(
    r"_\d+_$"
    r"|(rebuffer|fanout|hold|max_length|load_slew|max_cap|input|output|remap)\d+$"
    r"|clkbuf_|clockgate\$_\d+$|sram_clock_buffer_|scan_en_tree_|scan_(en|mode)_port_buffer$"
    r"|eco_(cell|drive)_\d+$")
FILL_NAME = re.compile(r"FILLER_")

PIN_GROUPS = [
    ("clocks and resets", re.compile(r"(clk|rst_n|reg_clk|reg_rst_n)$")),
    ("records in", re.compile(r"rec_")),
    ("events out", re.compile(r"evt_")),
    ("register port", re.compile(r"reg_")),
    ("scan", re.compile(r"scan_")),
]


def fail(message):
    print("picture: " + message, file=sys.stderr)
    sys.exit(1)


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return macros


# DEF
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": None, "die": None, "components": None, "pins": None, "nets": None}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail("DIEAREA is not a rectangle")
                design["die"] = db.Box(*numbers)
            elif words[0] == "COMPONENTS":
                design["components"] = read_components(lines, int(words[1]))
            elif words[0] == "PINS":
                design["pins"] = read_pins(lines, int(words[1]))
            elif words[0] == "NETS":
                design["nets"] = read_nets(lines, int(words[1]))
    missing = [section for section, value in design.items() if value is None]
    if missing:
        fail("%s lacks %s" % (path, ", ".join(missing)))
    if design["units"] != 1000:
        fail("DEF units are %d a micron, 1000 expected" % design["units"])
    return design


def statements(lines, section):
    text = []
    for line in lines:
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail("DEF ends inside " + section)


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def read_components(lines, count):
    components = []
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        placement = PLACEMENT.search(text)
        if words[0] != "-" or not placement:
            fail("unparsed component: " + text.strip()[:120])
        if placement.group(1) == "UNPLACED":
            fail("unplaced component " + words[1])
        components.append((plain(words[1]), words[2], int(placement.group(2)), int(placement.group(3)),
                           placement.group(4)))
    if len(components) != count:
        fail("COMPONENTS declares %d, %d read" % (count, len(components)))
    return components


def read_pins(lines, count):
    pins = []
    for text in statements(lines, "PINS"):
        words = text.split()
        use = re.search(r"\+\s*USE\s+(\S+)", text)
        placement = PLACEMENT.search(text)
        if words[0] != "-" or not placement or placement.group(2) is None:
            fail("unparsed or unplaced pin: " + text.strip()[:120])
        pins.append((plain(words[1]), use.group(1) if use else "SIGNAL",
                     int(placement.group(2)), int(placement.group(3))))
    if len(pins) != count:
        fail("PINS declares %d, %d read" % (count, len(pins)))
    return pins


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(lines, count):
    # Only the connections before a net's first attribute are read, and the routing after it is skipped.
    nets = []
    connections = None
    in_attributes = False
    for line in lines:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            connections = []
            nets.append(connections)
            in_attributes = False
            text = text[2:].lstrip().partition(" ")[2]
        elif connections is None:
            fail("unparsed net line: " + text[:120])
        if not in_attributes:
            head, plus, _ = text.partition("+")
            connections.extend((plain(instance), pin) for instance, pin in CONNECTION.findall(head))
            in_attributes = bool(plus) or head.rstrip().endswith(";")
    else:
        fail("DEF ends inside NETS")
    if len(nets) != count:
        fail("NETS declares %d, %d read" % (count, len(nets)))
    return nets


# UNITS OF THE CELLS
def unit_of(name):
    match = LANE_NAME.match(name)
    if match:
        engine = ENGINE_NAME.match(match.group(2))
        if engine and int(engine.group(1)) >= len(ENGINES):
            fail("instance %s is in an engine beyond the %d of a lane" % (name, len(ENGINES)))
        if engine:
            return ENGINES[int(engine.group(1))], int(match.group(1))
        for pattern, kind in LANE_UNITS:
            if pattern.match(match.group(2)):
                return kind, int(match.group(1))
        return "pipeline", int(match.group(1))
    match = SPARE_NAME.match(name)
    if match:
        return "spare", int(match.group(1))
    match = ALARM_NAME.match(name)
    if match:
        return "bin", int(match.group(1))
    for pattern, kind in COMMON_UNITS:
        if pattern.match(name):
            return kind, None
    if GENERATED_NAME.match(name):
        return None
    fail("instance %s belongs to no unit and has no generated name" % name)


def spread(labels, graph, candidates):
    # Each pass gives the untraced cells next to the last pass's cells their neighbours' majority unit.
    passes = 0
    while candidates:
        found = {}
        for cell in candidates:
            votes = Counter(labels[other] for other in graph.forward[cell] if other in labels)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        labels.update(found)
        candidates = {other for cell in found for other in graph.backward[cell] if other not in labels}
        passes += 1
    return passes


class Graph:
    def __init__(self):
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)

    def link(self, source, target):
        self.forward[source].append(target)
        self.backward[target].append(source)


def trace(components, macros, nets, labels):
    number_of = {name: number for number, (name, *_) in enumerate(components)}
    sinks = Graph()
    drivers = Graph()
    for connections in nets:
        outputs = []
        inputs = []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in number_of:
                fail("a net connects the unknown instance " + instance)
            number = number_of[instance]
            if pin in macros[components[number][1]]["outputs"]:
                outputs.append(number)
            else:
                inputs.append(number)
        for driver in outputs:
            for sink in inputs:
                sinks.link(driver, sink)
                drivers.link(sink, driver)

    # A cell takes the unit that it drives. Cells that drive only ports or untraced cells take the unit that
    # drives them.
    candidates = [cell for cell in sinks.forward if cell not in labels]
    backward = spread(labels, sinks, set(candidates))
    candidates = [cell for cell in drivers.forward if cell not in labels]
    forward = spread(labels, drivers, set(candidates))
    return backward, forward


def densest(points, step, reach):
    # Centre of the most crowded square of (2 reach + 1) steps, to tag a unit where most of it sits
    counts = Counter((x // step, y // step) for x, y in points)
    best = max(counts, key=lambda spot: (sum(counts.get((spot[0] + dx, spot[1] + dy), 0)
                                             for dx in range(-reach, reach + 1)
                                             for dy in range(-reach, reach + 1)), spot))
    return (best[0] * step + step // 2, best[1] * step + step // 2)


# DRAWING
def text_region(text, height, origin, rotate=False, align="centre"):
    region = db.TextGenerator.default_generator().text(text, 0.001, height / 800)
    box = region.bbox()
    shift = 0 if align == "left" else -box.width() // 2
    region.move(shift, -box.height() // 2)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    origin = db.Point(*origin) if isinstance(origin, tuple) else origin
    return region.moved(origin.x, origin.y)


def text_width(text, height):
    return db.TextGenerator.default_generator().text(text, 0.001, height / 800).bbox().width()


def pin_runs(design, join):
    groups = defaultdict(list)
    die = design["die"]
    for name, use, x, y in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        for group, pattern in PIN_GROUPS:
            if pattern.match(name):
                distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom,
                             "north": die.top - y}
                edge = min(distances, key=distances.get)
                groups[(edge, group)].append(x if edge in ("north", "south") else y)
                break
        else:
            fail("pin %s is in no pin group" % name)
    missing = [group for group, _ in PIN_GROUPS if not any(key[1] == group for key in groups)]
    if missing:
        fail("pin groups without pins: " + ", ".join(missing))

    runs = defaultdict(list)
    for (edge, group), places in groups.items():
        places.sort()
        start = places[0]
        for previous, place in zip(places, places[1:] + [None]):
            if place is None or place - previous > join:
                runs[edge].append((start, previous, group))
                start = place
    return {edge: sorted(edge_runs) for edge, edge_runs in runs.items()}


def mark_generated(path, comment):
    # A tEXt chunk right after the header
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(path + " is not a PNG image")
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    for name, master, *_ in components:
        if master not in macros or macros[master]["size"] is None:
            fail("no LEF size for %s (%s)" % (master, name))

    # Units by name
    keys = [(kind, lane) for lane in range(args.lanes) for kind in LANE_KINDS]
    keys += [(kind, None) for kind in COMMON_KINDS]
    known = set(keys)
    labels = {}
    cells = []
    srams = []
    for number, (name, master, x, y, orient) in enumerate(components):
        macro_class = macros[master]["class"]
        if macro_class.startswith("CORE SPACER") or FILL_NAME.match(name):
            continue
        unit = unit_of(name)
        if unit is not None and unit not in known:
            fail("instance %s is in lane %d, outside the %d lanes" % (name, unit[1], args.lanes))
        if macro_class.startswith("BLOCK"):
            if unit is None or unit[0] not in ENGINES:
                fail("macro %s belongs to no histogram engine" % name)
            srams.append((unit, number))
        else:
            cells.append(number)
        if unit is not None:
            labels[number] = unit

    by_name = Counter(labels[cell] for cell in cells if cell in labels)
    empty = [key for key in keys if not by_name[key]]
    if empty:
        fail("units without cells: " + ", ".join(
            kind if lane is None else "%s of lane %d" % (kind, lane) for kind, lane in empty))
    engine_keys = [(engine, lane) for lane in range(args.lanes) for engine in ENGINES]
    if sorted(unit for unit, _ in srams) != sorted(engine_keys):
        fail("SRAMs found for %s, one for each of %s expected" % (sorted(unit for unit, _ in srams), engine_keys))

    backward, forward = trace(components, macros, design["nets"], labels)
    untraced = [cell for cell in cells if cell not in labels]
    print("picture: %d cells, %d by name, %d traced through nets (%d passes back, %d forward), %d not traced"
          % (len(cells), sum(by_name.values()), len(cells) - sum(by_name.values()) - len(untraced),
             backward, forward, len(untraced)))

    # LAYERS
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _) in enumerate(KINDS)}
    for number, name in enumerate(["sram", "die", "spare frame", "pin", "tag", "text"]):
        layers[name] = layout.layer(100 + number, 0)

    um = 1000
    text_height = 46 * um
    gap = 25 * um
    bar = 30 * um

    # Cells coloured by unit
    points = defaultdict(list)
    for cell in cells:
        name, master, x, y, orient = components[cell]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = labels[cell][0] if cell in labels else "other"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        if cell in labels:
            points[labels[cell]].append((x + width // 2, y + height // 2))

    # Spare clusters are framed, since their cells are too few to show.
    for lane in range(args.lanes):
        cluster = db.Box()
        for point in points[("spare", lane)]:
            cluster += db.Point(*point)
        top.shapes(layers["spare frame"]).insert(cluster.enlarged(15 * um, 15 * um))

    die = design["die"]
    top.shapes(layers["die"]).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                              db.Point(die.right, die.bottom), die.p1], 4 * um))

    # SRAMs with their lane and engine
    for (engine, lane), number in srams:
        name, master, x, y, orient = components[number]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        top.shapes(layers["sram"]).insert(box)
        top.shapes(layers["text"]).insert(text_region("lane %d %s" % (lane, engine), text_height, box.center()))

    # Lane tags where most of each unit sits
    tag_height = round(text_height * 0.8)
    for lane in range(args.lanes):
        for kind in TAGGED_KINDS:
            centre = db.Point(*densest(points[(kind, lane)], 40 * um, 3))
            label = "L%d" % lane
            half_width = text_width(label, tag_height) // 2 + 12 * um
            tag = db.Box(centre.x - half_width, centre.y - tag_height * 3 // 4,
                         centre.x + half_width, centre.y + tag_height * 3 // 4)
            top.shapes(layers["tag"]).insert(tag)
            top.shapes(layers["text"]).insert(text_region(label, tag_height, centre))

    # Pin groups: a bar for each run of pins along its edge, named outside it. Runs too close for names
    # centred on them are named beside them.
    bar_offset = gap + bar // 2
    label_offset = gap + bar + gap + text_height // 2
    for edge, runs in pin_runs(design, 300 * um).items():
        crowded = set()
        for number in range(len(runs) - 1):
            first, second = runs[number], runs[number + 1]
            if (first[1] + second[0]) // 2 + text_width(first[2], text_height) // 2 + gap \
                    > (second[0] + second[1]) // 2 - text_width(second[2], text_height) // 2:
                crowded.update([number, number + 1])
        # Short runs are widened to show, and neighbouring runs kept apart.
        ends = [[low - 8 * um, high + 8 * um] for low, high, _ in runs]
        for number in range(len(runs) - 1):
            if ends[number][1] + 20 * um > ends[number + 1][0]:
                split = (runs[number][1] + runs[number + 1][0]) // 2
                ends[number][1] = split - 10 * um
                ends[number + 1][0] = split + 10 * um
        for number, (low, high, group) in enumerate(runs):
            low, high = ends[number]
            middle = (low + high) // 2
            width = text_width(group, text_height)
            outward = {"north": 1, "east": 1, "south": -1, "west": -1}[edge]
            if number in crowded:
                # Beside the bar, on the side away from its neighbour
                along = low - gap - width // 2 if number == min(crowded) else high + gap + width // 2
                across = bar_offset
            else:
                along = middle
                across = label_offset
            if edge in ("north", "south"):
                base = die.top if edge == "north" else die.bottom
                corners = (db.Point(low, base + outward * gap), db.Point(high, base + outward * (gap + bar)))
                origin = db.Point(along, base + outward * across)
            else:
                base = die.right if edge == "east" else die.left
                corners = (db.Point(base + outward * gap, low), db.Point(base + outward * (gap + bar), high))
                origin = db.Point(base + outward * across, along)
            top.shapes(layers["pin"]).insert(db.Box(corners[0], corners[0]) + corners[1])
            top.shapes(layers["text"]).insert(text_region(group, text_height, origin,
                                                          rotate=edge in ("east", "west")))

    # Legend below the die
    entries = [(kind, name) for kind, name, _ in KINDS if kind != "other" or untraced]
    entries += [("sram", "SRAM"), ("pin", "pin group"), ("tag", "lane of the unit")]
    margin = label_offset + text_height
    frame_left = die.left - margin
    frame_right = die.right + margin
    column_width = max(text_width(name, text_height) for _, name in entries) + 4 * text_height
    columns = max(1, (frame_right - frame_left) // column_width)
    column_width = (frame_right - frame_left) // columns
    row_height = round(text_height * 1.7)
    row_top = die.bottom - margin - row_height // 2
    for number, (kind, name) in enumerate(entries):
        x = frame_left + (number % columns) * column_width + text_height // 2
        y = row_top - (number // columns) * row_height
        if kind == "tag":
            swatch = db.Box(x, y - tag_height * 3 // 4, x + 2 * text_height, y + tag_height * 3 // 4)
            top.shapes(layers["text"]).insert(text_region("L0", tag_height, swatch.center()))
        else:
            swatch = db.Box(x, y - text_height // 2, x + 2 * text_height, y + text_height // 2)
        top.shapes(layers["spare frame" if kind == "spare" else kind]).insert(swatch)
        top.shapes(layers["text"]).insert(text_region(name, text_height, (x + 3 * text_height, y), align="left"))
    frame_bottom = row_top - ((len(entries) - 1) // columns) * row_height - row_height // 2
    if args.title:
        frame_bottom -= row_height // 2
        top.shapes(layers["text"]).insert(text_region(args.title, text_height,
                                                      (frame_left + text_height // 2, frame_bottom), align="left"))
        frame_bottom -= row_height // 2

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, hollow=False, width=1):
        info = layout.get_info(layers[layer])
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Later layers are drawn over earlier ones.
    for kind, _, colour in reversed(KINDS):
        show(kind, colour, colour)
    show("die", 0x909090, 0x909090)
    show("spare frame", 0xFF00CC, 0xFF00CC, hollow=True, width=2)
    show("sram", 0xFFFFFF, 0x303030, hollow=True, width=2)
    show("pin", 0x000000, 0x000000)
    show("tag", 0xFFFFFF, 0x000000, width=2)
    show("text", 0x000000, 0x000000)

    frame = db.DBox(frame_left, frame_bottom, frame_right, die.top + margin) * layout.dbu
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, frame, False)
    if not os.path.getsize(args.png_file):
        fail("no image written to " + args.png_file)
    mark_generated(args.png_file, "Generated by flow/picture.py (make picture) from " + args.def_file)
    print("picture: %s, %d x %d pixels, %d SRAMs" % (args.png_file, args.width, height, len(srams)))


if __name__ == "__main__":
    main()
