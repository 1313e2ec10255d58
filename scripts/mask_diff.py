#!/usr/bin/env python3
"""Masks that differ between a base layout and its ECO, compared layer by layer on the flattened top cell."""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
TILE_SIZE = 20.0
THREADS = 4


class Failure(Exception):
    pass


def split_name(text, datatype):
    """Mask name and purpose of a layer-table entry such as "M1 pin" or "M1.PIN"."""
    words = text.replace(".", " ").split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), "drawing" if datatype == 0 else "-"


def read_layer_map(platform):
    """(layer, datatype) -> (mask, purpose) from the platform's layer properties and technology files."""
    folder = os.path.join(platform, "KLayout")
    properties_files = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    technology_files = sorted(glob.glob(os.path.join(folder, "*.lyt")))
    if not properties_files and not technology_files:
        raise Failure(f"no .lyp or .lyt layer table in {folder}")

    # Layer table entries
    names = {}
    for path in properties_files:
        try:
            tree = ElementTree.parse(path)
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read layer table {path}: {error}")
        for entry in tree.iter():
            if entry.tag not in ("properties", "group-members"):
                continue
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                key = (int(source.group(1)), int(source.group(2)))
                names.setdefault(key, split_name(label, key[1]))

    # The technology's LEF/DEF map names layers that the table leaves blank (the die area, 235/0).
    for path in technology_files:
        try:
            tree = ElementTree.parse(path)
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read technology {path}: {error}")
        for entry in tree.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
                key = (int(layer), int(datatype))
                names.setdefault(key, split_name(name, key[1]))

    if not names:
        raise Failure(f"the layer tables in {folder} name no layer")
    return names


def read_layout(path, role, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        message = " ".join(str(error).split())
        raise Failure(f"cannot read {role} {path}: {message}")
    if not layout.has_cell(top_name):
        raise Failure(f"{role} {path} has no cell {top_name}")
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def flat_counts(layout, top, keys):
    """Shapes of every layer in the flattened top cell, counted through the hierarchy."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.size()

    counts = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is None:
            counts[key] = 0
            continue
        counts[key] = sum(count * layout.cell(cell).shapes(index).size() for cell, count in multiplicity.items())
    return counts, multiplicity


def empty_cells(layout, multiplicity):
    """Cells placed under the top that hold no shapes at all (abstracts written without their GDS)."""
    found = []
    for index, count in multiplicity.items():
        cell = layout.cell(index)
        if cell.is_empty():
            found.append((cell.name, count))
    return sorted(found)


def text_set(layout, top, key, multiplicity, dbu):
    """Flat texts of a layer as (string, x, y) in units of dbu."""
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()

    # Flattening a polygon layer into Texts walks all its shapes, so look for texts cell by cell first.
    if not any(next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None) for cell in multiplicity):
        return collections.Counter()

    scale = layout.dbu / dbu
    texts = db.Texts(top.begin_shapes_rec(index))
    if scale == 1:
        return collections.Counter((text.string, text.x, text.y) for text in texts.each())
    return collections.Counter(
        (text.string, round(text.x * scale), round(text.y * scale)) for text in texts.each())


def xor_areas(base, base_top, eco, eco_top, keys):
    """XOR area (um2) of the merged polygons of every layer, tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_SIZE, TILE_SIZE)

    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base_top.begin_shapes_rec(base.layer(*key)))
        processor.input(f"b{number}", eco_top.begin_shapes_rec(eco.layer(*key)))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")

    try:
        processor.execute("mask_diff")
    except RuntimeError as error:
        message = " ".join(str(error).split())
        raise Failure(f"XOR did not complete: {message}")
    return {key: region.area() * base.dbu ** 2 for key, region in results.items()}


