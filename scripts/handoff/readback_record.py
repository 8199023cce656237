#!/usr/bin/env python3
"""Read-back record of one level"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("records", nargs="+", help="one record a session")
    args = parser.parse_args()

    # Read every session's record
    # A session that crashed or timed out leaves no verdict, which fails.
    sessions = []
    for path in args.records:
        name = os.path.basename(path).removesuffix(".txt").removeprefix("readback_").replace("_", " ")
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        verdicts = [line.split()[1] for line in lines if line.startswith("verdict ")]
        verdict = verdicts[-1] if verdicts else "FAIL"
        if not verdicts:
            lines.append(f"no verdict: the session ended early, see {path}.log")
        sessions.append((name, verdict, lines))

    # Sum up the timing sessions
    rows = []
    for name, verdict, lines in sessions:
        text = "\n".join(lines)
        setup = re.search(r"^setup: worst slack ([-0-9.]+)", text, re.MULTILINE)
        hold = re.search(r"^hold: worst slack ([-0-9.]+)", text, re.MULTILINE)
        unconstrained = re.search(r"There are (\d+) unconstrained endpoints", text)
        if name in ("views", "gds"):
            continue
        rows.append((name, verdict, unconstrained.group(1) if unconstrained else "0",
                     setup.group(1) if setup else "-", hold.group(1) if hold else "-"))

    out = [f"{args.level} read-back", "",
           "The abstract and the late and early timing views of the three corners are read into",
           "OpenROAD and one instance is linked, and the layout is read into KLayout and held to the",
           "abstract's outline. For each mode and corner, the netlist, that corner's SPEF and that",
           "mode's SDC are read into OpenSTA with the PDK's cells (at the top, with the tile's late",
           "view for max and early view for min). Any warning or error on a hand-off file",
           "fails. Unconstrained endpoints are counted, not failed. The ASAP7 clock gate gives its",
           "falling clock arc a condition, and where a case holds the gate's enable (the clock",
           "controllers in func mode, scan_en in shift mode) plain OpenSTA passes no clock edge and",
           "the registers behind the gate go unclocked. The mended sessions read the gates without",
           "that condition, as the flat timing does.", ""]
    header = ("session", "verdict", "unconstrained", "setup WNS ps", "hold WNS ps")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append("")
    for name, verdict, lines in sessions:
        out.append(f"== {name}")
        out += lines
        out.append("")
    failed = [name for name, verdict, _ in sessions if verdict != "PASS"]
    out.append(f"verdict {'FAIL' if failed else 'PASS'}" + (f" ({', '.join(failed)})" if failed else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"readback: {args.level}: {len(sessions) - len(failed)} of {len(sessions)} sessions pass, record in {args.out}")
    for name in failed:
        print(f"readback: FAIL {args.level} {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
