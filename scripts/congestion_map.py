#!/usr/bin/env python3
"""Routing congestion map of a global route, drawn from its guides and DEF."""
import argparse
import os
import struct
import sys
import zlib

# One thread for numpy's libraries, because the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# track pitch in um and direction of the routing layers
LAYERS = {
    "M2": (0.039, "horizontal"),
    "M3": (0.036, "vertical"),
    "M4": (0.048, "horizontal"),
    "M5": (0.048, "vertical"),
    "M6": (0.064, "horizontal"),
    "M7": (0.064, "vertical"),
}
LAYER_NAMES = list(LAYERS)

# Guides on M1 only mark pin access, so they carry no demand on the map.
IGNORED_LAYERS = {"M1"}

SCALE_TOP = 1.2
THRESHOLDS = (0.8, 0.9, 1.0)

# colour scale anchors, ratio against RGB
COLOUR_STOPS = [
    (0.0, (18, 18, 60)),
    (0.3, (30, 80, 200)),
    (0.6, (40, 180, 120)),
    (0.8, (235, 225, 40)),
    (0.9, (250, 150, 20)),
    (1.0, (215, 30, 30)),
    (1.2, (140, 0, 120)),
]

WHITE = (255, 255, 255)
GREY = (170, 170, 170)
BACKGROUND = (40, 40, 40)

# 3 by 5 digits and a percent sign for the scale
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


class InputError(Exception):
    def __init__(self, path, number, text, message):
        super().__init__(f"{path}:{number}: {message}: {text.strip()!r}")


def parse_int(token, path, number, text):
    try:
        return int(token)
    except ValueError:
        raise InputError(path, number, text, f"'{token}' is not an integer") from None


# LEF: size and class of each master
def read_lef(path):
    masters = {}
    name = None
    with open(path) as channel:
        for number, text in enumerate(channel, 1):
            tokens = text.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) == 2:
                name = tokens[1]
                masters[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif tokens[0] == "END" and tokens[1:] == [name]:
                name = None
            elif tokens[0] == "CLASS":
                if len(tokens) < 3 or tokens[-1] != ";":
                    raise InputError(path, number, text, "unreadable CLASS")
                masters[name]["class"] = tokens[1]
            elif tokens[0] == "SIZE":
                if len(tokens) != 5 or tokens[2] != "BY" or tokens[4] != ";":
                    raise InputError(path, number, text, "unreadable SIZE")
                try:
                    masters[name]["size"] = (float(tokens[1]), float(tokens[3]))
                except ValueError:
                    raise InputError(path, number, text, "unreadable SIZE") from None
    return masters


# DEF: statements split on ';', with the line each one starts on
def def_statements(lines, path):
    tokens = []
    start = None
    for number, text in lines:
        if text.lstrip().startswith("#"):
            continue
        for token in text.split():
            if start is None:
                start = (number, text)
            if token == ";":
                yield start[0], start[1], tokens
                tokens = []
                start = None
            else:
                tokens.append(token)
        if tokens and tokens[0] == "END":
            yield start[0], start[1], tokens
            tokens = []
            start = None
    if tokens:
        raise InputError(path, start[0], start[1], "statement without ';' at the end of the file")


SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
    "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}
SKIPPED_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "HISTORY", "ROW", "TRACKS", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE",
}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


