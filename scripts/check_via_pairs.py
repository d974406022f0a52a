#!/usr/bin/env python3
"""Via1 to Via4 cuts of different nets that Magic's GDS reader joins into one contact."""

import argparse
import collections
import re
import sys
import time

import klayout.db as db

CUT_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
KIT_MASTERS = ("sg13g2_", "RM_IHPSG13", "bondpad", "sealring")

# Magic's cifin rule for m2c to via4 grows every cut by 5 nm and then by 105 nm before it shrinks
# back, so facing cuts 2 * (5 + 105) nm apart or closer become one contact. Cuts placed corner to
# corner are joined only once their 5 nm growth makes them touch along an edge.
CUT_GROW = 5
MERGE_GAP = 2 * (CUT_GROW + 105)

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLAIN_KEYS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN",
              "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK", "VOLTAGE", "VPIN"}


class DefError(Exception):
    pass


def fail(message):
    print(f"check_via_pairs: {message}", file=sys.stderr)
    print("CHECK via_pairs FAIL cannot run")
    sys.exit(1)


# DEF reading

def statements(path):
    """Statements of the NETS and SPECIALNETS sections, as (units, section, first line, tokens)."""
    section = None
    tokens = []
    start = 0
    units = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                continue
            if line.split()[:2] == ["END", section]:
                if tokens:
                    raise DefError(f"line {start}: statement of {section} without its semicolon")
                section = None
                continue
            for token in re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#")[0]):
                if not tokens:
                    start = number
                if token == ";":
                    yield units, section, start, tokens
                    tokens = []
                else:
                    tokens.append(token)
    if section is not None:
        raise DefError(f"{section} section has no end")


def coordinate(token, previous):
    if token == "*":
        if previous is None:
            raise DefError("'*' with no point before it")
        return previous
    return int(token)


def read_route(tokens, index, special, net, vias):
    """One route of a net from its layer name on; returns the index of the token that ends it."""
    index += 1
    if special:
        index += 1
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
    else:
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+"):
            return index
        if token in ("(", "VIRTUAL"):
            index += 1 if token == "(" else 2
            x = coordinate(tokens[index], point and point[0])
            y = coordinate(tokens[index + 1], point and point[1])
            point = (x, y)
            index += 2
            if tokens[index] != ")":
                index += 1
            if tokens[index] != ")":
                raise DefError(f"point of {net} is not closed")
            index += 1
        elif token == "MASK":
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"RECT of {net} is not four numbers")
            index += 7
        elif re.fullmatch(r"[-\d*]+", token) or token in ORIENTS or point is None:
            raise DefError(f"token '{token}' of {net} is neither point nor via")
        else:
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < len(tokens) and tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise DefError(f"via array of {net} is not DO n BY m STEP x y")
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    vias.append((token, point[0] + column * step_x, point[1] + row * step_y, net))
    return index


def read_def(path):
    """Every via instance of the routing as (via name, x, y, net), signal and special nets apart."""
    vias = {"NETS": [], "SPECIALNETS": []}
    units = None
    for units, section, line, tokens in statements(path):
        special = section == "SPECIALNETS"
        try:
            if len(tokens) < 2 or tokens[0] != "-":
                raise DefError("statement does not start with '- name'")
            net = tokens[1]
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
            routed = False
            while index < len(tokens):
                token = tokens[index]
                key = tokens[index + 1] if token == "+" and index + 1 < len(tokens) else None
                if key in ROUTE_KEYS or (special and key == "SHIELD"):
                    index += 3 if key == "SHIELD" else 2
                    index = read_route(tokens, index, special, net, vias[section])
                    routed = True
                elif token == "NEW" and routed:
                    index = read_route(tokens, index + 1, special, net, vias[section])
                elif special and key in ("RECT", "POLYGON"):
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                elif key in PLAIN_KEYS:
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise DefError(f"cannot read '{token}{' ' + key if key else ''}' of {net}")
        except (DefError, IndexError, ValueError) as error:
            raise DefError(f"{path} line {line}: {error or 'statement ends early'}") from None
    if units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    if not vias["NETS"]:
        raise DefError(f"{path} has no routed via in NETS")
    return units, vias


# GDS reading

