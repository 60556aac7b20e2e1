#!/usr/bin/env python3
"""Fingerprint of the base layers of a layout: the placed components of the DEF and the front-end layers of the GDS."""

import argparse
import gzip
import hashlib
import os
import sys
import traceback

# Front-end layers of the kit's layer table (sg13g2.lyp), with every datatype of each, so that fill and blocking
# shapes count too. Cont is the contact between the front end and Metal1. It is made with the base masks, so a
# metal-only revision must leave it alone. PolyRes only marks poly resistors, but no metal change can add one.
# Marker layers (DigiBnd, DigiSub, SRAM, Recog, prBoundary, TEXT) make no mask and are left out.
BASE_LAYERS = [
    ("Substrate", 40),
    ("nBuLay", 32),
    ("PWell", 46),
    ("NWell", 31),
    ("ThickGateOx", 44),
    ("Activ", 1),
    ("GatPoly", 5),
    ("nSD", 7),
    ("pSD", 14),
    ("EXTBlock", 111),
    ("SalBlock", 28),
    ("PolyRes", 128),
    ("EmWind", 33),
    ("EmWiHV", 156),
    ("Cont", 6),
]
# Every standard cell of the kit draws these, so a layout without one of them is not a layout of this kit.
REQUIRED_LAYERS = ("Activ", "GatPoly", "Cont", "pSD", "NWell")

PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# component options that do not change the masks, skipped with their values
IGNORED_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE")
LISTED = 20

MATCH, DIFFERS, CANNOT_RUN = 0, 1, 2


class InputError(Exception):
    """An input that is missing or cannot be read."""


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# DEF components

def component_record(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: cannot read the component statement '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{where}: unexpected '{tokens[index]}' in component {name}")
        option = tokens[index + 1]
        index += 2
        if option in PLACED:
            words = tokens[index:index + 5]
            if len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS \
                    or not all(word.lstrip("-").isdigit() for word in words[1:3]):
                raise InputError(f"{where}: cannot read the placement of component {name}")
            if placement is not None:
                raise InputError(f"{where}: component {name} is placed twice")
            placement = f"placed {int(words[1])} {int(words[2])} {words[4]}"
            index += 5
        elif option == "UNPLACED":
            if placement is not None:
                raise InputError(f"{where}: component {name} is placed twice")
            placement = "unplaced"
        elif option in IGNORED_OPTIONS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{where}: unknown option '+ {option}' of component {name}")
    return name, f"{name} {master} {placement or 'unplaced'}"


def read_components(path, top):
    """Sorted component records and the DEF's database units; reading stops at the end of COMPONENTS."""
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = units = declared = None
    records = {}
    tokens = []
    start = 0
    in_section = done = False
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            comment = line.find("#")
            words = (line if comment < 0 else line[:comment]).split()
            if not words:
                continue
            if not in_section:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = words[3]
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read the COMPONENTS count")
                    declared = int(words[1])
                    in_section = True
                continue
            if words[:2] == ["END", "COMPONENTS"] and not tokens:
                done = True
                break
            if not tokens:
                start = number
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                if tokens[-1] == ";":
                    tokens.pop()
                else:
                    tokens[-1] = tokens[-1][:-1]
                name, record = component_record(tokens, f"{path}:{start}")
                if name in records:
                    raise InputError(f"{path}:{start}: component {name} appears twice")
                records[name] = record
                tokens = []
    if not done:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if design != top:
        raise InputError(f"{path} is the DEF of {design}, not of {top}")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared != len(records):
        raise InputError(f"{path}: COMPONENTS {declared} declared, {len(records)} read")
    return [records[name] for name in sorted(records)], units


# GDS base layers

def load_layout(path):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout Python module is missing; run this with $PYTHON_EXE")
    if not os.path.isfile(path):
        raise InputError(f"missing GDS {path}")
    options = db.LoadLayoutOptions()
    # Only the base layers are read, with their own numbers, which halves the reading time.
    options.layer_map = db.LayerMap.from_string("\n".join(f"{number}/0-65535 : */*" for _, number in BASE_LAYERS))
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        raise InputError(f"cannot read {path}: {error}")
    return layout


def placements(instance):
    """Canonical transformations of an instance, one for each member of an array."""
    if instance.is_complex():
        each = instance.cell_inst.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]
        return [f"{trans.angle:.9g} {int(trans.is_mirror())} {trans.mag:.9g} {trans.disp.x:.9g} {trans.disp.y:.9g}"
                for trans in each]
    each = instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]
    return [f"{trans.rot * 90} {int(trans.is_mirror())} 1 {trans.disp.x} {trans.disp.y}" for trans in each]


