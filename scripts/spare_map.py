#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from collections import Counter

import numpy as np
import klayout.db as db

project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(project_dir, "flow"))
import layout_picture  # noqa: E402

free_colour = "#2ca02c"
used_colour = "#d62728"
cell_colour = "#b4b4b4"


def read_dump(path):
    dump = {"insts": [], "spares": []}
    ended = False
    with open(path) as lines:
        for line in lines:
            field = line.split()
            if not field:
                continue
            kind = field[0]
            if kind == "dbu":
                dbu = float(field[1])
            elif kind == "die":
                dump["die"] = [int(value) / dbu for value in field[1:5]]
            elif kind == "inst":
                box = [int(value) / dbu for value in field[3:7]]
                dump["insts"].append((field[1], field[2], box, field[7] == "1"))
            elif kind == "spare":
                head = line.split(None, 11)
                box = [int(value) / dbu for value in head[4:8]]
                uses = [use.strip() for use in head[11].split(";")] if len(head) > 11 else []
                dump["spares"].append({"cluster": int(head[1]), "name": head[2], "master": head[3], "box": box,
                                       "status": head[8], "clock": head[9], "state": head[10],
                                       "uses": [use for use in uses if use]})
            elif kind == "end":
                ended = int(field[1]) == len(dump["spares"])
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    if "die" not in dump or not ended:
        raise ValueError(f"{path} is incomplete")
    if not dump["spares"]:
        raise ValueError("no spare cells (spare_<cluster>_<kind>_<n>) in the design")
    return dump


