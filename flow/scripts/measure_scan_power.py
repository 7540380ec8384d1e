#!/usr/bin/env python3
"""Scan-shift power against power under the workload, both at the typical corner.

For the partition, both figures come from its routed netlist and the activity of its own shift and workload
simulations. With --block, the shift figure is that of the whole block: the top's own cells and SRAMs with the
activity of the top's shift simulation, plus each partition instance at the partition's own shift figure,
against the sign-off command's workload power of the whole block (its report.json).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ANNOTATED_SHARE = 0.95
SESSION = """\
read_db {odb}
read_liberty {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty {kit}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty {kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_spef {spef}
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built 1
read_sdc {sdc}

# read_saif takes no '/' inside a name, so the netlist's flat names get a '.' for it, as in the SAIF
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {{
    set name [$object getName]
    if {{[string first / $name] >= 0 && ![$object rename [string map {{/ .}} $name]]}} {{
        error "$name cannot be renamed"
    }}
}}
read_saif -scope {scope} {saif}
report_activity_annotation
report_power
"""


NAME = "scan_power"


def fail(message, figure="missing"):
    print(f"MEASURE {NAME} {figure} <load FAIL")
    print(f"error: {message}")
    sys.exit(1)


def power_mw(case, mode, saif, scope, args, kit):
    """Total power in mW of one session, after checking that the SAIF reached the netlist."""
    script = os.path.join(args.build, f"power_{case}.tcl")
    log = os.path.join(args.build, f"power_{case}.log")
    with open(script, "w") as handle:
        handle.write(SESSION.format(odb=args.odb, kit=kit, spef=args.spef, mode=mode, sdc=args.sdc, scope=scope,
                                    saif=saif))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script],
                                stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        fail(f"openroad stopped in the {case} session (see {log})")

    # read_saif names no pin it missed, so the share of annotated pins is the only sign of a name mismatch
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation report in {log}")
    share = int(annotated[1]) / max(1, int(annotated[1]) + int(unannotated[1]))
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if not total:
        fail(f"no power report in {log}")
    value = float(total[1]) * 1e3
    print(f"{case}: {value:.2f} mW in mode {mode}, {share:.1%} of pins annotated from {saif}")
    if share < ANNOTATED_SHARE:
        fail(f"only {share:.1%} of the pins are annotated in the {case} session, so its names miss the netlist")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-saif", required=True)
    parser.add_argument("--shift-scope", required=True)
    parser.add_argument("--load-saif")
    parser.add_argument("--load-scope")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--block", metavar="REPORT", help="the top's sign-off report.json: whole-block figures")
    parser.add_argument("--partition-shift", metavar="LOG",
                        help="with --block: the partition's own measurement log, whose shift figure each instance takes")
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()
    if args.block:
        block(args)
        return
    if not args.load_saif or not args.load_scope:
        fail("--load-saif and --load-scope are needed without --block")

    if shutil.which("openroad") is None:
        fail("openroad not found")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    for path in (args.odb, args.spef, args.sdc, args.shift_saif, args.load_saif, kit):
        if not os.path.exists(path):
            fail(f"{path} not found")
    os.makedirs(args.build, exist_ok=True)

    load = power_mw("load", "func", args.load_saif, args.load_scope, args, kit)
    shift = power_mw("shift", "shift", args.shift_saif, args.shift_scope, args, kit)
    verdict = "PASS" if shift < load else "FAIL"
    print(f"MEASURE scan_power {shift:.2f}mW <{load:.2f}mW {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


def block(args):
    """The whole block in shift against the whole block at the workload."""
    global NAME
    NAME = "scan_power_block"
    import json
    if shutil.which("openroad") is None:
        fail("openroad not found")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    for path in (args.odb, args.spef, args.sdc, args.shift_saif, args.block, args.partition_shift or "", kit):
        if not os.path.exists(path):
            fail(f"{path or '--partition-shift'} not found")
    os.makedirs(args.build, exist_ok=True)
    try:
        load = json.load(open(args.block))["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no workload power of the whole block in {args.block} ({error!r})")
    found = re.findall(r"^shift: (\d+\.\d+) mW in mode shift", open(args.partition_shift).read(), re.M)
    if len(found) != 1:
        fail(f"{len(found)} shift figures of the partition in {args.partition_shift}, not one")
    partition = float(found[0])
    top = power_mw("top_shift", "shift", args.shift_saif, args.shift_scope, args, kit)
    shift = top + args.partitions * partition
    print(f"whole block in shift: the top's own cells and SRAMs {top:.2f} mW and {args.partitions} partitions "
          f"at {partition:.2f} mW; at the workload {load:.2f} mW (sign-off's power check)")
    verdict = "PASS" if shift < load else "FAIL"
    print(f"MEASURE {NAME} {shift:.2f}mW <{load:.2f}mW {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
