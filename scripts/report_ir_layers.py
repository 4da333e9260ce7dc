"""Splits the static drop at its worst point by layer.

Reruns the sign-off drop scripts of one layout with one layer (or a via stack) made ideal at a
time. The fall of the worst drop is that layer's share.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

GROUPS = [
    ("M1 rails", ["M1", "V1"]),
    ("M2 rails", ["M2"]),
    ("M2 to M5 stacks", ["V2", "V3", "V4"]),
    ("M3 and M4", ["M3", "M4"]),
    ("M5", ["M5"]),
    ("M5 to M6 vias", ["V5"]),
    ("M6", ["M6"]),
    ("M6 to M7 vias", ["V6"]),
    ("M7", ["M7"]),
    ("M7 to M8 vias", ["V7"]),
    ("M8", ["M8"]),
    ("M8 to M9 vias", ["V8"]),
    ("M9", ["M9"]),
]
IDEAL_OHMS = "1e-6"


def fail(message):
    print(f"FAIL ir layers: {message}")
    sys.exit(1)


def run(script, folder, stem, layers):
    os.makedirs(folder, exist_ok=True)
    text = script
    for layer in layers:
        text, count = re.subn(rf'("{layer}" )"[0-9.eE+-]+"', rf'\1"{IDEAL_OHMS}"', text, count=1)
        if count != 1:
            fail(f"layer {layer} not found in the resistance list")
    text = re.sub(r'set ::so::here "[^"]*"', f'set ::so::here "{folder}"', text)
    path = os.path.join(folder, f"{stem}.tcl")
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", path],
                            cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, f"{stem}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    match = re.search(r"Worstcase IR drop: ([0-9.eE+-]+) V", result.stdout)
    if result.returncode != 0 or not match or "SCRIPT FINISHED" not in result.stdout:
        fail(f"{folder} {stem}: the drop run did not finish")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for net in args.nets:
            source = os.path.join(args.ir, f"{net}.tcl")
            if not os.path.exists(source):
                fail(f"{source} is missing")
            with open(source) as handle:
                script = handle.read()
            jobs[(net, "as built")] = pool.submit(run, script, os.path.join(args.work, "base"), net, [])
            for name, layers in GROUPS:
                folder = os.path.join(args.work, name.replace(" ", "_"))
                jobs[(net, name)] = pool.submit(run, script, folder, net, layers)
        drops = {key: job.result() for key, job in jobs.items()}

    print(f"{'layer':<18}" + "".join(f"{net + ' mV':>10}" for net in args.nets))
    print(f"{'worst drop':<18}" + "".join(f"{1000 * drops[(net, 'as built')]:>10.2f}" for net in args.nets))
    for name, _ in GROUPS:
        shares = [1000 * (drops[(net, "as built")] - drops[(net, name)]) for net in args.nets]
        print(f"{name:<18}" + "".join(f"{share:>10.2f}" for share in shares))


if __name__ == "__main__":
    main()
