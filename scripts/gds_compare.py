"""Layer-by-layer comparison of a metal-only fix's GDS against its start.

Usage: gds_compare.py START_GDS FIX_GDS --lyt LYT --report FILE [--def START_DEF FIX_DEF] [--threads N]

Each layer of the flattened top cell is merged before the two are compared,
so a via that lands inside an existing pin shape is no change on the metal
below it. Only V1 to V6 and M2 to M7 may change.
"""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

FIX_LAYERS = {f"M{index}" for index in range(2, 8)} | {f"V{index}" for index in range(1, 7)}
TILE_UM = 20.0
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def kit_layers(lyt_path):
    """Layer names of the kit by (layer, datatype), from the layer properties and the reader's map."""
    names = {}
    technology = tree.parse(lyt_path).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if properties_name:
        lyp_path = os.path.join(os.path.dirname(lyt_path), properties_name)
        for item in tree.parse(lyp_path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", item.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", item.findtext("name") or "").split()
            if words and words[-1].lower() in PURPOSES:
                words.pop()
            if source and words:
                names[(int(source.group(1)), int(source.group(2)))] = "_".join(words)
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name.split(".")[0])
    unnumbered = {
        element.tag: element.text
        for element in technology.iter()
        if element.tag in ("placement-blockage-layer", "region-layer") and element.text
    }
    if not names:
        raise RuntimeError(f"no layer names in {lyt_path} or its layer properties")
    return names, unnumbered


def layer_class(name):
    """base, M1, fix or upper for a kit layer name."""
    routing = re.fullmatch(r"([MV])(\d+)", name)
    if not routing:
        return "base"
    kind, index = routing.group(1), int(routing.group(2))
    if kind == "V" and index == 0:
        return "base"
    if name in FIX_LAYERS:
        return "fix"
    if name == "M1":
        return "M1"
    return "upper"


def def_placement_blockages(def_path, dbu):
    """Placement blockage boxes of a DEF in GDS units."""
    boxes = []
    scale = None
    inside = False
    rect = re.compile(r"-\s+PLACEMENT\b.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / (int(line.split()[3]) * dbu)
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                found = rect.search(line)
                if found:
                    x1, y1, x2, y2 = (round(int(value) * scale) for value in found.groups())
                    boxes.append(db.Box(x1, y1, x2, y2))
    if scale is None:
        raise RuntimeError(f"{def_path} has no UNITS line")
    return boxes


def read_layout(path, names, unnumbered, def_path):
    """The layout and its layers keyed by kit name and number, with the numbers that the kit does not know."""
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    top = layout.cell(tops[0])
    layers = {}
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        if number in names:
            layers[f"{names[number]} {info.layer}/{info.datatype}"] = (index, names[number])
            continue

        # The DEF reader puts placement blockages on a layer that the kit
        # names without a number, and the writer gives it the first free
        # one. It is known only where its shapes are exactly the DEF's.
        blockage_name = unnumbered.get("placement-blockage-layer")
        if blockage_name and def_path:
            shapes = db.Region(top.begin_shapes_rec(index))
            blockages = db.Region(def_placement_blockages(def_path, layout.dbu))
            if not shapes.is_empty() and (shapes ^ blockages).is_empty():
                layers[blockage_name] = (index, blockage_name)
                continue
        unknown.append(f"{info.layer}/{info.datatype}")
    return layout, top, layers, unknown


def texts_of(top, index):
    """Every text of a layer in the flattened top, as (string, x, y)."""
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("fix_gds")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="defs", nargs=2, default=[None, None])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []
    failures = []

    def finish(verdict):
        lines.append(verdict)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(verdict)
        sys.exit(0 if verdict.startswith("gds compare: PASS") else 1)

    try:
        compare(args, lines, failures, finish)
    except Exception as error:
        finish(f"gds compare: FAIL, the comparison could not run: {type(error).__name__}: {error}")


