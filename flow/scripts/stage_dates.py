#!/usr/bin/env python3
"""Lets the flow rebuild a level by the content of its inputs rather than by file dates.

The flow's makefile compares dates, and a fresh checkout gives every file the date of the checkout, so a
build folder kept from an earlier checkout would be rebuilt from synthesis although nothing changed. Before
each flow call of a level, this script takes a digest of what the level's stages read: its design files (the
list in the design description), its flow configuration, the flow scripts that the configuration names (and the scripts that those name), its
constraints, the tool versions and, for the top, the partition's views. If the digest equals the one recorded
at the level's last flow call, the level's build files are dated after every input, in their own order, so
that the flow takes them as up to date and still rebuilds a stage whose outputs are older than its
prerequisites. Otherwise the dates are left as they are, the flow rebuilds what the dates ask for, and the new
digest is recorded.

usage: stage_dates.py LEVEL [--root DIR]
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

LEVELS = {
    "sic_carrier": {"design": "designs/sic_carrier.json", "partition": False},
    "crdsa_sic": {"design": "design.json", "partition": True},
}
BUILD_FOLDERS = ("objects", "results", "logs", "reports")
PARTITION_RESULTS = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base"
PARTITION_VIEWS = (
    PARTITION_RESULTS + "/sic_carrier.lef",
    PARTITION_RESULTS + "/sic_carrier_slow.lib",
    PARTITION_RESULTS + "/sic_carrier_typ.lib",
    PARTITION_RESULTS + "/sic_carrier_fast.lib",
    PARTITION_RESULTS + "/6_final.gds",
    "build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/clock_6_final.txt",
    "build/sic_carrier/reports/ihp-sg13g2/sic_carrier/base/scan_chains.txt",
)


def fail(message):
    print(f"stage dates: {message}", file=sys.stderr)
    sys.exit(1)


def named_scripts(root, text, seen):
    """Flow scripts named in text, and the ones that those name in turn."""
    folder = os.path.join(root, "flow", "scripts")
    names = sorted(set(re.findall(r"([A-Za-z0-9_]+\.(?:tcl|py))", text)))
    for name in names:
        path = os.path.join(folder, name)
        if name in seen or not os.path.isfile(path):
            continue
        seen.add(name)
        with open(path, encoding="utf-8") as handle:
            named_scripts(root, handle.read(), seen)
    return seen


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{' '.join(command)} did not run: {error}")
    if result.returncode != 0:
        fail(f"{' '.join(command)} ended with status {result.returncode}")
    return result.stdout.strip()


def inputs_of(root, level):
    spec = LEVELS[level]
    config = os.path.join(root, "flow", level, "config.mk")
    with open(config, encoding="utf-8") as handle:
        config_text = handle.read()
    with open(os.path.join(root, spec["design"]), encoding="utf-8") as handle:
        design_files = json.load(handle)["files"]
    # the design description's bench settings are no flow input: its file list counts, through the files
    files = [f"flow/{level}/config.mk", f"constraints/{level}.sdc"]
    files += design_files
    files += [f"flow/scripts/{name}" for name in sorted(named_scripts(root, config_text, set()))]
    if spec["partition"]:
        files += list(PARTITION_VIEWS)
    return files


def digest_of(root, files):
    digest = hashlib.sha1()
    for name in files:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            return None, name
        digest.update(name.encode() + b"\0")
        if name.endswith(".gds"):
            # the flow writes the time into a GDS's headers
            result = subprocess.run([sys.executable, os.path.join(root, "flow/scripts/gds_digest.py"), path],
                                    capture_output=True, text=True, check=False)
            if result.returncode != 0 or not result.stdout.strip():
                fail(f"no digest of {name}")
            digest.update(result.stdout.split()[0].encode())
        else:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        digest.update(b"\0")
    digest.update(tool_version(["openroad", "-version"]).encode())
    digest.update(tool_version(["yosys", "-V"]).encode())
    platform = os.environ.get("PDK_ROOT", "")
    digest.update(platform.encode())
    return digest.hexdigest(), None


def build_files(work):
    found = []
    for folder in BUILD_FOLDERS:
        for base, _, names in os.walk(os.path.join(work, folder)):
            for name in names:
                path = os.path.join(base, name)
                if os.path.isfile(path) and not os.path.islink(path):
                    found.append(path)
    return found


def redate(root, work, files, partition):
    newest = 0.0
    for name in files:
        newest = max(newest, os.stat(os.path.join(root, name)).st_mtime)
    if partition:
        for path in build_files(os.path.join(root, "build", "sic_carrier")):
            newest = max(newest, os.stat(path).st_mtime)
    paths = build_files(work)
    if not paths:
        return 0
    # files that shared a date keep sharing one, and each later date is a millisecond later
    stamps = sorted({os.stat(path).st_mtime_ns for path in paths})
    rank = {stamp: index for index, stamp in enumerate(stamps)}
    base = max(newest + 1.0, time.time() - 0.001 * len(stamps))
    for path in paths:
        when = base + 0.001 * rank[os.stat(path).st_mtime_ns]
        os.utime(path, (when, when))
    return len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    args = parser.parse_args()

    root = args.root
    work = os.path.join(root, "build", args.level)
    record = os.path.join(work, "inputs.sha1")
    files = inputs_of(root, args.level)
    digest, missing = digest_of(root, files)
    if digest is None:
        # an input that a flow stage makes, such as the partition's views before they exist, leaves the dates
        if os.path.exists(record):
            os.remove(record)
        print(f"stage dates: {args.level}: {missing} does not exist yet, the flow rebuilds by date")
        return
    previous = None
    if os.path.isfile(record):
        with open(record, encoding="utf-8") as handle:
            previous = handle.read().strip()
    if previous == digest:
        count = redate(root, work, files, LEVELS[args.level]["partition"])
        print(f"stage dates: {args.level}: inputs unchanged ({digest[:8]}, {len(files)} files), "
              f"{count} build files dated after them")
        return
    os.makedirs(work, exist_ok=True)
    with open(record, "w", encoding="utf-8") as handle:
        handle.write(digest + "\n")
    print(f"stage dates: {args.level}: inputs {'changed' if previous else 'not recorded'} "
          f"({digest[:8]}, {len(files)} files), the flow rebuilds by date")


if __name__ == "__main__":
    main()