def gds_figures(path, top):
    layout = load_layout(path)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise InputError(f"{path} has no cell {top}")

    layer_of = {number: name for name, number in BASE_LAYERS}
    by_name = {name: [] for name, _ in BASE_LAYERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in layer_of:
            by_name[layer_of[info.layer]].append((info.datatype, index))

    reachable = set(top_cell.called_cells()) | {top_cell.cell_index()}
    names = {}
    # per cell: own shape records by layer, placements grouped by child, flat shape counts by layer
    own = {}
    children = {}
    counts = {}
    layer_hash = {}
    base_hash = {}
    for index in layout.each_cell_bottom_up():
        if index not in reachable:
            continue
        cell = layout.cell(index)
        names[index] = cell.name
        shapes = {}
        for name, layers in by_name.items():
            records = []
            for datatype, layer in layers:
                for shape in cell.shapes(layer).each():
                    if shape.is_text():
                        continue
                    records.append(f"{datatype} {shape.polygon}")
            if records:
                shapes[name] = sorted(records)
        own[index] = shapes

        # Instances of cells without base shapes, such as the router's vias, are left out, so that they can change.
        grouped = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            if base_hash[child] is not None:
                grouped.setdefault(child, []).extend(placements(instance))
        children[index] = {child: sorted(found) for child, found in grouped.items()}
        ordered = sorted(children[index], key=lambda child: names[child])
        joined = {child: " | ".join(children[index][child]) for child in ordered}

        counts[index] = {name: len(records) for name, records in shapes.items()}
        for child, found in grouped.items():
            for name, count in counts[child].items():
                counts[index][name] = counts[index].get(name, 0) + count * len(found)

        layer_hash[index] = {}
        for name in by_name:
            lines = shapes.get(name, []) + [f"{names[child]} {layer_hash[child][name]} {joined[child]}"
                                            for child in ordered if layer_hash[child][name]]
            layer_hash[index][name] = sha256(lines) if lines else None
        lines = [f"{name} {line}" for name, records in sorted(shapes.items()) for line in records]
        lines += [f"{names[child]} {base_hash[child]} {joined[child]}" for child in ordered]
        base_hash[index] = sha256(lines) if lines else None

    root = top_cell.cell_index()
    missing = [name for name in REQUIRED_LAYERS if not counts[root].get(name)]
    if missing:
        raise InputError(f"{path}: no shapes on {', '.join(missing)} under {top}")

    top_placements = [f"{names[child]} {trans}" for child, found in children[root].items() for trans in found]
    top_own = [f"{name} {line}" for name, records in sorted(own[root].items()) for line in records]
    cells = sorted(f"{names[index]} {sha256(f'{name} {line}' for name, records in sorted(own[index].items()) for line in records)}"
                   for index in names if base_hash[index] is not None and index != root)
    figures = [
        ("gds database unit", f"{layout.dbu:g} um"),
        ("gds cells under the top with base shapes", f"{len(cells)}, sha256 {sha256(cells)}"),
        ("gds top instances", f"{len(top_placements)} of cells with base shapes"),
        ("gds top placements sha256", sha256(sorted(top_placements))),
        ("gds top own shapes", f"{len(top_own)}, sha256 {sha256(top_own)}"),
    ]
    for name, number in BASE_LAYERS:
        figures.append((f"gds layer {name} {number}",
                        f"{counts[root].get(name, 0)} shapes, sha256 {layer_hash[root][name] or sha256([])}"))
    figures.append(("gds base sha256", base_hash[root] or sha256([])))
    return figures


# fingerprint files

def companion(path):
    return path + ".components.gz"


def def_figures(records, units):
    return [
        ("def units", f"{units} per um"),
        ("def components", str(len(records))),
        ("def components sha256", sha256(records)),
    ]


def write(options):
    records, units = read_components(options.def_file, options.top)
    figures = def_figures(records, units) + gds_figures(options.gds, options.top)
    source = f"{os.path.basename(options.def_file)} and {os.path.basename(options.gds)}, top cell {options.top}"
    folder = os.path.dirname(os.path.abspath(options.output))
    os.makedirs(folder, exist_ok=True)
    with open(options.output, "w") as stream:
        stream.write(f"# Generated by checks/fingerprint.py from {source}. make fingerprint writes it again.\n")
        for key, value in figures:
            stream.write(f"{key}: {value}\n")

    # The companion is written with a fixed time and no file name, so that the same layout gives the same bytes.
    header = f"# Generated by checks/fingerprint.py from {source}: name, master, placement (DEF units) of every component\n"
    with open(companion(options.output), "wb") as raw, \
            gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=9) as stream:
        stream.write(header.encode())
        stream.write("".join(record + "\n" for record in records).encode())
    print(f"fingerprint: {len(figures)} figures written to {options.output}, {len(records)} components to "
          f"{companion(options.output)}")
    return MATCH


