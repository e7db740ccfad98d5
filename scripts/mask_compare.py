"""Layer by layer XOR of two GDS files of the same block, for a metal-only change."""

import argparse
import collections
import csv
import hashlib
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from integration_tables import table

KIT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"


class CannotRun(Exception):
    pass


# Layer names of the kit
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CannotRun(f"no layers in {path}")
    return names


def read_back_end(path):
    """GDS layer numbers of the wiring and via layers in the router's stream map."""
    layers = {}
    try:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) != 4 or line.startswith("#"):
                    continue
                name, purposes, number, _ = fields
                if set(purposes.split(",")) & {"NET", "VIA"}:
                    layers[int(number)] = name
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read the stream map {path}: {error}")
    if not layers:
        raise CannotRun(f"no wiring layers in {path}")
    return layers


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CannotRun(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


# Flat counts
def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def flat_count(layout, counts, layer):
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items() if count)


# Content hashes
def cell_hashes(layout, top):
    """A hash of each cell below the top, over its shapes and placed children on every layer."""
    layer_keys = {layer: f"{info.layer}/{info.datatype}" for layer, info in
                  zip(layout.layer_indexes(), layout.layer_infos())}
    below = set(top.called_cells())
    hashes = {}
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        lines = [f"{layer_keys[layer]} {shape}" for layer in layer_keys for shape in cell.shapes(layer).each()]
        lines += [placement_key(instance, hashes) for instance in cell.each_inst()]
        hashes[index] = hashlib.blake2b("\n".join(sorted(lines)).encode(), digest_size=16).hexdigest()
    return hashes


def placement_key(instance, hashes):
    transform = instance.cplx_trans
    key = (hashes[instance.cell_index], transform.disp.x, transform.disp.y, repr(transform.angle),
           repr(transform.mag), transform.is_mirror())
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return str(key)


# Shared and own parts of the two tops
def split_tops(old_layout, old_top, new_layout, new_top, layers):
    """Cells that hold the tops' common part and each top's own part.

    Placements and top-level shapes found in both files go into one cell of
    the old layout, and the rest into a cell of each layout. Where S is the
    common part and A and B the own parts, (A + S) xor (B + S) is
    (A xor B) - S, so only the own parts are flattened in full.
    """
    old_hashes = cell_hashes(old_layout, old_top)
    new_hashes = cell_hashes(new_layout, new_top)
    old_keys = [(instance, placement_key(instance, old_hashes)) for instance in old_top.each_inst()]
    new_keys = [(instance, placement_key(instance, new_hashes)) for instance in new_top.each_inst()]
    common = collections.Counter(key for _, key in old_keys) & collections.Counter(key for _, key in new_keys)

    shared = old_layout.create_cell("mask_compare_shared")
    old_own = old_layout.create_cell("mask_compare_old")
    new_own = new_layout.create_cell("mask_compare_new")

    left = common.copy()
    for instance, key in old_keys:
        if left[key]:
            left[key] -= 1
            shared.insert(instance.cell_inst)
        else:
            old_own.insert(instance.cell_inst)
    left = common.copy()
    for instance, key in new_keys:
        if left[key]:
            left[key] -= 1
        else:
            new_own.insert(instance.cell_inst)

    for old_layer, new_layer in layers.values():
        old_shapes = [(shape, str(shape)) for shape in old_top.shapes(old_layer).each()]
        new_shapes = [(shape, str(shape)) for shape in new_top.shapes(new_layer).each()]
        common = collections.Counter(text for _, text in old_shapes) & collections.Counter(text for _, text in new_shapes)
        left = common.copy()
        for shape, text in old_shapes:
            if left[text]:
                left[text] -= 1
                shared.shapes(old_layer).insert(shape)
            else:
                old_own.shapes(old_layer).insert(shape)
        left = common.copy()
        for shape, text in new_shapes:
            if left[text]:
                left[text] -= 1
            else:
                new_own.shapes(new_layer).insert(shape)
    return shared, old_own, new_own


# XOR of one layer
def xor_area(parts, old_layer, new_layer, dbu, options):
    shared, old_own, new_own = parts
    processor = db.TilingProcessor()
    processor.input("a", old_own.begin_shapes_rec(old_layer))
    processor.input("b", new_own.begin_shapes_rec(new_layer))
    processor.input("s", shared.begin_shapes_rec(old_layer))
    processor.dbu = dbu
    processor.tile_size(options.tile, options.tile)
    processor.threads = options.threads
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("var d = a ^ b; d.is_empty ? nil : _output(x, d - s)")
    processor.execute("mask compare")
    return difference.area() * dbu * dbu