def compare(args, lines, failures, finish):
    names, unnumbered = kit_layers(args.lyt)
    start, start_top, start_layers, start_unknown = read_layout(args.start_gds, names, unnumbered, args.defs[0])
    fix, fix_top, fix_layers, fix_unknown = read_layout(args.fix_gds, names, unnumbered, args.defs[1])

    lines.append(f"start {args.start_gds} (top {start_top.name})")
    lines.append(f"fix   {args.fix_gds} (top {fix_top.name})")
    lines.append(f"layer names from {args.lyt}")
    lines.append("may change: V1 to V6 and M2 to M7. Held: M1, V7 and above, and every other layer"
                 " of the kit (base).")
    lines.append("")

    if abs(start.dbu - fix.dbu) > 1e-12:
        finish(f"gds compare: FAIL, database units differ ({start.dbu} against {fix.dbu})")
    if start_top.name != fix_top.name:
        failures.append(f"top cell {start_top.name} became {fix_top.name}")
    for label, unknown in (("start", start_unknown), ("fix", fix_unknown)):
        if unknown:
            failures.append(f"layers outside the kit's map in the {label} GDS: {', '.join(unknown)}")

    # merged XOR of every layer, tile by tile
    keys = sorted(set(start_layers) | set(fix_layers), key=lambda key: (
        [int(part) for part in re.findall(r"\d+", key.split(" ")[-1])] or [1000], key))
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = args.threads
    processor.tile_size(TILE_UM, TILE_UM)
    outputs = {}
    for number, key in enumerate(keys):
        for label, layout, top, layers in (("start", start, start_top, start_layers), ("fix", fix, fix_top, fix_layers)):
            index = layers[key][0] if key in layers else layout.layer()
            processor.input(f"{label}{number}", layout, top.cell_index(), index)
        outputs[key] = db.Region()
        processor.output(f"difference{number}", outputs[key])
        processor.queue(f"_output(difference{number}, start{number} ^ fix{number})")
    processor.execute("gds compare")

    lines.append(f"{'layer':<20} {'class':<6} {'area diff (um2)':>16} {'polygons':>9} {'texts diff':>10}  verdict")
    changed = []
    layer_failures = []
    for key in keys:
        name = (start_layers.get(key) or fix_layers.get(key))[1]
        kind = layer_class(name)
        difference = outputs[key]
        difference.merge()
        area = difference.area() * start.dbu * start.dbu
        start_texts = texts_of(start_top, start_layers[key][0]) if key in start_layers else collections.Counter()
        fix_texts = texts_of(fix_top, fix_layers[key][0]) if key in fix_layers else collections.Counter()
        text_changes = sum(((start_texts - fix_texts) + (fix_texts - start_texts)).values())
        differs = not difference.is_empty() or text_changes > 0
        presence = "" if key in start_layers and key in fix_layers else (
            ", start only" if key in start_layers else ", fix only")
        if not differs:
            verdict = "same"
        elif kind == "fix":
            verdict = "changed"
            changed.append(name)
        else:
            verdict = "CHANGED, held layer"
            layer_failures.append((difference.is_empty(), f"{kind} layer {key} differs by {area:.4f} um2 in"
                                   f" {difference.count()} polygons and {text_changes} texts"))
        lines.append(f"{key:<20} {kind:<6} {area:16.4f} {difference.count():9d} {text_changes:10d}"
                     f"  {verdict}{presence}")

    # Shape changes are named ahead of label changes.
    failures.extend(text for _, text in sorted(layer_failures, key=lambda item: item[0]))
    lines.append("")
    lines.append(f"masks to remake: {', '.join(sorted(set(changed), key=keys_order)) if changed else 'none'}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if failures:
        finish(f"gds compare: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}, first {failures[0]}")
    finish(f"gds compare: PASS, {len(keys)} layers, {len(set(changed))} changed, all within V1 to V6 and M2 to M7")


def keys_order(name):
    routing = re.fullmatch(r"([MV])(\d+)", name)
    return (int(routing.group(2)), routing.group(1) == "V") if routing else (99, False)


if __name__ == "__main__":
    main()
