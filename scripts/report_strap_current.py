"""Current per M9 strap of one site, from a drop run's branch currents.

Reads the NET.current.csv that the sign-off command's drop run leaves in its ir folder (one row per
branch of the grid, current in amperes) and the straps of the net from the block's abstract. For
each M9 strap it gives the current that the strap hands down through its M8-M9 vias, and the
largest current in one M9 segment of it. The current that a strap hands down is its share only
when every M9 pin shape is a source (the sign-off run): with sources at bump points, current also
runs along M8 from strap to strap, and the file's unsigned currents count it at every via, so
--bumps prints the largest segment current alone. Fails on a file without M8-M9 vias or with a via that lies
on no strap.
"""
import argparse
import csv
import re
import sys


def fail(message):
    print(f"FAIL strap current: {message}")
    sys.exit(1)


def straps(lef, net):
    text = open(lef).read()
    match = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
    if not match:
        fail(f"no pin {net} in {lef}")
    found = set()
    layer = None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M9":
            x0, _, x1, _ = map(float, words[1:5])
            found.add((x0, x1))
    if not found:
        fail(f"pin {net} has no M9 strap in {lef}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="NET.current.csv of a drop run")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--bumps", action="store_true", help="the run was fed at bump points")
    args = parser.parse_args()

    bands = straps(args.lef, args.net)
    down = {band: 0.0 for band in bands}
    along = {band: 0.0 for band in bands}

    def band_of(x):
        for x0, x1 in bands:
            if x0 - 1e-3 <= x <= x1 + 1e-3:
                return (x0, x1)
        return None

    vias = 0
    with open(args.current) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7:
            fail(f"{args.current} has no header of seven columns")
        for row in rows:
            if len(row) != 7:
                fail(f"unparsed line in {args.current}: {row}")
            layers = {row[0], row[3]}
            current = abs(float(row[6]))
            if layers == {"M8", "M9"}:
                x = float(row[1] if row[0] == "M9" else row[4])
                band = band_of(x)
                if band is None:
                    fail(f"an M8-M9 via at x = {x} lies on no M9 strap of {args.net}")
                down[band] += current
                vias += 1
            elif layers == {"M9"}:
                band = band_of(float(row[1]))
                if band is not None:
                    along[band] = max(along[band], current)
    if not vias:
        fail(f"no M8-M9 via in {args.current}")

    total = sum(down.values())
    if args.bumps:
        print(f"{args.net}: {len(bands)} M9 straps, fed at bump points")
        print(f"  largest current in one M9 segment: {1000 * max(along.values()):.3f} mA "
              f"(strap at x = {max(along, key=along.get)[0]:.3f} um)")
        return
    print(f"{args.net}: {len(bands)} M9 straps, {vias} M8-M9 vias, {1000 * total:.2f} mA in all")
    print(f"  handed down per strap: mean {1000 * total / len(bands):.3f} mA, "
          f"least {1000 * min(down.values()):.3f} mA, most {1000 * max(down.values()):.3f} mA "
          f"(strap at x = {max(down, key=down.get)[0]:.3f} um)")


if __name__ == "__main__":
    main()