def label_difference(parts, old_layer, new_layer):
    """Labels found in one file only; they carry no area, so the XOR misses them."""
    _, old_own, new_own = parts

    def labels(cell, layer):
        return collections.Counter((text.string, str(text.trans)) for text in
                                   db.Texts(cell.begin_shapes_rec(layer)).each())

    old_labels = labels(old_own, old_layer)
    new_labels = labels(new_own, new_layer)
    return sum(((old_labels - new_labels) + (new_labels - old_labels)).values())


def compare(options):
    kit = options.kit or os.path.join(os.environ.get("PDK_ROOT", ""), KIT_TECH)
    names = read_layer_names(os.path.join(kit, "sg13g2.lyp"))
    back_end = read_back_end(os.path.join(kit, "sg13g2.map"))

    start = time.monotonic()
    old_layout, old_top = read_layout(options.old, options.top)
    new_layout, new_top = read_layout(options.new, options.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    read_time = time.monotonic() - start

    # Every layer of either file, indexed in both
    numbers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                      for info in layout.layer_infos()})
    layers = {number: (old_layout.layer(*number), new_layout.layer(*number)) for number in numbers}
    old_counts = placements(old_layout, old_top)
    new_counts = placements(new_layout, new_top)
    parts = split_tops(old_layout, old_top, new_layout, new_top, layers)

    rows = []
    for number, (old_layer, new_layer) in layers.items():
        old_shapes = flat_count(old_layout, old_counts, old_layer)
        new_shapes = flat_count(new_layout, new_counts, new_layer)
        if old_shapes == 0 and new_shapes == 0:
            continue
        area = xor_area(parts, old_layer, new_layer, old_layout.dbu, options)
        labels = label_difference(parts, old_layer, new_layer)
        rows.append({
            "layer": names.get(number, "unmapped"),
            "gds": f"{number[0]}/{number[1]}",
            "group": "metal" if number[0] in back_end else "base",
            "old_shapes": old_shapes,
            "new_shapes": new_shapes,
            "xor_um2": f"{area:.6f}",
            "labels_differing": labels,
            "verdict": "differs" if area > 0 or labels else "same",
        })
    print(f"masks: read in {read_time:.0f} s, compared in {time.monotonic() - start - read_time:.0f} s "
          f"with {options.threads} threads", file=sys.stderr)
    return rows


def write_rst(path, rows, options):
    command = options.command or " ".join(shlex.quote(word) for word in ["scripts/mask_compare.py"] + sys.argv[1:])
    differing = [row for row in rows if row["verdict"] == "differs"]
    heading = ["layer", "GDS", "group", "shapes old", "shapes new", "XOR (um2)", "labels", "verdict"]
    body = [[row["layer"], row["gds"], row["group"], f"{row['old_shapes']:,}", f"{row['new_shapes']:,}",
             row["xor_um2"], row["labels_differing"], row["verdict"]] for row in rows]
    with open(path, "w") as out:
        out.write(f".. Generated by scripts/mask_compare.py ({command}) from {options.old} and {options.new}.\n\n")
        out.write(f"Cell ``{options.top}`` of {options.new} against {options.old}, flattened. "
                  f"{len(differing)} of {len(rows)} layers differ. Metal marks the wiring and via layers of the "
                  f"kit's stream map, and every other layer is base, which a metal-only change leaves as it was. "
                  f"The labels column counts labels found in one file only.\n\n")
        out.write(table(heading, body))


def write_csv(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]) if rows else ["layer"])
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    parser.add_argument("--command", help="command named in the RST file's first line")
    parser.add_argument("--kit", help="KLayout technology folder of the kit (default under $PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    options = parser.parse_args()

    try:
        rows = compare(options)
    except CannotRun as error:
        print(f"masks FAIL: {error}")
        return 2
    if not rows:
        print(f"masks FAIL: no shapes below {options.top} in either file")
        return 2

    print(table(["layer", "GDS", "group", "shapes old", "shapes new", "XOR (um2)", "labels", "verdict"],
                [list(row.values()) for row in rows]), end="")
    if options.csv:
        write_csv(options.csv, rows)
    if options.rst:
        write_rst(options.rst, rows, options)

    differing = [row for row in rows if row["verdict"] == "differs"]
    names = ", ".join(f"{row['layer']} {row['gds']}" for row in differing) or "none"
    print(f"masks: {len(differing)} layers differ: {names}")
    failed = [row for row in differing if row["group"] == "base"]
    for row in failed:
        labels = f", {row['labels_differing']} labels" if row["labels_differing"] else ""
        print(f"masks FAIL: {row['layer']} {row['gds']} differs ({row['xor_um2']} um2{labels})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
