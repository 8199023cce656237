#!/usr/bin/env python3
# Formal checks of the sign-off mutant survivors

import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"


def rename(module, mutant):
    return (f"module {module}", f"module {mutant}")


BUFFER = "rtl/perm_tile_operand_buffer.sv"
BUFFER_RENAME = rename("perm_tile_operand_buffer\n", "perm_tile_operand_buffer_mutant\n")
BANKS = "rtl/perm_tile_banks.sv"
BANKS_RENAME = rename("perm_tile_banks\n", "perm_tile_banks_mutant\n")
CROSSING = "rtl/perm_config_crossing.sv"
CROSSING_RENAME = rename("perm_config_crossing #(", "perm_config_crossing_mutant #(")
CLAIMS = "rtl/perm_solver_claims.sv"
CLAIMS_RENAME = rename("perm_solver_claims (", "perm_solver_claims_mutant (")
SOLVER = "rtl/perm_route_solver.sv"
SOLVER_EDITS = [
    rename("perm_route_solver\n", "perm_route_solver_mutant\n"),
    ("  perm_solver_claims u_claims (", "  perm_solver_claims_mutant u_claims ("),
]
SPINE = "rtl/perm_spine_control.sv"

# Each check is one task of an SBY file. A survivor must be proved equal. A lemma is a fact that
# other checks assume, so it must pass before they count. A bad input is a mutant that the
# testbench kills or an edit that changes the outputs, and must be reported as a difference. A
# copy is the original under another name and must pass.
CHECKS = [
    {
        "task": "lemmas",
        "sby": "operand_buffer.sby",
        "role": "lemma",
        "about": "launch facts of the spine and tile 0 (open, spare entry, head, spacing)",
        "edits": [],
    },
    {
        "task": "lemmas_pace",
        "sby": "operand_buffer.sby",
        "role": "bad",
        "about": "launch facts with the spine opening the ports in the launch cycle",
        "edits": [
            (SPINE, "perm_spine_control.sv", [
                ("assign pace_open = !launch && (launch_spacing <= SPACING_BITS'(2));",
                 "assign pace_open = (launch_spacing <= SPACING_BITS'(2));"),
            ]),
        ],
    },
    {
        "task": "launch_space",
        "sby": "operand_buffer.sby",
        "role": "survivor",
        "needs": ["lemmas"],
        "about": "tile, perm_tile_operand_buffer.sv:100, '~|launch_valid' stuck at 0 in launch_space",
        "edits": [
            (BUFFER, "perm_tile_operand_buffer_mutant.sv", [
                BUFFER_RENAME,
                ("assign launch_space = mode_fw ? ~|launch_valid : ~&launch_valid;",
                 "assign launch_space = mode_fw ? 1'b0 : ~&launch_valid;"),
            ]),
        ],
    },
    {
        "task": "launch_valid",
        "sby": "operand_buffer.sby",
        "role": "survivor",
        "needs": ["lemmas"],
        "about": "tile, perm_tile_operand_buffer.sv:90, entry_valid[1] stuck at 0 in launch_valid",
        "edits": [
            (BUFFER, "perm_tile_operand_buffer_mutant.sv", [
                BUFFER_RENAME,
                ("assign launch_valid[k] = (entry_valid[k] & ",
                 "assign launch_valid[k] = ((k == 0 ? entry_valid[k] : 1'b0) & "),
            ]),
        ],
    },
    {
        "task": "launch_head",
        "sby": "operand_buffer.sby",
        "role": "survivor",
        "needs": ["lemmas"],
        "about": "tile control, perm_tile_operand_buffer.sv:129, launch_head inverted in head_valid",
        "edits": [
            (BUFFER, "perm_tile_operand_buffer_mutant.sv", [
                BUFFER_RENAME,
                ("head_valid     <= ctl_launch ? launch_head : stay_head;",
                 "head_valid     <= ctl_launch ? ~launch_head : stay_head;"),
            ]),
        ],
    },
    {
        "task": "ready_base",
        "sby": "operand_buffer.sby",
        "role": "bad",
        "about": "tile mutant 30, ctl_mode_fw stuck at 1 in ready_base (killed by test=idle)",
        "edits": [
            (BUFFER, "perm_tile_operand_buffer_mutant.sv", [
                BUFFER_RENAME,
                ("(ctl_mode_fw == mode_fw)", "(1'b1 == mode_fw)"),
            ]),
        ],
    },
    {
        "task": "compare_gate",
        "sby": "compare_gate.sby",
        "role": "survivor",
        "about": "tile, perm_tile_banks.sv:133, compare gate enable stuck at 1",
        "edits": [
            (BANKS, "perm_tile_banks_mutant.sv", [
                BANKS_RENAME,
                (".enable      (part_tag_load | fw_tag_load | mode_change | ~core_reset_n),",
                 ".enable      (1'b1 | ~core_reset_n),"),
            ]),
        ],
    },
    {
        "task": "active_gate",
        "sby": "compare_gate.sby",
        "role": "bad",
        "about": "tile mutant 24, mode_change stuck at 0 in the active gate (killed by test=peak)",
        "edits": [
            (BANKS, "perm_tile_banks_mutant.sv", [
                BANKS_RENAME,
                (".enable      (part_write | fw_input_write | fw_output_write | mode_change | ~core_reset_n),",
                 ".enable      (part_write | fw_input_write | fw_output_write | 1'b0 | ~core_reset_n),"),
            ]),
        ],
    },
    {
        "task": "request_seen",
        "sby": "config_crossing.sby",
        "role": "survivor",
        "about": "tile control, perm_config_crossing.sv:55, request_seen stuck at 1",
        "edits": [
            (CROSSING, "perm_config_crossing_mutant.sv", [
                CROSSING_RENAME,
                ("assign core_load = request_core && request_seen && !acknowledge;",
                 "assign core_load = request_core && 1'b1 && !acknowledge;"),
            ]),
        ],
    },
    {
        "task": "ring_busy",
        "sby": "config_crossing.sby",
        "role": "bad",
        "about": "tile mutant 91, ring_busy stuck at 1 in the request (killed by test=peak)",
        "edits": [
            (CROSSING, "perm_config_crossing_mutant.sv", [
                CROSSING_RENAME,
                ("end else if (load && !ring_busy) begin", "end else if (load && !1'b1) begin"),
            ]),
        ],
    },
    {
        "task": "crossing_copy",
        "sby": "config_crossing.sby",
        "role": "copy",
        "about": "the crossing against an unchanged copy of itself",
        "edits": [
            (CROSSING, "perm_config_crossing_mutant.sv", [CROSSING_RENAME]),
        ],
    },
    {
        "task": "claims_count",
        "sby": "solver_claims.sby",
        "role": "lemma",
        "about": "marked lanes and unclaimed sources are equal in number",
        "edits": [],
    },
    {
        "task": "claims_count_bad",
        "sby": "solver_claims.sby",
        "role": "bad",
        "about": "the count on a claim map with bit 6 of the unclaimed sources inverted",
        "edits": [
            (CLAIMS, "perm_solver_claims_mutant.sv", [
                CLAIMS_RENAME,
                ("    unclaimed = ~claimed;", "    unclaimed = ~(claimed ^ 16'h0040);"),
            ]),
        ],
    },
    {
        "task": "claims_bit15",
        "sby": "solver_claims.sby",
        "role": "survivor",
        "needs": ["claims_count"],
        "about": "top, perm_solver_claims.sv:15 in u_tile0, bit 15 of the claimed map stuck at 0",
        "edits": [
            (CLAIMS, "perm_solver_claims_mutant.sv", [
                CLAIMS_RENAME,
                ("    unclaimed = ~claimed;", "    unclaimed = ~{1'b0, claimed[14:0]};"),
            ]),
            (SOLVER, "perm_route_solver_mutant.sv", SOLVER_EDITS),
        ],
    },
    {
        "task": "claims_bit6",
        "sby": "solver_claims.sby",
        "role": "bad",
        "about": "the solver with bit 6 of the unclaimed sources inverted",
        "edits": [
            (CLAIMS, "perm_solver_claims_mutant.sv", [
                CLAIMS_RENAME,
                ("    unclaimed = ~claimed;", "    unclaimed = ~(claimed ^ 16'h0040);"),
            ]),
            (SOLVER, "perm_route_solver_mutant.sv", SOLVER_EDITS),
        ],
    },
]