# options of a component statement and the number of words that follow each
COMPONENT_OPTIONS = {"SOURCE": 1, "EEQMASTER": 1, "WEIGHT": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


def component_location(tokens, path, number, text):
    location = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(path, number, text, "unreadable component")
        option = tokens[index + 1]
        index += 2
        if option in ("FIXED", "PLACED", "COVER"):
            fields = tokens[index:index + 5]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise InputError(path, number, text, f"unreadable {option} location")
            x = parse_int(fields[1], path, number, text)
            y = parse_int(fields[2], path, number, text)
            location = (option, x, y, fields[4])
            index += 5
        elif option == "UNPLACED":
            continue
        elif option == "HALO":
            index += 5 if index < len(tokens) and tokens[index] == "SOFT" else 4
        elif option == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif option in COMPONENT_OPTIONS:
            index += COMPONENT_OPTIONS[option]
        else:
            raise InputError(path, number, text, f"unknown component option {option}")
    if index != len(tokens):
        raise InputError(path, number, text, "unreadable component")
    return location


def read_def(path):
    design = {"units": None, "die": None, "grid": {"X": [], "Y": []}, "fixed": []}
    with open(path) as channel:
        lines = iter(enumerate(channel, 1))
        statements = def_statements(lines, path)
        ended = False
        number, text = 0, ""
        for number, text, tokens in statements:
            keyword = tokens[0]

            if keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
                break

            elif keyword in SKIPPED_STATEMENTS:
                continue

            # Sections that the map does not use are passed over line by line,
            # since their statements can hold anything.
            elif keyword in SKIPPED_SECTIONS:
                closing = "ENDEXT" if keyword == "BEGINEXT" else f"END {keyword}"
                for _, skipped in lines:
                    if " ".join(skipped.split()) == closing:
                        break
                else:
                    raise InputError(path, number, text, f"no {closing}")

            elif keyword == "UNITS":
                if len(tokens) != 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    raise InputError(path, number, text, "unreadable UNITS")
                design["units"] = parse_int(tokens[3], path, number, text)

            elif keyword == "DIEAREA":
                points = []
                rest = tokens[1:]
                while rest:
                    if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
                        raise InputError(path, number, text, "unreadable DIEAREA")
                    points.append((parse_int(rest[1], path, number, text),
                                   parse_int(rest[2], path, number, text)))
                    rest = rest[4:]
                if len(points) < 2:
                    raise InputError(path, number, text, "DIEAREA needs two points")
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))

            elif keyword == "GCELLGRID":
                if len(tokens) != 7 or tokens[1] not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP":
                    raise InputError(path, number, text, "unreadable GCELLGRID")
                origin, count, step = (parse_int(token, path, number, text)
                                       for token in (tokens[2], tokens[4], tokens[6]))
                design["grid"][tokens[1]] += [origin + index * step for index in range(count)]

            elif keyword == "COMPONENTS":
                if len(tokens) != 2:
                    raise InputError(path, number, text, "unreadable COMPONENTS")
                expected = parse_int(tokens[1], path, number, text)
                found = 0
                for number, text, tokens in statements:
                    if tokens == ["END", "COMPONENTS"]:
                        break
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise InputError(path, number, text, "unreadable component")
                    found += 1
                    location = component_location(tokens, path, number, text)
                    if location and location[0] == "FIXED":
                        design["fixed"].append((tokens[1], tokens[2]) + location[1:] + (number,))
                else:
                    raise InputError(path, number, text, "no END COMPONENTS")
                if found != expected:
                    raise InputError(path, number, text, f"{found} components where {expected} were declared")

            else:
                raise InputError(path, number, text, "unknown DEF statement")

        if not ended:
            raise InputError(path, number, text, "the file ends without END DESIGN")
    if design["units"] is None:
        raise InputError(path, 0, "", "no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        raise InputError(path, 0, "", "no DIEAREA")
    return design


# guides: a net name, then its boxes between '(' and ')'
def read_guides(path):
    nets = []
    boxes = []
    state = "name"
    with open(path) as channel:
        for number, text in enumerate(channel, 1):
            tokens = text.split()
            if not tokens:
                continue

            if state == "name":
                if len(tokens) != 1 or tokens[0] in ("(", ")"):
                    raise InputError(path, number, text, "expected a net name")
                nets.append(tokens[0])
                state = "open"

            elif state == "open":
                if tokens != ["("]:
                    raise InputError(path, number, text, "expected '(' after the net name")
                state = "box"

            elif tokens == [")"]:
                state = "name"

            else:
                if len(tokens) != 5:
                    raise InputError(path, number, text, "expected x0 y0 x1 y1 layer")
                x0, y0, x1, y1 = (parse_int(token, path, number, text) for token in tokens[:4])
                layer = tokens[4]
                if x1 <= x0 or y1 <= y0:
                    raise InputError(path, number, text, "empty guide box")
                if layer in IGNORED_LAYERS:
                    continue
                if layer not in LAYERS:
                    raise InputError(path, number, text, f"layer {layer} is not one of {' '.join(LAYER_NAMES)}")
                boxes.append((len(nets) - 1, LAYER_NAMES.index(layer), x0, y0, x1, y1, number))

    if state != "name":
        raise InputError(path, number, text, f"net {nets[-1]} is not closed with ')'")
    if not boxes:
        raise InputError(path, 0, "", "no guide on M2 to M7")
    return nets, np.array(boxes, dtype=np.int64)


# gcell edges along one axis, the last gcell running to the die edge
def grid_edges(lines, low, high):
    inside = sorted(set(line for line in lines if low <= line < high))
    if not inside or inside[0] != low:
        inside.insert(0, low)
    return np.array(inside + [high], dtype=np.int64)


# Without a GCELLGRID the gcell is the commonest box side, because most
# guides cover a single gcell. The router starts its grid at the die corner.
def inferred_step(boxes):
    sides = np.concatenate([boxes[:, 4] - boxes[:, 2], boxes[:, 5] - boxes[:, 3]])
    values, counts = np.unique(sides, return_counts=True)
    return int(values[np.argmax(counts)])


def stepped_edges(low, high, step):
    count = max(1, (high - low) // step)
    return np.array([low + index * step for index in range(count)] + [high], dtype=np.int64)


def cell_range(edges, low, high, lines, guide_path, axis):
    first = np.searchsorted(edges, low, side="right") - 1
    last = np.searchsorted(edges, high, side="left") - 1
    aligned = (first >= 0) & (last < len(edges) - 1)
    aligned &= edges[np.clip(first, 0, len(edges) - 1)] == low
    aligned &= edges[np.clip(last + 1, 0, len(edges) - 1)] == high
    if not aligned.all():
        number = int(lines[np.argmin(aligned)])
        with open(guide_path) as channel:
            for index, text in enumerate(channel, 1):
                if index == number:
                    break
        raise InputError(guide_path, number, text, f"guide box is off the gcell grid in {axis}")
    return first, last


def demand_per_gcell(boxes, net_count, columns, rows, xedges, yedges, guide_path, wires_only=False):
    lines = boxes[:, 6]
    ix0, ix1 = cell_range(xedges, boxes[:, 2], boxes[:, 4], lines, guide_path, "x")
    iy0, iy1 = cell_range(yedges, boxes[:, 3], boxes[:, 5], lines, guide_path, "y")

    # Boxes of one gcell are pin access and via stacks, which take no track
    # across the gcell.
    if wires_only:
        keep = (ix0 != ix1) | (iy0 != iy1)
        boxes, ix0, ix1, iy0, iy1 = boxes[keep], ix0[keep], ix1[keep], iy0[keep], iy1[keep]

    # every gcell under every box
    widths = ix1 - ix0 + 1
    sizes = widths * (iy1 - iy0 + 1)
    owner = np.repeat(np.arange(len(boxes)), sizes)
    offset = np.arange(sizes.sum()) - np.repeat(np.cumsum(sizes) - sizes, sizes)
    column = ix0[owner] + offset % widths[owner]
    row = iy0[owner] + offset // widths[owner]

    # once per net and layer
    cells = columns * rows
    key = (boxes[owner, 1] * net_count + boxes[owner, 0]) * cells + row * columns + column
    key = np.unique(key)
    layer = key // (net_count * cells)
    place = key % cells
    demand = np.bincount(layer * cells + place, minlength=len(LAYERS) * cells)
    return demand.reshape(len(LAYERS), rows, columns)


def capacity_per_gcell(xedges, yedges, units, usable):
    widths = np.diff(xedges).astype(float)
    heights = np.diff(yedges).astype(float)
    capacity = np.empty((len(LAYERS), len(heights), len(widths)))
    for index, (pitch, direction) in enumerate(LAYERS.values()):
        pitch_dbu = pitch * units
        if direction == "horizontal":
            capacity[index] = (heights / pitch_dbu)[:, None] * usable
        else:
            capacity[index] = (widths / pitch_dbu)[None, :] * usable
    return capacity


def colours(ratio):
    stops = np.array([stop for stop, colour in COLOUR_STOPS])
    table = np.array([colour for stop, colour in COLOUR_STOPS], dtype=float)
    clipped = np.clip(ratio, 0.0, SCALE_TOP)
    channels = [np.interp(clipped, stops, table[:, channel]) for channel in range(3)]
    return np.stack(channels, axis=-1).round().astype(np.uint8)


def fill(image, left, top, right, bottom, colour):
    height, width, _ = image.shape
    left, right = max(0, left), min(width, right)
    top, bottom = max(0, top), min(height, bottom)
    if left < right and top < bottom:
        image[top:bottom, left:right] = colour


def outline(image, left, top, right, bottom, colour, thickness):
    fill(image, left, top, right, top + thickness, colour)
    fill(image, left, bottom - thickness, right, bottom, colour)
    fill(image, left, top, left + thickness, bottom, colour)
    fill(image, right - thickness, top, right, bottom, colour)


def text(image, left, top, string, colour, dot):
    for glyph in string:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + column * dot
                    y = top + row * dot
                    fill(image, x, y, x + dot, y + dot, colour)
        left += 4 * dot


def write_png(path, image, source):
    height, width, _ = image.shape
    raw = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, -1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = b"Source\0" + source.encode("latin-1", "replace")
    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", header))
        channel.write(chunk(b"tEXt", note))
        channel.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        channel.write(chunk(b"IEND", b""))


def draw(worst, xedges, yedges, die, macros, source, path):
    margin = 16
    dot = 3
    strip_width = 24
    label_width = 4 * 4 * dot
    width = 1000
    map_width = width - 2 * margin - 24 - strip_width - 8 - label_width
    die_x0, die_y0, die_x1, die_y1 = die
    scale = map_width / (die_x1 - die_x0)
    map_height = int(round((die_y1 - die_y0) * scale))
    height = map_height + 2 * margin
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    # gcells under each pixel
    x = die_x0 + (np.arange(map_width) + 0.5) / scale
    y = die_y1 - (np.arange(map_height) + 0.5) / scale
    column = np.clip(np.searchsorted(xedges, x, side="right") - 1, 0, len(xedges) - 2)
    row = np.clip(np.searchsorted(yedges, y, side="right") - 1, 0, len(yedges) - 2)
    image[margin:margin + map_height, margin:margin + map_width] = colours(worst)[row[:, None], column[None, :]]

    def pixel_x(value):
        return margin + int(round((value - die_x0) * scale))

    def pixel_y(value):
        return margin + int(round((die_y1 - value) * scale))

    outline(image, margin - 2, margin - 2, margin + map_width + 2, margin + map_height + 2, GREY, 2)
    for x0, y0, x1, y1 in macros:
        outline(image, pixel_x(x0), pixel_y(y1), pixel_x(x1), pixel_y(y0), WHITE, 2)

    # legend strip and its scale
    strip_left = margin + map_width + 24
    levels = SCALE_TOP * (1.0 - (np.arange(map_height) + 0.5) / map_height)
    strip = colours(levels)[:, None, :]
    image[margin:margin + map_height, strip_left:strip_left + strip_width] = strip
    outline(image, strip_left - 1, margin - 1, strip_left + strip_width + 1, margin + map_height + 1, GREY, 1)
    for percent in range(0, int(SCALE_TOP * 100) + 1, 10):
        y = margin + int(round(map_height * (1.0 - percent / (SCALE_TOP * 100))))
        y = min(y, margin + map_height - 1)
        length = 8 if percent % 20 == 0 else 4
        fill(image, strip_left + strip_width, y - 1, strip_left + strip_width + length, y + 1, WHITE)
        if percent % 20 == 0:
            top = min(max(y - 5 * dot // 2, 2), height - 5 * dot - 2)
            text(image, strip_left + strip_width + 10, top, f"{percent}%", WHITE, dot)

    write_png(path, image, source)
    return width, height


def summary_lines(args, demand, capacity, ratio, worst, xedges, yedges, units, usable, net_count):
    rows, columns = worst.shape
    cells = rows * columns
    step = xedges[1] - xedges[0]
    grid = f"{columns} x {rows} gcells of {step / units:g} um"
    if xedges[-1] - xedges[-2] != step or yedges[-1] - yedges[-2] != step:
        grid += f" (last column {(xedges[-1] - xedges[-2]) / units:g} um, last row {(yedges[-1] - yedges[-2]) / units:g} um)"
    lines = [
        f"congestion of {args.guides}",
        f"{grid}, {net_count} nets, {usable:.0%} of the tracks usable"
        + (", boxes of one gcell left out" if args.wires_only else ""),
        "",
        f"{'layer':<6} {'tracks':>7} {'>80%':>7} {'>90%':>7} {'>100%':>7} {'worst':>7}",
    ]
    standard = (yedges[1] - yedges[0], xedges[1] - xedges[0])
    for index, (name, (pitch, direction)) in enumerate(LAYERS.items()):
        size = standard[0] if direction == "horizontal" else standard[1]
        tracks = size / (pitch * units) * usable
        shares = [f"{np.count_nonzero(ratio[index] > level) / cells:7.2%}" for level in THRESHOLDS]
        lines.append(f"{name:<6} {tracks:7.2f} {' '.join(shares)} {ratio[index].max():7.0%}")
    shares = [f"{np.count_nonzero(worst > level) / cells:7.2%}" for level in THRESHOLDS]
    lines.append(f"{'any':<6} {'':>7} {' '.join(shares)} {worst.max():7.0%}")

    layer, row, column = np.unravel_index(np.argmax(ratio), ratio.shape)
    x0, x1 = xedges[column] / units, xedges[column + 1] / units
    y0, y1 = yedges[row] / units, yedges[row + 1] / units
    lines += [
        "",
        f"worst gcell: {LAYER_NAMES[layer]} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um, "
        f"{demand[layer, row, column]} nets on {capacity[layer, row, column]:.2f} tracks, "
        f"{ratio[layer, row, column]:.0%}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Draw the routing demand per gcell of a global route.")
    parser.add_argument("guides", help="guide file written after global routing")
    parser.add_argument("def_file", metavar="def", help="DEF of the same layout")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--adjustment", type=float, default=0.25,
                        help="share of each layer held back from routing (default 0.25)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the size of fixed masters, repeatable")
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--wires-only", action="store_true",
                        help="leave out guide boxes of a single gcell (pin access and vias)")
    args = parser.parse_args()
    if not 0.0 <= args.adjustment < 1.0:
        parser.error("--adjustment must be at least 0 and below 1")
    usable = 1.0 - args.adjustment

    try:
        masters = {}
        for lef in args.lef:
            masters.update(read_lef(lef))
        design = read_def(args.def_file)
        nets, boxes = read_guides(args.guides)
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"congestion_map: {error}")

    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # macros among the fixed components
    macros = []
    unknown = sorted({master for name, master, x, y, orient, line in design["fixed"] if master not in masters})
    if unknown:
        sys.exit(f"congestion_map: fixed masters in no LEF given with --lef: {' '.join(unknown)}")
    for name, master, x, y, orient, line in design["fixed"]:
        if masters[master]["class"] != "BLOCK":
            continue
        if masters[master]["size"] is None:
            sys.exit(f"congestion_map: master {master} has no SIZE")
        width, height = (round(value * units) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))

    # gcell grid
    outside = (boxes[:, 2] < die_x0) | (boxes[:, 3] < die_y0) | (boxes[:, 4] > die_x1) | (boxes[:, 5] > die_y1)
    if outside.any():
        sys.exit(f"congestion_map: {args.guides}:{boxes[np.argmax(outside), 6]}: guide box outside the die")
    grid = design["grid"]
    if grid["X"] and grid["Y"]:
        xedges = grid_edges(grid["X"], die_x0, die_x1)
        yedges = grid_edges(grid["Y"], die_y0, die_y1)
    elif grid["X"] or grid["Y"]:
        sys.exit(f"congestion_map: {args.def_file} has a GCELLGRID in one direction only")
    else:
        step = inferred_step(boxes)
        xedges = stepped_edges(die_x0, die_x1, step)
        yedges = stepped_edges(die_y0, die_y1, step)
        print(f"congestion_map: no GCELLGRID in {args.def_file}, gcells of {step / units:g} um taken from the guides",
              file=sys.stderr)

    try:
        demand = demand_per_gcell(boxes, len(nets), len(xedges) - 1, len(yedges) - 1, xedges, yedges, args.guides,
                                  args.wires_only)
    except InputError as error:
        sys.exit(f"congestion_map: {error}")
    capacity = capacity_per_gcell(xedges, yedges, units, usable)
    ratio = demand / capacity
    worst = ratio.max(axis=0)

    source = f"global route guides {args.guides} on {args.def_file}"
    width, height = draw(worst, xedges, yedges, design["die"], macros, source, args.png)

    lines = summary_lines(args, demand, capacity, ratio, worst, xedges, yedges, units, usable, len(nets))
    lines.append(f"picture: {args.png} ({width} x {height}), {len(macros)} macros")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.summary:
        with open(args.summary, "w") as channel:
            channel.write(report)


if __name__ == "__main__":
    main()
