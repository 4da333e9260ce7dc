"""Setup and hold at the existing loads of the touched nets and leaves, the base layout against the revision."""
import csv
import os
import sys

folder = sys.argv[1]


def load(name):
    path = os.path.join(folder, name)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"TOUCHED FAIL no rows in {path}")
    return {(row["net"], row["kind"], row["pin"]): row["slack_ps"] for row in rows}


print("net,kind,endpoints,setup_base_ps,setup_revision_ps,hold_base_ps,hold_revision_ps")
worst = {}
groups = {}
moved = set()
for corner in ("slow", "fast"):
    before = load(f"base_{corner}.csv")
    after = load(f"revision_{corner}.csv")
    for key, value in before.items():
        # A pin that the patch moved off the net is read as an endpoint instead.
        if key not in after:
            moved.add(key[2])
            continue
        if value == "" or after[key] == "":
            continue
        group = groups.setdefault((key[0], "clock" if key[1] != "through" else "data"), {})
        group.setdefault("pins", set()).add(key[2])
        for revision, slack in (("base", float(value)), ("revision", float(after[key]))):
            name = f"{corner}_{revision}"
            group[name] = min(group.get(name, slack), slack)
            worst[name] = min(worst.get(name, slack), slack)

for (net, kind), group in sorted(groups.items()):
    print(f"{net},{kind},{len(group['pins'])},{group.get('slow_base', '')},{group.get('slow_revision', '')},"
          f"{group.get('fast_base', '')},{group.get('fast_revision', '')}")
for pin in sorted(moved):
    print(f"moved off its net by the patch: {pin}")
print(f"worst setup at SS: {worst['slow_base']:.1f} ps in the base, {worst['slow_revision']:.1f} ps in the revision")
print(f"worst hold at FF: {worst['fast_base']:.1f} ps in the base, {worst['fast_revision']:.1f} ps in the revision")