def short_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def clusters_of(dump):
    clusters = {}
    for spare in dump["spares"]:
        clusters.setdefault(spare["cluster"], []).append(spare)
    found = []
    for index in sorted(clusters):
        cells = clusters[index]
        boxes = np.array([cell["box"] for cell in cells])
        extent = [boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()]
        clocks = sorted({cell["clock"] for cell in cells if cell["clock"] != "-"})
        found.append({"index": index, "cells": cells, "extent": extent,
                      "centre": (0.5 * (extent[0] + extent[2]), 0.5 * (extent[1] + extent[3])),
                      "clock": ", ".join(clocks) or "-",
                      "contents": Counter(short_master(cell["master"]) for cell in cells),
                      "used": [cell for cell in cells if cell["state"] == "used"],
                      "unplaced": [cell for cell in cells if cell["status"] not in ("PLACED", "FIXED", "LOCKED")]})
    return found


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(clusters, design, label, path):
    usual = Counter(tuple(sorted(cluster["contents"].items())) for cluster in clusters).most_common(1)[0][0]
    usual = Counter(dict(usual))
    used_cells = sum(len(cluster["used"]) for cluster in clusters)
    used_clusters = sum(1 for cluster in clusters if cluster["used"])
    total = sum(len(cluster["cells"]) for cluster in clusters)
    title = f"Spare clusters, {label}"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"Written by scripts/spare_map.py from {design}. Its {len(clusters)} clusters hold {total:,} cells, "
        + (f"of which {used_cells} are used, in {used_clusters} clusters. " if used_cells else "none of them used. ")
        + "A cell is used when an input other than a flop's clock and scan pins has left the cluster's "
        "tie-low, or when its output drives a load (for a flop, a load off its scan path). Positions are the "
        "centres of the clusters' extents, in die coordinates.", 79)
    lines.append("")
    lines += textwrap.wrap(f"A cluster holds {sum(usual.values())} cells, its tie-low among them, unless its row "
                           "says otherwise: "
                           + ", ".join(f"{kind} {count}" for kind, count in sorted(usual.items())) + ".", 79)
    lines.append("")
    rows = []
    for cluster in clusters:
        difference = []
        for kind in sorted(set(usual) | set(cluster["contents"])):
            change = cluster["contents"][kind] - usual[kind]
            if change:
                difference.append(f"{kind} {change:+d}")
        contents = str(len(cluster["cells"])) + (f" ({', '.join(difference)})" if difference else "")
        if cluster["unplaced"]:
            contents += f", {len(cluster['unplaced'])} not placed"
        x0, y0, x1, y1 = cluster["extent"]
        used = "; ".join(f"{re.sub(r'^spare_[0-9]+_', '', cell['name'])}: {', '.join(cell['uses'])}"
                         for cell in cluster["used"]) or "-"
        rows.append((str(cluster["index"]), f"{cluster['centre'][0]:.1f}", f"{cluster['centre'][1]:.1f}",
                     f"{x1 - x0:.1f} x {y1 - y0:.1f}", cluster["clock"], contents,
                     str(len(cluster["cells"]) - len(cluster["used"])), used))
    lines += rst_table(("cluster", "x um", "y um", "extent um", "flop clock", "cells", "free", "used cells"), rows)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def draw(dump, clusters, title, path):
    picture = layout_picture.Picture(dump["die"], title, 2)
    for name, master, box, is_block in dump["insts"]:
        if not is_block:
            picture.paint(box, 0)
    picture.add_image(picture.colour_image(np.array([layout_picture.rgb(cell_colour)])))
    layout_picture.outline_die(picture)
    layout_picture.outline_macros(picture, dump["insts"])

    layers = {
        "free": picture.layer(free_colour, free_colour, 2, False),
        "used": picture.layer(used_colour, used_colour, 2, False),
        "free cell": picture.layer(free_colour, free_colour),
        "used cell": picture.layer(used_colour, used_colour, order=1),
    }
    for cluster in clusters:
        state = "used" if cluster["used"] else "free"
        extent = db.DBox(*cluster["extent"]).enlarged(1.0, 1.0)
        picture.shapes(layers[state]).insert(extent)
        for cell in cluster["cells"]:
            box = db.DBox(*cell["box"])
            # used cells are drawn at least a micron wide, to be seen
            if cell["state"] == "used":
                box = box.enlarged(max(0.0, 0.5 * (1.2 - box.width())), max(0.0, 0.5 * (1.2 - box.height())))
            picture.shapes(layers[f"{cell['state']} cell"]).insert(box)
        picture.add_text(str(cluster["index"]), extent.center().x, extent.top + 1.6, 0.7 * picture.text_size,
                         "center")

    free = sum(1 for cluster in clusters if not cluster["used"])
    used_cells = sum(len(cluster["used"]) for cluster in clusters)
    total = sum(len(cluster["cells"]) for cluster in clusters)
    picture.add_legend([
        ("#ffffff", free_colour, f"free cluster ({free})"),
        ("#ffffff", used_colour, f"cluster with used cells ({len(clusters) - free})"),
        (free_colour, free_colour, f"free spare cell ({total - used_cells})"),
        (used_colour, used_colour, f"used spare cell ({used_cells})"),
        (cell_colour, cell_colour, "other cells"),
    ], 3)
    picture.save(path)


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a database or DEF, used and free")
    parser.add_argument("design", help="OpenROAD database (.odb) or DEF")
    parser.add_argument("--table", help="RST table of the clusters")
    parser.add_argument("--picture", help="PNG of the die with the clusters marked")
    parser.add_argument("--label", help="name of the design in the table and picture")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        sys.exit(f"spare map: no such file {args.design}")

    with tempfile.TemporaryDirectory() as work:
        dump_path = os.path.join(work, "spares.dump")
        environment = dict(os.environ, SPARE_INPUT=os.path.abspath(args.design), SPARE_DUMP=dump_path)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                              os.path.join(project_dir, "scripts", "spare_map.tcl")],
                             env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0 or not os.path.exists(dump_path):
            sys.stdout.write(run.stdout[-3000:])
            sys.exit(f"spare map: openroad failed on {args.design} (exit {run.returncode})")
        try:
            dump = read_dump(dump_path)
        except ValueError as error:
            sys.exit(f"spare map: {error}")

    clusters = clusters_of(dump)
    source = args.label or args.design
    if args.table:
        write_table(clusters, args.design, source, args.table)
    if args.picture:
        draw(dump, clusters, f"kafue_corr spare clusters, {source}, drawn by scripts/spare_map.py", args.picture)
    used = sum(len(cluster["used"]) for cluster in clusters)
    print(f"spare map of {args.design}: {len(clusters)} clusters, {len(dump['spares'])} cells, {used} used, "
          f"{sum(1 for cluster in clusters if cluster['used'])} clusters with used cells")
    for cluster in clusters:
        for cell in cluster["used"]:
            print(f"  used {cell['name']}: {', '.join(cell['uses'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
