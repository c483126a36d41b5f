"""Layer density of the block's GDS, over the die and in 800 um windows."""
import argparse
import sys

import klayout.db as db

LAYERS = [("Activ", 1, 0), ("GatPoly", 5, 0), ("Metal1", 8, 0), ("Metal2", 10, 0),
          ("Metal3", 30, 0), ("Metal4", 50, 0), ("Metal5", 67, 0), ("TopMetal1", 126, 0),
          ("TopMetal2", 134, 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--step", type=float, default=400.0, help="tile in um; a window is two by two")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"error: cannot read {args.gds}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.Box(0, 0, round(args.die[0] / dbu), round(args.die[1] / dbu))
    step = round(args.step / dbu)

    # TILES
    # From the south-west corner, the last of each row and column cut at the die edge
    xs = list(range(0, die.right, step))
    ys = list(range(0, die.top, step))
    tiles = {(i, j): db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for i, x in enumerate(xs) for j, y in enumerate(ys)}

    lines = [f"Layer density of {args.gds}, die {args.die[0]} x {args.die[1]} um, "
             f"windows of {2 * args.step:g} um on a {args.step:g} um step", "",
             f"{'layer':10s} {'global':>7s} {'window min':>11s} {'window max':>11s} {'windows':>8s}"]
    found = 0
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        area = {}
        for key, tile in tiles.items():
            if index is None:
                area[key] = 0
                continue
            found += 1
            shapes = db.Region(top.begin_shapes_rec_touching(index, tile)) & db.Region(tile)
            area[key] = shapes.merged().area()
        total = sum(area.values()) / die.area()

        # WINDOWS
        # Two by two tiles; the last row and column of windows start one step before the last tile
        windows = []
        for i in range(max(len(xs) - 1, 1)):
            for j in range(max(len(ys) - 1, 1)):
                keys = [(a, b) for a in (i, i + 1) for b in (j, j + 1) if (a, b) in tiles]
                windows.append(sum(area[k] for k in keys) / sum(tiles[k].area() for k in keys))
        lines.append(f"{name:10s} {100 * total:6.1f}% {100 * min(windows):10.1f}% "
                     f"{100 * max(windows):10.1f}% {len(windows):8d}")

    if not found:
        sys.exit(f"error: {args.gds} has none of the layers measured")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