def read_cuts(path, def_units, def_vias):
    """Cut boxes of Via1 to Via4 per layer, each with its owner and the kind of owner."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = 1 / (layout.dbu * def_units)
    if abs(scale - round(scale)) > 1e-9:
        raise DefError(f"DEF units {def_units} do not map onto the GDS grid {layout.dbu}")
    scale = round(scale)

    owners = {}
    duplicates = []
    for section, kind in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        for name, x, y, net in def_vias[section]:
            key = (name, x * scale, y * scale)
            if key in owners and owners[key][0] != net:
                duplicates.append((key, owners[key][0], net))
            owners[key] = (net, kind)

    layers = {name: layout.find_layer(number, 0) for name, number in CUT_LAYERS.items()}
    layers = {name: index for name, index in layers.items() if index is not None}
    cuts = {name: [] for name in CUT_LAYERS}

    # Cuts of the routing's via cells
    via_cells = {}
    seen = collections.Counter()
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            continue
        if cell.cell_index() not in via_cells:
            shapes = []
            for name, index in layers.items():
                for item in cell.begin_shapes_rec(index).each():
                    shapes.append((name, item.shape().bbox().transformed(item.trans())))
            via_cells[cell.cell_index()] = shapes
        for trans in instance.cell_inst.each_trans():
            key = (cell.name[4:], trans.disp.x, trans.disp.y)
            seen[key] += 1
            owner = owners.get(key)
            if owner is None:
                continue
            for name, box in via_cells[cell.cell_index()]:
                cuts[name].append((box.transformed(trans), owner[0], owner[1]))

    # Both files must hold the same vias, else the DEF is not the one the GDS came from
    expected = collections.Counter()
    for name, x, y, net in def_vias["NETS"] + def_vias["SPECIALNETS"]:
        expected[(name, x * scale, y * scale)] += 1
    missing = expected - seen
    extra = seen - expected
    if missing or extra:
        examples = [f"{key[0]} at ({key[1] * layout.dbu:.3f},{key[2] * layout.dbu:.3f}) in the DEF only"
                    for key in list(missing)[:3]]
        examples += [f"{key[0]} at ({key[1] * layout.dbu:.3f},{key[2] * layout.dbu:.3f}) in the GDS only"
                     for key in list(extra)[:3]]
        raise DefError(f"GDS and DEF disagree on {sum(missing.values())} DEF and {sum(extra.values())} GDS "
                       f"vias, for example {'; '.join(examples)}")

    # Cuts outside via cells and kit masters have no owner in the DEF
    skipped = [cell.cell_index() for cell in layout.each_cell()
               if cell.name.startswith(KIT_MASTERS) or cell.name.startswith("VIA_")]
    loose = 0
    for name, index in layers.items():
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(skipped)
        for item in shapes.each():
            cuts[name].append((item.shape().bbox().transformed(item.trans()), "(unowned)", "supply"))
            loose += 1
    return layout.dbu, cuts, duplicates, loose


# Pair search

def near_pairs(boxes):
    """Index pairs that face each other within MERGE_GAP, or touch once grown by CUT_GROW."""
    if not boxes:
        return
    size = max(max(box.width(), box.height()) for box, _, _ in boxes)
    bin_size = size + MERGE_GAP + 1
    bins = collections.defaultdict(list)
    for number, (box, _, _) in enumerate(boxes):
        bins[(box.left // bin_size, box.bottom // bin_size)].append(number)
    for (column, row), members in bins.items():
        neighbours = []
        for step_x in (0, 1):
            for step_y in (-1, 0, 1):
                if step_x == 0 and step_y < 1:
                    continue
                neighbours += bins.get((column + step_x, row + step_y), [])
        for position, first in enumerate(members):
            for second in members[position + 1:] + neighbours:
                a, b = boxes[first][0], boxes[second][0]
                gap_x = max(b.left - a.right, a.left - b.right)
                gap_y = max(b.bottom - a.top, a.bottom - b.top)
                near, far = sorted((gap_x, gap_y))
                if (near < 0 and far <= MERGE_GAP) or (near < 2 * CUT_GROW and far <= 2 * CUT_GROW):
                    yield first, second, far


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF the GDS was written from")
    args = parser.parse_args()
    start = time.time()

    try:
        def_units, def_vias = read_def(args.def_file)
        dbu, cuts, duplicates, loose = read_cuts(args.gds, def_units, def_vias)
    except (DefError, OSError, RuntimeError) as error:
        fail(str(error))

    def box_text(box):
        return (f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})")

    counts = {}
    ignored = 0
    for key, first, second in duplicates:
        print(f"{key[0]} {first} {second} share the via at ({key[1] * dbu:.3f},{key[2] * dbu:.3f})")
    for name, boxes in cuts.items():
        counts[name] = 0
        for first, second, gap in near_pairs(boxes):
            box_a, net_a, kind_a = boxes[first]
            box_b, net_b, kind_b = boxes[second]
            if net_a == net_b:
                continue
            if kind_a == "supply" and kind_b == "supply":
                ignored += 1
                continue
            if (box_b.left, box_b.bottom) < (box_a.left, box_a.bottom):
                box_a, net_a, box_b, net_b = box_b, net_b, box_a, net_a
            counts[name] += 1
            print(f"{name} {net_a} {box_text(box_a)} {net_b} {box_text(box_b)} gap {gap * dbu:.3f}")

    total = sum(counts.values()) + len(duplicates)
    verdict = "FAIL" if total else "PASS"
    layers = ", ".join(f"{name} {count}" for name, count in counts.items())
    cut_count = sum(len(boxes) for boxes in cuts.values())
    print(f"CHECK via_pairs {verdict} {total} pairs of different nets within {MERGE_GAP * dbu:.2f} um "
          f"({layers}), {cut_count} cuts, {loose} without owner, {ignored} supply pairs ignored, "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