def compare(arguments):
    started = time.time()
    layer_map = read_layer_map(arguments.platform)
    masks_known = {mask.lower(): mask for mask, purpose in layer_map.values()}

    frozen = [name.strip() for name in arguments.frozen.split(",") if name.strip()] if arguments.frozen else []
    unknown = [name for name in frozen if name.lower() not in masks_known]
    if unknown:
        raise Failure(f"--frozen names layers that the platform map lacks: {', '.join(unknown)}")

    base = read_layout(arguments.base, "base", arguments.top)
    eco = read_layout(arguments.eco, "ECO", arguments.top)
    base_top = base.cell(arguments.top)
    eco_top = eco.cell(arguments.top)
    read_time = time.time() - started

    # Outline
    base_box = base_top.dbbox()
    eco_box = eco_top.dbbox()
    print(f"mask_diff: base {arguments.base} (dbu {base.dbu:g} um, {arguments.top} outline {base_box})")
    print(f"mask_diff: eco  {arguments.eco} (dbu {eco.dbu:g} um, {arguments.top} outline {eco_box})")
    if base_box.empty():
        raise Failure(f"{arguments.top} is empty in base {arguments.base}")
    if base_box != eco_box:
        raise Failure(f"die outlines differ: base {base_box} um, ECO {eco_box} um")

    # Every layer must be in the map
    keys = sorted(layer_keys(base) | layer_keys(eco))
    unmapped = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in layer_map]
    if unmapped:
        raise Failure(f"layers not in the platform map: {', '.join(unmapped)}")

    # Shape counts and XOR
    base_counts, base_multiplicity = flat_counts(base, base_top, keys)
    eco_counts, eco_multiplicity = flat_counts(eco, eco_top, keys)
    areas = xor_areas(base, base_top, eco, eco_top, keys)

    rows = []
    differing = collections.OrderedDict()
    for key in keys:
        mask, purpose = layer_map[key]
        base_texts = text_set(base, base_top, key, base_multiplicity, base.dbu)
        eco_texts = text_set(eco, eco_top, key, eco_multiplicity, base.dbu)
        texts_changed = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        changed = areas[key] > 0 or texts_changed > 0
        if changed:
            differing.setdefault(mask, []).append(f"{key[0]}/{key[1]}")
        rows.append((mask, f"{key[0]}/{key[1]}", purpose, base_counts[key], eco_counts[key],
                     f"{areas[key]:.6f}", str(texts_changed), "differs" if changed else "same"))

    header = ("layer", "gds", "purpose", "base shapes", "eco shapes", "xor um2", "texts", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if 3 <= column <= 6 else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    for role, layout, multiplicity in (("base", base, base_multiplicity), ("eco", eco, eco_multiplicity)):
        for name, count in empty_cells(layout, multiplicity):
            print(f"mask_diff: note: {role} places {count} x {name}, which holds no shapes, "
                  "so its contents are not compared")

    masks = []
    for key in keys:
        if layer_map[key][0] not in masks:
            masks.append(layer_map[key][0])
    for mask, datatypes in differing.items():
        print(f"mask_diff: {mask} differs on {', '.join(datatypes)}")
    print(f"mask_diff: read in {read_time:.1f} s, compared in {time.time() - started - read_time:.1f} s "
          f"({THREADS} threads, {TILE_SIZE:g} um tiles)")
    if differing:
        print(f"mask_diff: {len(differing)} of {len(masks)} layers differ: {', '.join(differing)}")
    else:
        print("mask_diff: no layer differs")

    frozen_changed = [masks_known[name.lower()] for name in frozen if masks_known[name.lower()] in differing]
    if frozen_changed:
        raise Failure(f"frozen layers differ: {', '.join(frozen_changed)}")
    return list(differing)


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files.")
    parser.add_argument("base", help="base layout (GDS)")
    parser.add_argument("eco", help="ECO layout (GDS)")
    parser.add_argument("--platform", required=True, help="platform folder, whose KLayout/ holds the layer tables")
    parser.add_argument("--top", default="cnc", help="top cell (default cnc)")
    parser.add_argument("--frozen", help="comma-separated layers that must not differ, e.g. M8,M9,V8")
    parser.add_argument("-o", "--output", help="file for the names of the differing masks")
    arguments = parser.parse_args()

    # Remove an old list first, so that a failed run leaves none behind.
    if arguments.output and os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        differing = compare(arguments)
    except Failure as failure:
        print(f"mask_diff: FAIL {failure}")
        return 1

    if arguments.output:
        with open(arguments.output, "w") as listing:
            listing.write(f"# masks that differ between {arguments.base} and {arguments.eco}\n")
            for mask in differing:
                listing.write(f"{mask}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