# Write the changed sources of one check
def prepare(check, work):
    work.mkdir(parents=True, exist_ok=True)
    for source, target, edits in check["edits"]:
        text = (ROOT / source).read_text()
        for original, changed in edits:
            count = text.count(original)
            if count != 1:
                raise RuntimeError(f"{source}: '{original.strip()}' occurs {count} times")
            text = text.replace(original, changed)
        (work / target).write_text(text)


# Run one SBY task and return its status
# Each SBY file sets its own time limit, and a task that outlasts the limit given here as well
# is stopped and counted as a time-out.
def run(check, work, limit):
    log = work / "sby.log"
    command = ["sby", "-f", "-d", str(work / "sby"), check["sby"], check["task"]]
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            process = subprocess.Popen(command, cwd=FORMAL, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                return "TIMEOUT", time.monotonic() - start
    except OSError as error:
        print(f"{check['task']}: cannot run sby: {error}", flush=True)
        return "ERROR", time.monotonic() - start
    status_file = work / "sby" / "status"
    if not status_file.exists():
        return "ERROR", time.monotonic() - start
    words = status_file.read_text().split()
    return (words[0] if words else "ERROR"), time.monotonic() - start


def verdict(status):
    return {"PASS": "proved equal", "FAIL": "differs"}.get(status, "undecided")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "formal_mutants"))
    parser.add_argument("--limit", type=int, default=1500, help="seconds before an SBY task is stopped")
    parser.add_argument("tasks", nargs="*", help="run only these tasks")
    args = parser.parse_args()

    checks = [c for c in CHECKS if not args.tasks or c["task"] in args.tasks]
    results = {}
    failures = []

    for check in checks:
        task = check["task"]
        work = pathlib.Path(args.work) / task
        print(f"{task}: {check['about']}", flush=True)
        try:
            prepare(check, work)
        except (OSError, RuntimeError) as error:
            print(f"{task}: cannot write the mutant: {error}", flush=True)
            results[task] = "ERROR"
            failures.append(task)
            continue
        status, seconds = run(check, work, args.limit)
        results[task] = status
        print(f"{task}: {status} after {seconds:.0f} s, log in {work / 'sby.log'}", flush=True)

        role = check["role"]
        if role in ("lemma", "copy") and status != "PASS":
            failures.append(task)
        if role == "bad" and status != "FAIL":
            print(f"{task}: the check did not report the difference", flush=True)
            failures.append(task)

    # Report one line per survivor
    print("survivors:")
    for check in checks:
        if check["role"] != "survivor":
            continue
        task = check["task"]
        result = verdict(results.get(task, "ERROR"))
        missing = [need for need in check.get("needs", []) if results.get(need) != "PASS"]
        if missing and result == "proved equal":
            result = f"undecided (lemma {', '.join(missing)} not proved)"
        print(f"  {task}: {result} ({check['about']})")
        if result != "proved equal":
            failures.append(task)

    if failures:
        print(f"formal mutants: FAIL ({', '.join(failures)})")
        return 1
    print("formal mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
