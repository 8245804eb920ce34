# ============================================================================
# mask_diff.py : layer-by-layer XOR of two GDS files of the block
# ============================================================================
import argparse
import collections
import hashlib
import heapq
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only fix may change. Every other layer, unknown ones
# included, is a base layer.
METAL_ONLY = {f"M{level}" for level in range(2, 8)} | {f"V{level}" for level in range(1, 7)}


def arguments():
    parser = argparse.ArgumentParser(prog="mask_diff.py")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("report", nargs="?", help="report file (compare)")
    parser.add_argument("--move", metavar="INSTANCE",
                        help="write AFTER as a copy of BEFORE with INSTANCE moved in x")
    parser.add_argument("--step", type=float, default=0.054, help="move in um (one site)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shown", type=int, default=3, help="polygons listed per differing layer")
    options = parser.parse_args()
    if options.move is None and options.report is None:
        parser.error("a comparison needs a report file")
    return options


def read_gds(path):
    if not os.path.isfile(path):
        raise OSError(f"no file {path}")
    with open(path, "rb") as gds:
        digest = hashlib.sha256(gds.read()).hexdigest()[:16]
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OSError(f"{path} has {len(tops)} top cells")
    return layout, tops[0], digest


# ---- kit layer names ---------------------------------------------------------
# The display file names most layers with their purpose. Where it gives no
# name, the LEF/DEF layer map of the technology file is asked.
def kit_layer_names(technology_path):
    if not os.path.isfile(technology_path):
        raise OSError(f"no technology file {technology_path}")
    technology = db.Technology()
    technology.load(technology_path)
    names = {}

    properties_path = os.path.join(os.path.dirname(technology_path), technology.layer_properties_file)
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # The reader options are held in a variable, because a chained call
    # frees them before the layer map is read.
    reader_options = technology.load_layout_options
    lefdef_map = reader_options.lefdef_config.layer_map.to_string()
    for line in lefdef_map.splitlines():
        mapped = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if mapped:
            names.setdefault((int(mapped.group(2)), int(mapped.group(3))), mapped.group(1))
    if not names:
        raise OSError(f"no layer names in {technology_path}")
    return names


def layer_class(name):
    if name is None:
        return "base"
    return "metal-only" if re.split(r"[\s.]", name)[0].upper() in METAL_ONLY else "base"


