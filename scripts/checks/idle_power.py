#!/usr/bin/env python3
# Idle power against peak power
import argparse
import os
import sys

import signoff_variant as variant

CHECK = "idle_power"
IDLE_SHARE_MAX = 15.0
IDLE_POWER = {"workload": "test=idle", "from_ns": "idle_start_ns", "to_ns": "idle_end_ns"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-config", default="signoff/perm_tile.toml")
    parser.add_argument("--top-config", default="signoff/perm_top.toml")
    parser.add_argument("--out", default=os.path.join(variant.ROOT, "build", "checks", "idle_power"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-run", action="store_true", help="judge the reports already in --out")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.chdir(variant.ROOT)

    # The peak workload is the one that sign-off itself uses for the block
    peak_power = variant.read_config(args.top_config).get("power", {})
    workloads = {
        "peak": {key: peak_power[key] for key in ("workload", "from_ns", "to_ns") if key in peak_power},
        "idle": IDLE_POWER,
    }
    if "workload" not in workloads["peak"]:
        raise variant.CheckError(f"{args.top_config} names no power workload")

    for kind, power in workloads.items():
        print(f"{CHECK}: {kind} workload {power['workload']}, window {power.get('from_ns')} to {power.get('to_ns')}",
              flush=True)
    if not args.no_run:
        variant.require_inputs(args.tile_odb, args.top_odb, args.top_config)

    block_power = {}
    for kind, power in workloads.items():
        # Run the tile as the top's bench drives it
        tile_out = os.path.join(out, f"perm_tile-{kind}")
        if not args.no_run:
            config = variant.write_variant(args.tile_config, f"perm_tile-{kind}", args.tile_odb, power,
                                           os.path.join(out, f"perm_tile-{kind}.toml"))
            variant.run(config, tile_out, "power", args.jobs)
        tile_report = variant.read_report(tile_out)
        variant.check_entry(tile_report, "power", ("pass",))
        tile_mw = variant.figure(tile_report, "power", "power_mw")

        # Run the top with each tile at that power
        top_out = os.path.join(out, f"perm_top-{kind}")
        if not args.no_run:
            top_power = dict(power, macro_mw={"perm_tile": round(tile_mw, 6)})
            config = variant.write_variant(args.top_config, f"perm_top-{kind}", args.top_odb, top_power,
                                           os.path.join(out, f"perm_top-{kind}.toml"))
            variant.run(config, top_out, "power", args.jobs)
        top_report = variant.read_report(top_out)
        variant.check_entry(top_report, "power", ("pass",))
        total_mw = variant.figure(top_report, "power", "power_mw")
        macro_mw = variant.figure(top_report, "power", "macro_power_mw")
        pad_mw = variant.figure(top_report, "power", "pad_power_mw", required=False)

        # The top's macro figure must be whole tiles at the tile's own power
        tiles = macro_mw / tile_mw if tile_mw > 0 else 0.0
        if tile_mw <= 0 or round(tiles) < 1 or abs(tiles - round(tiles)) > 0.01:
            raise variant.CheckError(f"top macro power {macro_mw:.4f} mW is not whole tiles of {tile_mw:.4f} mW")
        block_power[kind] = total_mw - (pad_mw or 0.0)
        print(f"{CHECK}: {kind} block {block_power[kind]:.4f} mW = top cells {total_mw - macro_mw - (pad_mw or 0.0):.4f} mW"
              f" + {round(tiles)} tiles x {tile_mw:.4f} mW"
              + (f", pads {pad_mw:.4f} mW left out" if pad_mw else ", no pad power reported"), flush=True)

    if block_power["peak"] <= 0:
        raise variant.CheckError(f"peak block power is {block_power['peak']:.4f} mW")
    share = 100.0 * block_power["idle"] / block_power["peak"]
    variant.finish(CHECK, share <= IDLE_SHARE_MAX,
                   f"idle {block_power['idle']:.4f} mW is {share:.1f}% of peak {block_power['peak']:.4f} mW,"
                   f" limit {IDLE_SHARE_MAX:.0f}%")


if __name__ == "__main__":
    try:
        main()
    except (variant.CheckError, OSError, KeyError, ValueError) as error:
        print(f"{CHECK}: FAIL {error}", flush=True)
        sys.exit(1)
