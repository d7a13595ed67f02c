#!/usr/bin/env python3
"""Compare two GDS files of the block layer by layer, to hold a metal-only change to its metal.

The top cell is not flattened as a whole. Its own shapes are compared shape by shape, its
cell placements by master and transformation, and every master that it places by the
master's own content. A base layer can differ only where a placement or a master differs,
so the flattened shapes of both files are compared exactly inside those places and
nowhere else, and the rest of the block is known to be equal. Instance names are not
compared, and shapes that lie exactly on top of each other count once.

Routing metal and vias are told apart by layer number: every layer number that the kit's
LEF/DEF layer map (in its KLayout technology file) gives to M1 to M9 or V0 to V8, or to a
pin or label layer of these, is metal with any datatype. Every other layer is a base layer.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

TOP = "auklet_rlm"
METAL_NAMES = {f"M{i}" for i in range(1, 10)} | {f"V{i}" for i in range(0, 9)}
NAME_PROPERTY = 1
LISTED_PLACEMENTS = 10


class CompareError(Exception):
    pass


def read_layer_map(platform):
    """Layer names by (layer, datatype) and the set of metal layer numbers."""
    lyp = platform / "KLayout" / "asap7.lyp"
    lyt = platform / "KLayout" / "asap7.lyt"
    names = {}
    metal = set()
    found = set()
    try:
        for properties in ElementTree.parse(lyp).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+", "", properties.findtext("name") or "").strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
        for layer_map in ElementTree.parse(lyt).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
                base = name.split(".")[0]
                if base in METAL_NAMES:
                    metal.add(int(layer))
                    found.add(base)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer map: {error}")
    missing = sorted(METAL_NAMES - found)
    if missing:
        raise CompareError(f"{lyt}: the layer map gives no layer number for {', '.join(missing)}")
    return names, metal


def shape_key(text, trans):
    placed = trans * text
    return (placed.string, placed.x, placed.y, placed.trans.rot)


# Regions are compared raw, so that shapes are matched one by one and not as the merged
# polygons that overlapping shapes would form.
def flat_region(iterator):
    """A flat copy of the shapes, counted within the iterator's own cell."""
    region = db.Region()
    region.merged_semantics = False
    region.insert(iterator)
    return region


def area_not(region, other):
    """Area of a region outside another, both merged."""
    region, other = region.dup(), other.dup()
    region.merged_semantics = True
    other.merged_semantics = True
    return (region - other).area()


def texts_of(iterator):
    iterator.shape_flags = db.Shapes.STexts
    keys = set()
    while not iterator.at_end():
        keys.add(shape_key(iterator.shape().text, iterator.trans()))
        iterator.next()
    return keys


