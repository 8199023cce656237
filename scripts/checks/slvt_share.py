# SLVT share of the standard cells
import argparse
import os
import sys

import odb

CHECK = "slvt_share"
SLVT_SHARE_MAX = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"


def fail(message):
    print(f"{CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def load_block(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def has_signal_pin(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def count(block):
    """Count logic cells and SLVT cells, and list the macros by master."""
    cells = 0
    slvt = 0
    physical = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            continue

        # Taps, fillers and decaps carry no logic and are left out
        if not has_signal_pin(master):
            physical += 1
            continue
        cells += 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    return cells, slvt, physical, macros


def judge(level, cells, slvt, physical):
    if cells == 0:
        fail(f"{level} has no standard cells")
    share = 100.0 * slvt / cells
    ok = share <= SLVT_SHARE_MAX
    print(f"{CHECK}: {'PASS' if ok else 'FAIL'} {level} {slvt} of {cells} cells SLVT ({share:.2f}%), "
          f"limit {SLVT_SHARE_MAX:.0f}%" + (f", {physical} physical-only cells left out" if physical else ""),
          flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    args = parser.parse_args()

    # Count each level
    print(f"{CHECK}: reading {args.tile_odb}", flush=True)
    tile_block = load_block(args.tile_odb)
    tile_cells, tile_slvt, tile_physical, tile_macros = count(tile_block)
    if tile_macros:
        fail(f"the tile holds macros {sorted(tile_macros)}, whose cells this check cannot count")
    print(f"{CHECK}: reading {args.top_odb}", flush=True)
    top_cells, top_slvt, top_physical, top_macros = count(load_block(args.top_odb))

    # Every macro of the top must be the tile
    tile_name = tile_block.getName()
    others = sorted(name for name in top_macros if name != tile_name)
    if others:
        fail(f"the top holds macros {others} besides {tile_name}")
    tiles = top_macros.get(tile_name, 0)
    if tiles == 0:
        fail(f"the top holds no instance of {tile_name}")

    ok = judge("tile", tile_cells, tile_slvt, tile_physical)
    ok = judge("top", top_cells, top_slvt, top_physical) and ok
    ok = judge(f"block ({tiles} tiles and the top)", tiles * tile_cells + top_cells, tiles * tile_slvt + top_slvt,
               tiles * tile_physical + top_physical) and ok
    print(f"{CHECK}: {'PASS' if ok else 'FAIL'}", flush=True)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
