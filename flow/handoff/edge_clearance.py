import argparse

import klayout.db as db

# drawing layers of the kit, by GDS layer and datatype
LAYERS = [
    ("NWell", 31, 0), ("Activ", 1, 0), ("GatPoly", 5, 0), ("Cont", 6, 0),
    ("Metal1", 8, 0), ("Via1", 19, 0), ("Metal2", 10, 0), ("Via2", 29, 0),
    ("Metal3", 30, 0), ("Via3", 49, 0), ("Metal4", 50, 0), ("Via4", 66, 0),
    ("Metal5", 67, 0), ("TopVia1", 125, 0), ("TopMetal1", 126, 0),
    ("TopVia2", 133, 0), ("TopMetal2", 134, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--band", type=float, default=30.0, help="um inside each edge that is searched")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    width, height = top.dbbox().width(), top.dbbox().height()
    bands = {
        "west": db.DBox(0, 0, args.band, height),
        "east": db.DBox(width - args.band, 0, width, height),
        "south": db.DBox(0, 0, width, args.band),
        "north": db.DBox(0, height - args.band, width, height),
    }
    lines = [f"{args.gds}: nearest drawn shape to each edge (um), searched {args.band:g} um deep",
             f"{'layer':10s} " + " ".join(f"{side:>7s}" for side in bands)]
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        row = f"{name:10s} "
        for side, band in bands.items():
            nearest = None
            if index is not None:
                shapes = top.begin_shapes_rec_touching(index, band)
                while not shapes.at_end():
                    box = shapes.shape().dbbox().transformed(shapes.dtrans())
                    gap = {"west": box.left, "east": width - box.right, "south": box.bottom, "north": height - box.top}[side]
                    nearest = gap if nearest is None else min(nearest, gap)
                    shapes.next()
            row += f" {'-' if nearest is None else f'{max(nearest, 0.0):.2f}':>7s}"
        lines.append(row)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
