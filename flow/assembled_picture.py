"""Picture of the assembled block, drawn from the top's and the partition's DEFs"""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

# Fillers and taps cover every row, so they are left out of the density.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

BACKGROUND = (14, 18, 26)
OUTLINE = (150, 156, 168)
MACRO_FILL = {"fakeram_256x128": (236, 138, 40), "fakeregfile_128x64": (208, 70, 210)}
MACRO_EDGE = (20, 20, 20)
QUAD_CELLS = numpy.array((120, 220, 110), dtype=float)
TOP_CELLS = numpy.array((90, 180, 255), dtype=float)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Return units, die box and the placed components (name, master, x, y, orientation)."""
    units = None
    die = None
    components = []
    expected = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                break
        if units is None or die is None or expected is None:
            sys.exit(f"{path}: no UNITS, DIEAREA or COMPONENTS section")

        statement = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.strip() + " "
            if not statement.rstrip().endswith(";"):
                continue
            match = PLACEMENT.match(statement)
            if not match:
                sys.exit(f"{path}: component not placed: {statement[:120]}")
            name, master, x, y, orientation = match.groups()
            components.append((name, master, int(x), int(y), orientation))
            statement = ""
        else:
            sys.exit(f"{path}: COMPONENTS section has no end")

    if len(components) != expected:
        sys.exit(f"{path}: {len(components)} components read, {expected} declared")
    return units, die, components


def placed_size(size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def orient_point(u, v, width, height, orientation):
    """Map a point of a cell's own frame into its placed frame, origin at the placed lower left."""
    table = {
        "N": (u, v),
        "S": (width - u, height - v),
        "FN": (width - u, v),
        "FS": (u, height - v),
        "W": (height - v, u),
        "E": (v, width - u),
        "FW": (v, u),
        "FE": (height - v, width - u),
    }
    return table[orientation]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--quad-def", required=True)
    parser.add_argument("--quad-master", default="hrf_quad")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.top_def, args.quad_def] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    sizes = read_lef_sizes(args.lef)
    top_units, top_die, top_components = read_def(args.top_def)
    quad_units, quad_die, quad_components = read_def(args.quad_def)
    if top_units != quad_units:
        sys.exit("the two DEFs use different database units")
    units = top_units
    quad_width = quad_die[2] - quad_die[0]
    quad_height = quad_die[3] - quad_die[1]

    # Pixel grid over the top die
    die_width = top_die[2] - top_die[0]
    die_height = top_die[3] - top_die[1]
    scale = args.width / die_width
    columns = args.width
    rows = int(round(die_height * scale))

    def to_pixel(x, y):
        return (x - top_die[0]) * scale, (y - top_die[1]) * scale

    # Cells and macros of both levels, in top coordinates
    cell_x = {"top": [], "quad": []}
    cell_y = {"top": [], "quad": []}
    cell_area = {"top": [], "quad": []}
    macros = []
    quads = []
    missing = set()

    def add_instance(level, master, x, y, orientation, transform):
        if PHYSICAL_ONLY.match(master):
            return
        if master not in sizes:
            missing.add(master)
            return
        width, height = placed_size(sizes[master], orientation)
        width_dbu = width * units
        height_dbu = height * units
        if master in MACRO_FILL:
            corners = [transform(x, y), transform(x + width_dbu, y + height_dbu)]
            xs = sorted(corner[0] for corner in corners)
            ys = sorted(corner[1] for corner in corners)
            macros.append((master, xs[0], ys[0], xs[1], ys[1]))
            return
        center_x, center_y = transform(x + width_dbu / 2, y + height_dbu / 2)
        cell_x[level].append(center_x)
        cell_y[level].append(center_y)
        cell_area[level].append(width * height)

    for name, master, x, y, orientation in top_components:
        if master != args.quad_master:
            add_instance("top", master, x, y, orientation, lambda u, v: (u, v))
            continue
        quads.append((x, y, orientation))

        def into_top(u, v, x=x, y=y, orientation=orientation):
            local_u, local_v = orient_point(u - quad_die[0], v - quad_die[1], quad_width, quad_height, orientation)
            return x + local_u, y + local_v

        for _, cell_master, cell_x_dbu, cell_y_dbu, cell_orientation in quad_components:
            add_instance("quad", cell_master, cell_x_dbu, cell_y_dbu, cell_orientation, into_top)

    if missing:
        sys.exit("no LEF size for: " + " ".join(sorted(missing)))
    if not quads:
        sys.exit(f"{args.top_def}: no instance of {args.quad_master}")

    # Placement density, as cell area over pixel area, smoothed over 3 by 3 pixels and full at 100%
    image = numpy.empty((rows, columns, 3), dtype=float)
    image[:] = BACKGROUND
    pixel_area = (1 / (scale * units)) ** 2
    for level, color in (("quad", QUAD_CELLS), ("top", TOP_CELLS)):
        if not cell_x[level]:
            sys.exit(f"no standard cells at the {level} level")
        pixel_x, pixel_y = to_pixel(numpy.array(cell_x[level]), numpy.array(cell_y[level]))
        density, _, _ = numpy.histogram2d(
            pixel_y, pixel_x, bins=(rows, columns), range=((0, rows), (0, columns)), weights=numpy.array(cell_area[level])
        )
        density /= pixel_area
        padded = numpy.pad(density, 1)
        smooth = sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9
        weight = numpy.clip(smooth, 0, 1)[..., None]
        image = image * (1 - weight) + color * weight
        print(f"{level}: {len(cell_x[level])} cells, {sum(cell_area[level]):.0f} um2")

    # Partition outlines
    for x, y, orientation in quads:
        left, bottom = to_pixel(x, y)
        right, top = to_pixel(x + quad_width, y + quad_height)
        left, bottom, right, top = int(round(left)), int(round(bottom)), int(round(right)) - 1, int(round(top)) - 1
        image[bottom:top + 1, [left, right]] = OUTLINE
        image[[bottom, top], left:right + 1] = OUTLINE

    # Macros as filled boxes with a dark edge
    for master, x_low, y_low, x_high, y_high in sorted(macros):
        left, bottom = to_pixel(x_low, y_low)
        right, top = to_pixel(x_high, y_high)
        left, bottom = int(round(left)), int(round(bottom))
        right, top = max(left + 2, int(round(right))), max(bottom + 2, int(round(top)))
        image[bottom:top, left:right] = MACRO_EDGE
        image[bottom + 1:top - 1, left + 1:right - 1] = MACRO_FILL[master]
    counts = {master: sum(1 for macro in macros if macro[0] == master) for master in MACRO_FILL}
    print("macros: " + ", ".join(f"{count} {master}" for master, count in counts.items()))

    # PNG rows run from the top of the die down
    pixels = numpy.flipud(numpy.clip(image, 0, 255).round().astype(numpy.uint8))
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {columns} x {rows} pixels")


if __name__ == "__main__":
    main()
