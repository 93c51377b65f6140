import argparse
import json
import multiprocessing
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db

# FILLED LAYERS
# GDS layer, kit name, fill-to-metal spacing, tile and gap between tiles (um). Fill is the free area of a
# layer cut into tiles, each piece taken as rectangles no narrower than the kit's smallest filler. The
# spacing to the block's own metal is above the kit's minimum to limit the coupling that the fill adds to
# signal wires. Metal2 and Metal3, the most routed, take the kit's minimum spacing and gap, since with 0.6 um
# they stay under the kit's global density of 35%.
LAYERS = [
    (8, "Metal1", 0.6, 4.8, 0.6),
    (10, "Metal2", 0.42, 4.8, 0.42),
    (30, "Metal3", 0.42, 4.8, 0.42),
    (50, "Metal4", 0.6, 4.8, 0.6),
    (67, "Metal5", 0.6, 4.8, 0.6),
    (126, "TopMetal1", 4.0, 8.0, 3.0),
]
DRAWN, PIN, FILLER, NOFILL = 0, 2, 22, 23
TRANS, NO_METAL_FILLER = (26, 0), (160, 0)

# KEEP-OUTS
# No fill over the SRAMs, whose density and wiring are the kit's, nor in a band along the die edge, where the
# chip's wires meet the block's pins.
SRAM_PREFIX = "RM_IHPSG13_1P_"
SRAM_MARGIN = 2.0
EDGE_BAND = 2.0
PIN_MARGIN = 5.0


def kit_rules(kit_drc):
    """Fill widths and spacings of the kit's rule decks, read in place."""
    decks = kit_drc / "rule_decks"
    values = json.loads((decks / "sg13g2_tech_default.json").read_text())
    values = values.get("drc_rules", values)
    maximal = (decks / "sg13g2_maximal.drc").read_text()
    rules = {}
    for _, name, *_ in LAYERS:
        found = {}
        for key, pattern in (("width", r"{0}_filler\.ext_width\(([\d.]+)\.um\)"),
                             ("space", r"{0}_filler\.ext_space\(([\d.]+)\.um\)"),
                             ("trans", r"{0}_filler\.ext_separation\(TRANS, ([\d.]+)\.um\)")):
            match = re.search(pattern.format(name), maximal)
            if not match:
                raise SystemExit(f"fill: the kit's rule deck has no {key} rule for {name}:filler")
            found[key] = float(match.group(1))
        top = name.startswith("TopMetal")
        found["to_metal"] = float(values["TM1Fil_c" if top else "MFil_c"])
        found["max_width"] = float(values["TM1Fil_a1" if top else "MFil_a2"])
        rules[name] = found
    return rules


def box_region(layout, boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*(round(value / layout.dbu) for value in box)))
    return region


def rectangles(polygon, gap, width):
    """Rectangles inside a Manhattan polygon, at least width wide and gap apart: its horizontal slabs, largest
    first, each cut back from the ones already taken."""
    taken = []
    slabs = sorted((part.bbox() for part in polygon.decompose_trapezoids(0)), key=lambda box: -box.area())
    for box in slabs:
        for other in taken:
            if not box.enlarged(gap - 1, gap - 1).overlaps(other):
                continue
            if box.left < other.right and other.left < box.right:
                if box.bottom >= other.bottom:
                    box = db.Box(box.left, max(box.bottom, other.top + gap), box.right, box.top)
                else:
                    box = db.Box(box.left, box.bottom, box.right, min(box.top, other.bottom - gap))
            else:
                if box.left >= other.left:
                    box = db.Box(max(box.left, other.right + gap), box.bottom, box.right, box.top)
                else:
                    box = db.Box(box.left, box.bottom, min(box.right, other.left - gap), box.top)
            if box.width() < width or box.height() < width:
                break
        else:
            if box.width() >= width and box.height() >= width:
                taken.append(box)
    return taken


def fill_layer(layout, die, allowed, tile, gap, min_width):
    """Rectangles in the allowed region cut by a grid of gaps, none narrower than min_width."""
    dbu = layout.dbu
    pitch, cut, width = round((tile + gap) / dbu), round(gap / dbu), round(min_width / dbu)
    lines = db.Region()
    for x in range(die.left + pitch - cut, die.right, pitch):
        lines.insert(db.Box(x, die.bottom, x + cut, die.top))
    for y in range(die.bottom + pitch - cut, die.top, pitch):
        lines.insert(db.Box(die.left, y, die.right, y + cut))
    pieces = allowed - lines
    pieces.merge()

    filled = db.Region()
    for piece in pieces.each():
        if piece.is_box():
            box = piece.bbox()
            if box.width() >= width and box.height() >= width:
                filled.insert(box)
        else:
            for box in rectangles(piece, cut, width):
                filled.insert(box)

    # Pieces that meet only at a corner can give rectangles closer than the gap; the smaller one goes.
    close = filled.space_check(cut, False, db.Metrics.Euclidian).polygons()
    if not close.is_empty():
        crowded = filled.interacting(close)
        keep = db.Region()
        for box in sorted((polygon.bbox() for polygon in crowded.each()), key=lambda box: -box.area()):
            if db.Region(box.enlarged(cut - 1, cut - 1)).interacting(keep).is_empty():
                keep.insert(box)
        filled = (filled - crowded) + keep
    return filled