def placement_key(name, inst):
    if inst.is_complex():
        trans = inst.cplx_trans
        placed = (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
    else:
        trans = inst.trans
        placed = (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror())
    array = ()
    if inst.is_regular_array():
        array = (inst.a.x, inst.a.y, inst.b.x, inst.b.y, inst.na, inst.nb)
    return (name, placed, array)


def placement_trans(key):
    placed = key[1]
    if len(placed) == 5:
        x, y, angle, mirror, mag = placed
        return db.ICplxTrans(mag, angle, mirror, x, y)
    x, y, rot, mirror = placed
    return db.ICplxTrans(db.Trans(rot, mirror, x, y))


def placement_boxes(key, box):
    """The boxes of one placement, or array of placements, of a master box."""
    trans = placement_trans(key)
    if not key[2]:
        return [trans * box]
    ax, ay, bx, by, na, nb = key[2]
    return [(trans * box).moved(i * ax + j * bx, i * ay + j * by) for i in range(na) for j in range(nb)]


class Side:
    """One GDS file, read and indexed by layer, placement and master."""

    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise CompareError(f"{path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except Exception as error:
            raise CompareError(f"{path}: cannot read: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(TOP)
        if self.top is None:
            raise CompareError(f"{path}: no cell {TOP}")

        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index[(info.layer, info.datatype)] = index

        # placements of the top cell
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.placements = Counter()
        self.placed = Counter()
        for inst in self.top.each_inst():
            name = names[inst.cell_index]
            self.placements[placement_key(name, inst)] += 1
            self.placed[name] += inst.size()

        # each placed master's own content, flattened within the master
        self.masters = {}
        for name in self.placed:
            cell = self.layout.cell(name)
            content = {}
            for layer, index in self.index.items():
                box = cell.bbox_per_layer(index)
                if box.empty():
                    continue
                region = flat_region(cell.begin_shapes_rec(index))
                texts = texts_of(cell.begin_shapes_rec(index))
                if region.count() or texts:
                    content[layer] = (region, texts, box)
            self.masters[name] = content

        # the top cell's own shapes and the flattened count of every layer
        self.own = {}
        self.counts = Counter()
        for layer, index in self.index.items():
            region = db.Region(self.top.shapes(index))
            region.merged_semantics = False
            self.own[layer] = (region, self.own_texts(index))
            self.counts[layer] += self.top.shapes(index).size()
        for name, count in self.placed.items():
            for layer, (region, texts, _) in self.masters[name].items():
                self.counts[layer] += count * (region.count() + len(texts))
        self.layers = {layer for layer, count in self.counts.items() if count}
        if not self.layers:
            raise CompareError(f"{path}: {TOP} holds no shapes")

    def own_texts(self, index):
        keys = set()
        for shape in self.top.shapes(index).each(db.Shapes.STexts):
            keys.add(shape_key(shape.text, db.ICplxTrans()))
        return keys

    def instance_names(self, keys):
        """Instance names of the placements given by key, from the GDS name property."""
        wanted = set(keys)
        found = defaultdict(list)
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        for inst in self.top.each_inst():
            key = placement_key(names[inst.cell_index], inst)
            if key in wanted:
                found[key].append(str(inst.property(NAME_PROPERTY) or "no instance name"))
        return found

    def flat(self, layer, window):
        """The flattened shapes of a layer that touch a window, and their texts."""
        index = self.index.get(layer)
        if index is None:
            return db.Region(), set()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        return flat_region(iterator), texts_of(iterator.dup())


def text_box(key):
    _, x, y, _ = key
    return db.Box(x - 1, y - 1, x + 1, y + 1)


def compare(old, new):
    """Rows of the layer table, and the placements and masters that differ."""
    if old.layout.dbu != new.layout.dbu:
        raise CompareError(f"database units differ: {old.layout.dbu} um and {new.layout.dbu} um")
    dbu = old.layout.dbu

    old_only = old.placements - new.placements
    new_only = new.placements - old.placements

    # masters placed in both files whose content differs, by layer
    changed_masters = defaultdict(set)
    for name in set(old.masters) & set(new.masters):
        for layer in set(old.masters[name]) | set(new.masters[name]):
            empty = (db.Region(), set(), None)
            old_region, old_texts, _ = old.masters[name].get(layer, empty)
            new_region, new_texts, _ = new.masters[name].get(layer, empty)
            if old_texts != new_texts or not old_region.not_in(new_region).is_empty() \
                    or not new_region.not_in(old_region).is_empty():
                changed_masters[layer].add(name)
    every_placement = {}
    if changed_masters:
        for side in (old, new):
            for key in side.placements:
                every_placement.setdefault(key[0], set()).add(key)

    rows = []
    for layer in sorted(old.layers | new.layers):
        empty = (db.Region(), set())
        old_region, old_texts = old.own.get(layer, empty)
        new_region, new_texts = new.own.get(layer, empty)

        # the window: differing own shapes, placements and masters
        window = db.Region()
        window += old_region.not_in(new_region)
        window += new_region.not_in(old_region)
        for key in old_texts ^ new_texts:
            window.insert(text_box(key))
        for side, keys in ((old, old_only), (new, new_only)):
            for key in keys:
                content = side.masters[key[0]].get(layer)
                if content:
                    for box in placement_boxes(key, content[2]):
                        window.insert(box)
        for name in changed_masters.get(layer, ()):
            for key in every_placement[name]:
                for side in (old, new):
                    content = side.masters[name].get(layer)
                    if content:
                        for box in placement_boxes(key, content[2]):
                            window.insert(box)

        row = {"layer": layer, "old": old.counts[layer], "new": new.counts[layer],
               "old_only": 0, "new_only": 0, "old_area": 0.0, "new_area": 0.0}
        if not window.is_empty():
            window.merge()
            old_flat, old_flat_texts = old.flat(layer, window)
            new_flat, new_flat_texts = new.flat(layer, window)
            row["old_only"] = old_flat.not_in(new_flat).count() + len(old_flat_texts - new_flat_texts)
            row["new_only"] = new_flat.not_in(old_flat).count() + len(new_flat_texts - old_flat_texts)
            row["old_area"] = area_not(old_flat, new_flat) * dbu * dbu
            row["new_area"] = area_not(new_flat, old_flat) * dbu * dbu
        row["changed"] = bool(row["old_only"] or row["new_only"] or row["old_area"] or row["new_area"])
        rows.append(row)
    return rows, old_only, new_only, changed_masters


def parse_allowed(text):
    allowed = set()
    for item in filter(None, (part.strip() for part in (text or "").split(","))):
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if not match:
            raise CompareError(f"--allow-layers: cannot read {item!r}, give LAYER or LAYER/DATATYPE")
        allowed.add((int(match.group(1)), None if match.group(2) is None else int(match.group(2))))
    return allowed


def render_table(rows, names, metal):
    header = ("layer", "GDS", "kind", "in old", "in new", "only old", "only new",
              "old not new (um2)", "new not old (um2)", "changed")
    table = []
    for row in rows:
        layer = row["layer"]
        table.append((names.get(layer, "not in the layer map"), f"{layer[0]}/{layer[1]}",
                      "metal" if layer[0] in metal else "base",
                      f"{row['old']:,}", f"{row['new']:,}", f"{row['old_only']:,}", f"{row['new_only']:,}",
                      f"{row['old_area']:.4f}", f"{row['new_area']:.4f}", "yes" if row["changed"] else "no"))
    widths = [max(len(r[i]) for r in table + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in table]
    lines.append(rule)
    return lines


def describe_placements(side, keys, label):
    lines = []
    total = sum(keys.values())
    lines.append(f"placements only in the {label} file: {total:,}")
    if total:
        listed = sorted(keys)[:LISTED_PLACEMENTS]
        found = side.instance_names(listed)
        for key in listed:
            trans = placement_trans(key)
            x, y = trans.disp.x * side.layout.dbu, trans.disp.y * side.layout.dbu
            instances = ", ".join(found.get(key, ["no instance name"]))
            lines.append(f"  {key[0]} at ({x:.3f}, {y:.3f}) {trans.to_s().split()[0]}: {instances}")
        if total > len(listed):
            lines.append(f"  and {total - len(listed):,} more")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--output")
    parser.add_argument("--allow-layers", help="further layers that may change, as LAYER or LAYER/DATATYPE, comma separated")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    start = time.monotonic()
    try:
        allowed = parse_allowed(args.allow_layers)
        names, metal = read_layer_map(Path(args.platform))
        old = Side(args.old)
        new = Side(args.new)
        rows, old_only, new_only, changed_masters = compare(old, new)
    except CompareError as error:
        print(f"FAIL gds layers: {error}")
        return 1

    lines = [
        f"GDS layers of {TOP}, {args.old} (old) against {args.new} (new), generated by scripts/gds_layers.py.",
        "The top cell's own shapes, its placements and the content of each placed master are compared.",
        "A base layer can only change through a changed placement or master, so the flattened shapes",
        "are compared exactly inside the windows of those differences. Metal is M1 to M9 and V0 to V8",
        "by the kit's LEF/DEF layer map, with any datatype.",
        "",
        f"placements: {sum(old.placements.values()):,} in old, {sum(new.placements.values()):,} in new",
    ]
    lines += describe_placements(old, old_only, "old")
    lines += describe_placements(new, new_only, "new")
    masters = sorted({name for group in changed_masters.values() for name in group})
    lines.append(f"masters with other content: {', '.join(masters) if masters else 'none'}")
    lines.append("")
    lines += render_table(rows, names, metal)

    changed = [row["layer"] for row in rows if row["changed"]]
    refused = [layer for layer in changed
               if layer[0] not in metal and (layer[0], None) not in allowed and layer not in allowed]

    def listed(layers):
        return ", ".join(f"{names.get(layer, 'unmapped')} ({layer[0]}/{layer[1]})" for layer in layers)

    parts = []
    for kind, layers in (("base", refused),
                         ("allowed", [layer for layer in changed if layer[0] not in metal and layer not in refused]),
                         ("metal", [layer for layer in changed if layer[0] in metal])):
        if layers:
            parts.append(f"{kind} layers changed: {listed(layers)}")
    summary = ". ".join(parts) if parts else "no layer changed"
    verdict = f"FAIL gds layers: {summary}" if refused else f"gds layers PASS: {summary}"
    lines += ["", verdict]

    if args.output:
        try:
            Path(args.output).parent.mkdir(parents=True, exist_ok=True)
            Path(args.output).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL gds layers: cannot write {args.output}: {error}")
            return 1
        print("\n".join(lines[6:-2]))
    else:
        print("\n".join(lines[:-2]))
    print(f"compared in {time.monotonic() - start:.0f} s")
    print(verdict)
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
