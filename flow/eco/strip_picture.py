"""Picture of the top's north strip: released cells in grey, the ECO's cells in red.

The strip is some twenty times wider than tall, so it is cut into four lengths drawn one under another,
west to east from the top.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's cell report, one name first on each line")
    parser.add_argument("--strip-height", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    added = {line.split()[0] for line in open(args.cells) if line.strip()}
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRMLY)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strip")
    released_layer = layout.layer(1, 0)
    eco_layer = layout.layer(2, 0)
    frame_layer = layout.layer(3, 0)
    strip_bottom = die[3] - args.strip_height
    length = (die[2] - die[0]) / 4
    pitch = args.strip_height * 1.25
    counts = [0, 0]
    for entry in components.split(";"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        x0, y0 = int(x) / units, int(y) / units
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if y0 < strip_bottom:
            continue
        eco = name in added
        counts[eco] += 1
        part = min(3, int((x0 - die[0]) // length))
        x0 -= part * length
        y0 -= part * pitch
        top.shapes(eco_layer if eco else released_layer).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    for part in range(4):
        frame = db.DBox(die[0], strip_bottom - part * pitch, die[0] + length, die[3] - part * pitch)
        top.shapes(frame_layer).insert(db.DPath([frame.p1, db.DPoint(frame.left, frame.top), frame.p2,
                                                 db.DPoint(frame.right, frame.bottom), frame.p1], 0.3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, color in ((released_layer, 0xa8a8a8), (eco_layer, 0xd00000), (frame_layer, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(die[0] - 1, strip_bottom - 3 * pitch - 1, die[0] + length + 1, die[3] + 1)
    view.zoom_box(area)
    width = 3000
    view.save_image(args.output, width, int(width * area.height() / area.width()))
    print(f"strip picture: {counts[0]} released cells, {counts[1]} ECO cells")


if __name__ == "__main__":
    main()
