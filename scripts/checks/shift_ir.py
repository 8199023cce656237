#!/usr/bin/env python3
# Static IR drop in shift mode
import argparse
import os
import sys

import signoff_variant as variant

CHECK = "shift_ir"
SHIFT_POWER = {"mode": "shift", "workload": "test=shift", "from_ns": "shift_start_ns", "to_ns": "shift_end_ns"}


def drop(report, level):
    """Worst static drop of a run, with the power it was taken at."""
    variant.check_entry(report, "power", ("pass",))
    power_mw = variant.figure(report, "power", "power_mw")

    # The ir check may fail on its own limit, but it must have measured
    entry = variant.check_entry(report, "ir", ("pass", "fail"))
    percent = variant.figure(report, "ir", "ir_drop_pct")
    millivolts = variant.figure(report, "ir", "ir_drop_mv", required=False)
    for item in entry.get("items", []):
        print(f"    {level} ir {item.get('name')}: {item.get('status')}, {item.get('text')}", flush=True)
    return percent, millivolts, power_mw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-config", default="signoff/perm_tile.toml")
    parser.add_argument("--top-config", default="signoff/perm_top.toml")
    parser.add_argument("--out", default=os.path.join(variant.ROOT, "build", "checks", "shift_ir"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-run", action="store_true", help="judge the reports already in --out")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.chdir(variant.ROOT)

    # Each level keeps its share of the drop in shift as in func
    tile_limit, tile_source = variant.included_limit(args.tile_config, "ir_drop_pct")
    top_limit, top_source = variant.included_limit(args.top_config, "ir_drop_pct")
    print(f"{CHECK}: workload {SHIFT_POWER['workload']} in mode {SHIFT_POWER['mode']}, window "
          f"{SHIFT_POWER['from_ns']} to {SHIFT_POWER['to_ns']}", flush=True)

    if not args.no_run:
        variant.require_inputs(args.tile_odb, args.top_odb, args.top_config)

    # Run the tile in shift
    tile_out = os.path.join(out, "perm_tile-shift")
    if not args.no_run:
        config = variant.write_variant(args.tile_config, "perm_tile-shift", args.tile_odb, SHIFT_POWER,
                                       os.path.join(out, "perm_tile-shift.toml"))
        variant.run(config, tile_out, "power,ir", args.jobs)
    tile_pct, tile_mv, tile_mw = drop(variant.read_report(tile_out), "tile")

    # Run the top with each tile drawing its shift power
    top_out = os.path.join(out, "perm_top-shift")
    if not args.no_run:
        power = dict(SHIFT_POWER, macro_mw={"perm_tile": round(tile_mw, 6)})
        config = variant.write_variant(args.top_config, "perm_top-shift", args.top_odb, power,
                                       os.path.join(out, "perm_top-shift.toml"))
        variant.run(config, top_out, "power,ir", args.jobs)
    top_pct, top_mv, top_mw = drop(variant.read_report(top_out), "top")

    # Judge each level against its share
    rows = [("tile", tile_pct, tile_mv, tile_mw, tile_limit, tile_source),
            ("top", top_pct, top_mv, top_mw, top_limit, top_source)]
    ok = True
    for level, percent, millivolts, power_mw, limit, source in rows:
        within = percent <= limit
        ok = ok and within
        print(f"{CHECK}: {'PASS' if within else 'FAIL'} {level} {percent:.3f}%"
              + (f" ({millivolts:.2f} mV)" if millivolts is not None else "")
              + f" at {power_mw:.4f} mW, limit {limit:g}% from {source}", flush=True)
    variant.finish(CHECK, ok, f"tile and top together {tile_pct + top_pct:.3f}%, "
                   f"shares together {tile_limit + top_limit:g}%")


if __name__ == "__main__":
    try:
        main()
    except (variant.CheckError, OSError, KeyError, ValueError) as error:
        print(f"{CHECK}: FAIL {error}", flush=True)
        sys.exit(1)
