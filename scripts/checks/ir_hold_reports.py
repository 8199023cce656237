#!/usr/bin/env python3
# IR and hold reports by mode and corner
import argparse
import os
import shutil
import sys

import signoff_variant as variant

CHECK = "ir_hold_reports"
WORKLOADS = {
    "func": {"mode": "func", "workload": "test=peak", "from_ns": "peak_start_ns", "to_ns": "peak_end_ns"},
    "shift": {"mode": "shift", "workload": "test=shift", "from_ns": "shift_start_ns", "to_ns": "shift_end_ns"},
}
CORNERS = ("SS", "FF")
LEVELS = (("perm_tile", "signoff/perm_tile.toml"), ("perm_top", "signoff/perm_top.toml"))


def copy_report(source, target, missing):
    if os.path.isfile(source):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        return True
    missing.append(variant.project_path(source))
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--signoff-dir", default=os.path.join(variant.ROOT, "build", "signoff"),
                        help="folder of the full sign-off runs, one subfolder a level")
    parser.add_argument("--out", default=os.path.join(variant.ROOT, "build", "handoff", "reports"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    signoff_dir = os.path.abspath(args.signoff_dir)
    os.chdir(variant.ROOT)
    variant.require_inputs(args.tile_odb, args.top_odb, "signoff/perm_top.toml")
    odbs = {"perm_tile": args.tile_odb, "perm_top": args.top_odb}
    missing = []
    rows = []

    # Collect the hold reports of the full runs
    for level, _ in LEVELS:
        for mode in WORKLOADS:
            for corner in CORNERS:
                source = os.path.join(signoff_dir, level, "timing", mode, corner, "hold.rpt")
                target = os.path.join(out, level, f"hold_{mode}_{corner}.rpt")
                if copy_report(source, target, missing):
                    print(f"{CHECK}: {level} hold {mode} {corner} -> {variant.project_path(target)}", flush=True)

    if missing:
        variant.finish(CHECK, False, "missing hold reports: " + ", ".join(missing))

    # Run power and drop at each corner, tile first for the top's macro power
    for mode, workload in WORKLOADS.items():
        for corner in CORNERS:
            tile_mw = None
            for level, config_path in LEVELS:
                name = f"{level}-{mode}-{corner}"
                power = dict(workload, corner=corner)
                if level == "perm_top":
                    power["macro_mw"] = {"perm_tile": round(tile_mw, 6)}
                run_out = os.path.join(out, "runs", name)
                config = variant.write_variant(config_path, name, odbs[level], power,
                                               os.path.join(out, "runs", f"{name}.toml"))
                variant.run(config, run_out, "power,ir", args.jobs)
                report = variant.read_report(run_out)
                variant.check_entry(report, "power", ("pass",))
                variant.check_entry(report, "ir", ("pass", "fail"))
                power_mw = variant.figure(report, "power", "power_mw")
                percent = variant.figure(report, "ir", "ir_drop_pct")
                if level == "perm_tile":
                    tile_mw = power_mw
                for net in ("VDD", "VSS"):
                    for kind in ("voltage", "current"):
                        copy_report(os.path.join(run_out, "ir", f"{net}.{kind}.csv"),
                                    os.path.join(out, level, f"ir_{mode}_{corner}_{net}.{kind}.csv"), missing)
                rows.append((level, mode, corner, power_mw, percent))
                print(f"{CHECK}: {level} {mode} {corner}: {power_mw:.4f} mW, drop {percent:.3f}%", flush=True)

    # Write the summary
    summary = os.path.join(out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("level mode corner power_mw ir_drop_pct\n")
        for row in rows:
            handle.write("{} {} {} {:.4f} {:.3f}\n".format(*row))
    print(f"{CHECK}: summary in {variant.project_path(summary)}", flush=True)
    if missing:
        variant.finish(CHECK, False, "missing reports: " + ", ".join(missing))
    variant.finish(CHECK, True, f"{len(rows)} drop runs and {4 * len(LEVELS)} hold reports")


if __name__ == "__main__":
    try:
        main()
    except (variant.CheckError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"{CHECK}: FAIL {error}", flush=True)
        sys.exit(1)
