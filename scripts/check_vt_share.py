#!/usr/bin/env python3
import collections
import re
import sys

LIMIT_PCT = 28.0

# Taps, fillers and decaps carry no logic and are left out of the count, macros too.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("FAIL vt share: usage check_vt_share.py NETLIST")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL vt share: {error}")
    flavours = collections.Counter()
    for line in lines:
        match = CELL.match(line)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        raise SystemExit(f"FAIL vt share: no ASAP7 cell found in {path}")
    share = 100.0 * flavours["SL"] / total
    print("cells by flavour: " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} vt share: SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