def read_reference(path):
    if not os.path.isfile(path):
        raise InputError(f"missing fingerprint {path}")
    figures = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(": ")
        if not separator or key in figures:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        figures[key] = value
    if not figures:
        raise InputError(f"{path} holds no figures")
    return figures


def read_companion(path, expected):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}, so the differing components cannot be listed")
    try:
        with gzip.open(path, "rt") as stream:
            records = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if sha256(records) != expected:
        raise InputError(f"{path} does not belong to its fingerprint (other components sha256)")
    return records


def component_changes(reference, layout):
    """Differences between two lists of component records, in name order."""
    before = {record.split(" ", 1)[0]: record.split() for record in reference}
    after = {record.split(" ", 1)[0]: record.split() for record in layout}
    changes = []
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            changes.append(("added", f"{name} {' '.join(new[1:])}"))
            continue
        if new is None:
            changes.append(("removed", f"{name} {' '.join(old[1:])}"))
            continue
        found = []
        if old[1] != new[1]:
            found.append(("master changed", f"{old[1]} to {new[1]}"))
        if (old[2] == "placed") != (new[2] == "placed"):
            found.append(("placement changed", f"{' '.join(old[2:])} to {' '.join(new[2:])}"))
        elif old[2] == "placed":
            if old[3:5] != new[3:5]:
                found.append(("moved", f"({old[3]}, {old[4]}) to ({new[3]}, {new[4]}), by "
                                       f"({int(new[3]) - int(old[3]):+d}, {int(new[4]) - int(old[4]):+d})"))
            if old[5] != new[5]:
                found.append(("orientation changed", f"{old[5]} to {new[5]}"))
        changes.append((", ".join(kind for kind, _ in found), f"{name} {new[1]}: " + ", ".join(text for _, text in found)))
    return changes


def compare(options):
    reference = read_reference(options.reference)
    records, units = read_components(options.def_file, options.top)
    figures = def_figures(records, units) + gds_figures(options.gds, options.top)

    differing = 0
    keys = [key for key, _ in figures] + [key for key in reference if key not in dict(figures)]
    layout = dict(figures)
    for key in keys:
        now, before = layout.get(key), reference.get(key)
        if now == before:
            print(f"MATCH    {key}: {now}")
        else:
            differing += 1
            print(f"DIFFERS  {key}: reference {before or 'absent'}, layout {now or 'absent'}")

    if reference.get("def components sha256") != layout["def components sha256"]:
        if "def components sha256" not in reference:
            raise InputError(f"{options.reference} has no components sha256")
        changes = component_changes(read_companion(companion(options.reference), reference["def components sha256"]),
                                    records)
        kinds = {}
        for kind, _ in changes:
            for part in kind.split(", "):
                kinds[part] = kinds.get(part, 0) + 1
        print(f"         {len(changes)} components differ ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
              f"positions in DEF units of {units} per um, the first {min(len(changes), LISTED)}:")
        for kind, text in changes[:LISTED]:
            print(f"           {kind}: {text}")

    total = len(keys)
    if differing:
        print(f"DIFFERS fingerprint: {differing} of {total} figures differ from {options.reference}")
        return DIFFERS
    print(f"MATCH fingerprint: all {total} figures match {options.reference}")
    return MATCH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "compare"))
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--top", required=True, help="top cell, and the DEF's design")
    parser.add_argument("-o", "--output", help="fingerprint to write")
    parser.add_argument("--reference", help="fingerprint to compare with")
    options = parser.parse_args()
    if options.mode == "write" and not options.output:
        parser.error("write takes -o FILE")
    if options.mode == "compare" and not options.reference:
        parser.error("compare takes --reference FILE")

    try:
        status = write(options) if options.mode == "write" else compare(options)
    except InputError as error:
        print(f"ERROR fingerprint: {error}", flush=True)
        status = CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("ERROR fingerprint: stopped on an internal error", flush=True)
        status = CANNOT_RUN
    sys.exit(status)


if __name__ == "__main__":
    main()