# ---- labels --------------------------------------------------------------------
def labels(top, layer):
    texts = db.Texts(top.begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# ---- compare ---------------------------------------------------------------------
def compare(options):
    started = time.time()
    names = kit_layer_names(os.environ.get("KLAYOUT_TECH", ""))
    before, before_top, before_digest = read_gds(options.before)
    after, after_top, after_digest = read_gds(options.after)
    if before.dbu != after.dbu:
        raise OSError(f"database units differ ({before.dbu} and {after.dbu} um)")

    present = [{(info.layer, info.datatype) for info in layout.layer_infos()} for layout in (before, after)]
    keys = sorted(present[0] | present[1])

    # Every layer is fed to one tiled pass, so each tile is read once for
    # all layers. A layer missing from one file is made there empty.
    processor = db.TilingProcessor()
    processor.threads = options.threads
    processor.tile_size(options.tile, options.tile)
    processor.dbu = before.dbu
    results = []
    for index, (number, datatype) in enumerate(keys):
        before_layer = before.layer(number, datatype)
        after_layer = after.layer(number, datatype)
        processor.input(f"a{index}", before, before_top.cell_index(), before_layer)
        processor.input(f"b{index}", after, after_top.cell_index(), after_layer)
        region = db.Region()
        processor.output(f"x{index}", region)
        processor.queue(f"_output(x{index}, a{index} ^ b{index})")
        results.append((before_layer, after_layer, region))
    processor.execute("mask XOR")

    rows = []
    for (number, datatype), (before_layer, after_layer, region) in zip(keys, results):
        region.merge()
        label_change = labels(before_top, before_layer)
        label_change.subtract(labels(after_top, after_layer))
        moved_labels = sum(abs(count) for count in label_change.values())
        first = heapq.nsmallest(options.shown, (polygon.bbox() for polygon in region.each()),
                                key=lambda box: (box.left, box.bottom))
        name = names.get((number, datatype))
        rows.append({
            "name": name or "unknown",
            "gds": f"{number}/{datatype}",
            "in": "both" if all((number, datatype) in layers for layers in present)
                  else "before" if (number, datatype) in present[0] else "after",
            "class": layer_class(name),
            "area": region.area() * before.dbu * before.dbu,
            "polygons": region.count(),
            "labels": moved_labels,
            "first": [box.to_dtype(before.dbu) for box in first],
        })
    inputs = [("before", options.before, before_top.name, before_digest),
              ("after", options.after, after_top.name, after_digest)]
    return rows, inputs, time.time() - started


def write_report(options, rows, inputs, seconds):
    lines = [f"Mask changes of {inputs[1][2]}", ""]
    for label, path, top, digest in inputs:
        lines.append(f"{label:<8} {path} (top cell {top}, sha256 {digest})")
    lines.append(f"XOR      flat, {options.tile:g} um tiles, {options.threads} threads, {seconds:.0f} s")
    lines.append("")

    header = (f"{'layer':<18} {'gds':<8} {'in':<7} {'class':<11} {'xor um2':>12} {'polygons':>9} "
              f"{'labels':>7}  differs")
    lines += [header, "-" * len(header)]
    for row in rows:
        row["differs"] = row["polygons"] > 0 or row["labels"] > 0
        lines.append(f"{row['name']:<18} {row['gds']:<8} {row['in']:<7} {row['class']:<11} {row['area']:>12.6f} "
                     f"{row['polygons']:>9} {row['labels']:>7}  {'yes' if row['differs'] else 'no'}")

    changed = [row for row in rows if row["differs"]]
    if changed:
        lines += ["", "First differing polygons (um)"]
        for row in changed:
            boxes = "  ".join(f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
                              for box in row["first"])
            lines.append(f"{row['name']:<18} {row['gds']:<8} {boxes or 'labels only'}")

    misses = [row for row in changed if row["class"] == "base"]
    lines.append("")
    for row in misses:
        where = f", first at {row['first'][0]}" if row["first"] else ""
        lines.append(f"MISS {row['name']} {row['gds']}: {row['area']:.6f} um2 in {row['polygons']} polygons, "
                     f"{row['labels']} labels{where}")
    metal = " ".join(row["name"].split()[0] for row in changed if row["class"] == "metal-only") or "none"
    if misses:
        base_count = sum(row["class"] == "base" for row in rows)
        lines.append(f"RESULT fail: {len(misses)} of {base_count} base layers differ")
    else:
        lines.append(f"RESULT pass: no base layer differs (metal-only changes: {metal})")
    return lines, bool(misses)


# ---- bad input ---------------------------------------------------------------------
# The named instance of a kit cell is shifted in x in a copy of the GDS,
# the rest of the file is written back unchanged.
def move_instance(options):
    layout, top, _ = read_gds(options.before)
    found = [instance for instance in top.each_inst() if instance.property(1) == options.move]
    if len(found) != 1:
        raise OSError(f"{len(found)} instances named {options.move} in {options.before}")
    instance = found[0]
    if "_ASAP7_" not in instance.cell.name:
        raise OSError(f"{options.move} is a {instance.cell.name}, not a kit cell")
    old = instance.dtrans
    instance.dtrans = db.DTrans(db.DVector(options.step, 0)) * old
    layout.write(options.after)
    print(f"mask_diff: {options.move} ({instance.cell.name}) moved from {old.disp} to {instance.dtrans.disp}")


def main():
    options = arguments()
    if options.move:
        try:
            move_instance(options)
        except (OSError, RuntimeError) as error:
            sys.exit(f"mask_diff: {error}")
        return 0

    try:
        rows, inputs, seconds = compare(options)
        lines, failed = write_report(options, rows, inputs, seconds)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        lines, failed = [f"mask_diff: {error}", "RESULT fail: the comparison could not run"], True
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
