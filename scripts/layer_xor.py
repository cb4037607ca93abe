#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

routing_name = re.compile(r"M[1-9]|V[0-9]")


class Failure(Exception):
    pass


def platform_layers(platform):
    # Both KLayout files of the platform name layers: the .lyp by
    # "layer / datatype name purpose", the .lyt by its layer_map() entries.
    # Their names differ for some layers (101/0 is TEXT and COMP), which
    # matters only where one of them is a routing or via layer.
    names = {}
    sources = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp"))
                     + glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if not sources:
        raise Failure(f"no .lyp or .lyt file under {platform}/KLayout")

    def name_layer(key, name):
        known = names.setdefault(key, [])
        if name.upper() not in (other.upper() for other in known):
            known.append(name)

    for source in sources:
        try:
            root = ElementTree.parse(source).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read {source}: {error}")
        if source.endswith(".lyp"):
            for node in root.iter("properties"):
                found = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
                label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", node.findtext("name") or "")
                if found and label:
                    name_layer((int(found.group(1)), int(found.group(2))), label.group(1))
        else:
            for node in root.iter("layer-map"):
                for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", node.text or ""):
                    name_layer((int(layer), int(datatype)), name.split(".")[0])

    routing = set()
    for key, known in names.items():
        kinds = {bool(routing_name.fullmatch(name.upper())) for name in known}
        if len(kinds) > 1:
            raise Failure(f"{key[0]}/{key[1]} is named {' and '.join(known)} in {' '.join(sources)}")
        if True in kinds:
            routing.add(key)
    missing = {f"M{n}" for n in range(1, 10)} | {f"V{n}" for n in range(10)}
    missing -= {names[key][0].upper() for key in routing}
    if missing:
        raise Failure(f"no layer number for {' '.join(sorted(missing))} in {' '.join(sources)}")
    return {key: "/".join(known) for key, known in names.items()}, routing, sources


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, one expected")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return layout, tops[0], digest.hexdigest()[:12]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def layer_index(layout, key):
    # A layer missing from one file compares against an empty one.
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def has_texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def text_counts(layout, top, key, scale):
    texts = db.Texts(top.begin_shapes_rec(layer_index(layout, key)))
    if scale != 1.0:
        texts = texts.transformed_icplx(db.ICplxTrans(scale))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files, layer by layer, on the flat top cell")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--diff", help="GDS file to write the differences to")
    parser.add_argument("--out", help="file to write the report to as well")
    args = parser.parse_args()

    lines = []
    verdict = None
    start = time.time()
    try:
        names, routing, sources = platform_layers(args.platform)
        inputs = []
        for path in (args.first, args.second):
            layout, top, digest = read_layout(path)
            inputs.append((path, layout, top, digest))
        read_time = time.time() - start

        (_, first, first_top, _), (_, second, second_top, _) = inputs
        lines.append("layer XOR, flat top cell")
        for label, (path, layout, top, digest) in zip(("first", "second"), inputs):
            lines.append(f"  {label}: {path}, sha256 {digest}, top cell {top.name}, dbu {layout.dbu:g} um")
        numbers = {}
        for layer, datatype in routing:
            numbers.setdefault(names[layer, datatype].upper(), set()).add(layer)
        listed = ", ".join(f"{name} {' '.join(str(n) for n in sorted(numbers[name]))}"
                           for name in sorted(numbers, key=lambda name: (name[0], int(name[1:]))))
        lines.append(f"  routing and via layers, every datatype, may differ: {listed} "
                     f"(from {', '.join(os.path.basename(source) for source in sources)})")
        if first_top.name != second_top.name:
            lines.append(f"  note: top cells are named {first_top.name} and {second_top.name}")

        # One pass over the tiles takes every layer, so each tile is read once.
        # The processor brings both inputs to its own database unit.
        scale = second.dbu / first.dbu
        keys = sorted(layer_keys(first) | layer_keys(second))
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(args.tile, args.tile)
        processor.dbu = first.dbu
        outputs = []
        for number, key in enumerate(keys):
            processor.input(f"a{number}", first_top.begin_shapes_rec(layer_index(first, key)))
            processor.input(f"b{number}", second_top.begin_shapes_rec(layer_index(second, key)))
            outputs.append(db.Region())
            processor.output(f"x{number}", outputs[-1])
            processor.queue(f"_output(x{number}, a{number} ^ b{number})")
        polygon_start = time.time()
        try:
            processor.execute("layer XOR")
            compared = True
        except RuntimeError as error:
            lines.append(f"  tiled XOR failed: {error}")
            compared = False
        polygon_time = time.time() - polygon_start

        text_start = time.time()
        results = []
        for number, key in enumerate(keys):
            name = names.get(key, "")
            kind = "routing" if key in routing else "base"
            if not compared:
                results.append((key, name, kind, None, None, None, None))
                continue
            difference = outputs[number].merged()
            texts = 0
            if has_texts(first, key) or has_texts(second, key):
                try:
                    first_texts = text_counts(first, first_top, key, 1.0)
                    second_texts = text_counts(second, second_top, key, scale)
                    texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
                except RuntimeError as error:
                    lines.append(f"  texts of {key[0]}/{key[1]} not compared: {error}")
                    texts = None
            results.append((key, name, kind, difference.count(), difference.area() * first.dbu ** 2, texts,
                            None if difference.is_empty() else difference.bbox().to_dtype(first.dbu)))
        text_time = time.time() - text_start

        if args.diff and compared:
            marks = db.Layout()
            marks.dbu = first.dbu
            cell = marks.create_cell(first_top.name)
            for number, key in enumerate(keys):
                if not outputs[number].is_empty():
                    cell.shapes(marks.layer(*key)).insert(outputs[number].merged())
            marks.write(args.diff)

        lines.append(f"  tiles of {args.tile:g} um on {args.threads} threads; read {read_time:.1f} s, "
                     f"polygons {polygon_time:.1f} s, texts {text_time:.1f} s, "
                     f"total {time.time() - start:.1f} s")
        lines.append("")
        header = ("layer", "name", "class", "polygons", "area um2", "texts", "extent um", "result")
        rows = []
        base_differs, routing_differs, not_compared = [], [], []
        for key, name, kind, polygons, area, texts, extent in results:
            label = f"{key[0]}/{key[1]}"
            if polygons is None or texts is None:
                result = "NOT COMPARED"
                not_compared.append(label)
            elif polygons or texts:
                result = "DIFFERS" if kind == "base" else "differs"
                (base_differs if kind == "base" else routing_differs).append(f"{label} {name}".strip())
            else:
                result = "same"
            where = "" if extent is None else \
                f"{extent.left:.2f},{extent.bottom:.2f} to {extent.right:.2f},{extent.top:.2f}"
            rows.append((label, name or "-", kind, "-" if polygons is None else str(polygons),
                         "-" if area is None else f"{area:.4f}", "-" if texts is None else str(texts),
                         where or "-", result))
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append("")

        summary = f"{len(keys)} layers, {len(base_differs)} base layers differ, " \
                  f"{len(routing_differs)} routing layers differ, {len(not_compared)} not compared"
        if base_differs or not_compared:
            detail = "; ".join(part for part in (
                f"base layers differ: {', '.join(base_differs)}" if base_differs else "",
                f"not compared: {', '.join(not_compared)}" if not_compared else "") if part)
            verdict = f"layer XOR FAIL: {summary} ({detail})"
        else:
            verdict = f"layer XOR PASS: {summary}"
    except Failure as error:
        verdict = f"layer XOR FAIL: {error}"

    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(report)
    return 0 if verdict.startswith("layer XOR PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