def layer_fill(job):
    """One layer's fill, in a process of its own: its pieces as a GDS and as rectangles, and its report line."""
    layer, name, spacing, tile, gap = job
    layout, top, rules, srams, inner, folder = SHARED
    dbu = layout.dbu
    die = top.bbox()
    rule = rules[name]
    if spacing < rule["to_metal"] or gap < rule["space"] or tile < rule["width"] or tile > rule["max_width"]:
        raise ValueError(f"the settings of {name} break the kit's filler rules {rule}")

    drawn = db.Region(top.begin_shapes_rec(layout.layer(layer, DRAWN)))
    drawn += db.Region(top.begin_shapes_rec(layout.layer(layer, PIN)))
    drawn.merge()
    pins = db.Region(top.shapes(layout.layer(layer, PIN)))
    blocked = drawn.sized(round(spacing / dbu))
    blocked += pins.sized(round(PIN_MARGIN / dbu))
    blocked += srams.sized(round(SRAM_MARGIN / dbu))
    blocked += db.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL)))
    blocked += db.Region(top.begin_shapes_rec(layout.layer(*TRANS))).sized(round(rule["trans"] / dbu))
    blocked += db.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILLER)))
    allowed = db.Region(inner) - blocked
    allowed.merge()
    filled = fill_layer(layout, die, allowed, tile, gap, rule["width"])

    pieces = db.Layout()
    pieces.dbu = dbu
    pieces.create_cell(top.name).shapes(pieces.layer(layer, FILLER)).insert(filled)
    pieces.write(str(folder / f"{name}.gds"))
    with open(folder / f"{name}.txt", "w") as out:
        for box in filled.decompose_trapezoids_to_region(0).each():
            box = box.bbox()
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    area = die.area()
    drawn_pct, fill_pct = 100 * drawn.area() / area, 100 * filled.area() / area
    return (f"{name:<10} {rule['width']:.2f}/{rule['space']:.2f}/{rule['to_metal']:.2f}"
            f"{'':<13} {spacing:.2f}        {filled.count():>8}  {drawn_pct:6.1f}  {fill_pct:6.1f}  {drawn_pct + fill_pct:6.1f}")


def main():
    global SHARED
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--kit-drc", required=True, type=Path)
    parser.add_argument("--boxes", required=True, help="fill as rectangles in text, for the extraction with fill")
    parser.add_argument("--report", required=True)
    parser.add_argument("--processes", type=int, default=len(LAYERS))
    args = parser.parse_args()

    rules = kit_rules(args.kit_drc)
    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    die_um = top.dbbox()

    # Fill goes into the top cell only
    if any(not top.shapes(layout.layer(layer, FILLER)).is_empty() for layer, *_ in LAYERS):
        raise SystemExit("fill: the input already holds fill")

    srams = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith(SRAM_PREFIX)])
    if srams.count() == 0:
        raise SystemExit("fill: no SRAM found in the layout")
    inner = die.enlarged(-round(EDGE_BAND / dbu), -round(EDGE_BAND / dbu))

    # One process a layer, forked after the layout is read so that each shares it
    with tempfile.TemporaryDirectory(dir=Path(args.boxes).parent) as folder:
        SHARED = (layout, top, rules, srams, inner, Path(folder))
        with multiprocessing.get_context("fork").Pool(args.processes) as pool:
            try:
                lines = pool.map(layer_fill, LAYERS, chunksize=1)
            except ValueError as problem:
                raise SystemExit(f"fill: {problem}")
        with open(args.boxes, "w") as out:
            for layer, name, *_ in LAYERS:
                pieces = db.Layout()
                pieces.read(str(Path(folder) / f"{name}.gds"))
                top.shapes(layout.layer(layer, FILLER)).insert(db.Region(pieces.top_cell().shapes(pieces.layer(layer, FILLER))))
                out.write((Path(folder) / f"{name}.txt").read_text())

    report = [f"fill of {top.name}: die {die_um.width():.2f} x {die_um.height():.2f} um, {srams.count()} SRAMs kept out",
              "layer      rule width/space/to-metal  used spacing  pieces    drawn %  fill %  total %"] + lines
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_out, options)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
