#!/usr/bin/env python3
# Clock path slew against the SDC limit
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

CHECK = "clock_slew"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
SESSION_TIMEOUT_S = 3600
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNER_TAG = {"slow": "SS", "fast": "FF"}


class Unparsed(Exception):
    pass


def fail(message):
    print(f"{CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def split_words(text):
    """Split Tcl text into commands of words, keeping bracketed, braced and quoted words whole."""
    commands = [[]]
    word = ""
    depth = 0
    quoted = False
    escaped = False
    for char in text:
        if escaped:
            escaped = False
            word += char
            continue
        if char == "\\":
            escaped = True
            word += char
            continue
        if char == "#" and depth == 0 and not quoted and not word and not commands[-1]:
            break
        if char in "[{" and not quoted:
            depth += 1
        elif char in "]}" and not quoted:
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        if depth == 0 and not quoted and (char.isspace() or char == ";"):
            if word:
                commands[-1].append(word)
                word = ""
            if char in ";\n":
                commands.append([])
            continue
        word += char
    if depth != 0 or quoted:
        raise Unparsed("unbalanced brackets, braces or quotes")
    if word:
        commands[-1].append(word)
    return [command for command in commands if command]


def balance(text):
    """Open brackets and braces left at the end of the text."""
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
    return depth


def logical_lines(path):
    """Yield each whole command text, as Tcl reads it, and the number of its first line."""
    pending = ""
    start = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not pending:
                start = number
                if line.lstrip().startswith("#") and not line.endswith("\\"):
                    continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            pending += line
            if balance(pending) > 0:
                pending += "\n"
                continue
            yield start, pending
            pending = ""
    if pending:
        yield start, pending


def strip_word(word):
    if len(word) >= 2 and word[0] + word[-1] in ("{}", '""'):
        return word[1:-1]
    return word


def expand_environment(word):
    return re.sub(r"\$(?:::)?env\((\w+)\)", lambda match: os.environ.get(match.group(1), match.group(0)), word)


def clock_patterns(objects):
    """Clock names that an object argument names, or None where it names no clocks."""
    body = strip_word(objects)
    if re.fullmatch(r"\[\s*all_clocks\s*\]", body):
        return ["*"]
    match = re.fullmatch(r"\[\s*get_clocks\s+(.+?)\s*\]", body)
    if match:
        names = strip_word(match.group(1)).split()
        if any(name.startswith("-") or "$" in name or "[" in name for name in names):
            raise Unparsed(f"clock list {objects}")
        return names
    if "get_clocks" in body or "all_clocks" in body:
        raise Unparsed(f"clock list {objects}")
    return None


def parse_limit(words, variables):
    """Read one set_max_transition command into its value, edges and clocks."""
    options = [word for word in words[1:] if word.startswith("-")]
    positional = [word for word in words[1:] if not word.startswith("-")]
    unknown = [option for option in options if option not in ("-clock_path", "-data_path", "-rise", "-fall")]
    if unknown or len(positional) != 2:
        raise Unparsed(" ".join(words))
    value_word = strip_word(positional[0])
    if value_word.startswith("$"):
        value_word = variables.get(value_word.lstrip("$").strip("{}"), value_word)
    try:
        value = float(value_word)
    except ValueError:
        raise Unparsed(f"limit value {positional[0]}")
    clocks = clock_patterns(positional[1])
    if clocks is None and "-clock_path" in options:
        raise Unparsed(" ".join(words))
    edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options] or ["rise", "fall"]
    return {"value": value, "clocks": clocks, "edges": edges, "data_only": "-data_path" in options}


def scan_sdc(path, limits, notes, seen):
    """Read every command of an SDC and of the files it sources, and collect clock-path slew limits."""
    path = os.path.abspath(path)
    if path in seen:
        return 0
    seen.add(path)
    variables = {}
    commands = 0
    for number, line in logical_lines(path):
        place = f"{os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}:{number}"
        try:
            for words in split_words(line):
                commands += 1
                if words[0] == "set" and len(words) == 3:
                    variables[words[1]] = strip_word(words[2])
                if words[0] == "source":
                    sourced = expand_environment(strip_word(words[-1]))
                    if "$" in sourced or "[" in sourced or not os.path.exists(sourced):
                        raise Unparsed(f"source of {words[-1]}")
                    commands += scan_sdc(sourced, limits, notes, seen)
                if not any("max_transition" in word for word in words):
                    continue
                if words[0] != "set_max_transition":
                    raise Unparsed("a transition limit inside another command")
                limit = parse_limit(words, variables)
                if limit["clocks"] is None:
                    notes.append(f"{place} limits slew on {words[-1]}, not on clock paths alone")
                elif limit["data_only"]:
                    notes.append(f"{place} limits slew on data paths of {', '.join(limit['clocks'])}")
                else:
                    limits.append(dict(limit, place=place))
        except Unparsed as error:
            fail(f"{place} cannot be read: {error}")
    return commands


def libraries(corner, extra):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_{CORNER_TAG[corner]}_nldm_2*.lib*")))
            if not found:
                fail(f"no {corner} Liberty for {group} {flavour} in {platform}")
            files.append(found[-1])
    return files + extra


def measure(level, odb, sdc, spef, libs, limits, corner, threads):
    """Time one mode at one corner and compare every clock pin with its limit."""
    print(f"{CHECK}: {level} {os.path.basename(sdc)} at the {corner} corner", flush=True)
    environment = dict(os.environ, CLOCK_SLEW_ODB=odb, CLOCK_SLEW_SDC=sdc, CLOCK_SLEW_SPEF=spef or "",
                       CLOCK_SLEW_LIBS=" ".join(libs), TMPDIR="/tmp")
    command = ["timeout", str(SESSION_TIMEOUT_S), "openroad", "-no_init", "-threads", str(threads), "-exit", TCL]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    output = result.stdout + result.stderr
    done = re.search(r"^CLOCK_SLEW_DONE (\d+)$", output, re.M)
    if result.returncode != 0 or done is None:
        tail = [line for line in output.splitlines() if "STA-1212" not in line][-5:]
        fail(f"openroad stopped (exit {result.returncode}) on {level} {sdc}: {' | '.join(tail)}")
    if "CLOCK_SLEW_NOTE" in output:
        print(f"    note: parasitics of {level} estimated from placement, no SPEF given", flush=True)

    worst = None
    over = []
    unclocked = 0
    pins = 0
    for match in re.finditer(r"^CLOCK_PIN (\S+) (\S+) (\S*)$", output, re.M):
        name, slew, clocks = match.group(1), float(match.group(2)), match.group(3).split(",")
        pins += 1
        if clocks == [""]:
            unclocked += 1
            continue
        applying = [limit["value"] for limit in limits
                    if any(fnmatch.fnmatchcase(clock, pattern) for clock in clocks for pattern in limit["clocks"])]
        if not applying:
            continue
        bound = min(applying)
        if worst is None or slew - bound > worst[1] - worst[2]:
            worst = (name, slew, bound)
        if slew > bound:
            over.append(name)
    if pins != int(done.group(1)) or pins == 0:
        fail(f"{level} {sdc}: read {pins} of {done.group(1)} clock pins")
    if worst is None:
        fail(f"{level} {sdc}: no clock pin carries a limited clock")
    print(f"    {pins} clock pins, {unclocked} without a clock; worst {worst[0]} {worst[1]:.1f} ps, limit "
          f"{worst[2]:g} ps; {len(over)} over" + (f" ({', '.join(over[:3])})" if over else ""), flush=True)
    return not over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-sdc", nargs="+", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--tile-lib-slow", default="")
    parser.add_argument("--tile-lib-fast", default="")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAG))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Every SDC beside the given ones must be given too
    given = [os.path.abspath(path) for path in args.tile_sdc + args.top_sdc]
    missing = [path for path in given if not os.path.exists(path)]
    if missing:
        fail("missing SDC: " + ", ".join(missing))
    folders = sorted({os.path.dirname(path) for path in given})
    overlooked = [path for folder in folders for path in sorted(glob.glob(os.path.join(folder, "*.sdc")))
                  if os.path.abspath(path) not in given]
    if overlooked:
        fail("SDC not given to a level: " + ", ".join(overlooked))

    # Collect clock-path limits from every command
    levels = {"tile": args.tile_sdc, "top": args.top_sdc}
    found = {}
    notes = []
    for level, files in levels.items():
        for sdc in files:
            limits = []
            commands = scan_sdc(sdc, limits, notes, set())
            print(f"{CHECK}: read {sdc}, {commands} commands, {len(limits)} clock-path slew limits", flush=True)
            for limit in limits:
                print(f"    {limit['place']}: {limit['value']:g} ps on clocks {' '.join(limit['clocks'])}"
                      f" ({' and '.join(limit['edges'])})", flush=True)
            if limits:
                found[(level, sdc)] = limits
    for note in notes:
        print(f"    note: {note}", flush=True)
    if not found:
        print(f"{CHECK}: does not apply, none of the {len(given)} SDC files limits slew on clock paths"
              " (set_max_transition -clock_path or on clocks)", flush=True)
        sys.exit(0)
    if any(limit["edges"] != ["rise", "fall"] for limits in found.values() for limit in limits):
        print("    note: a limit on one edge is compared with the slower edge", flush=True)

    # Measure each limited mode on its level's database
    databases = {"tile": (args.tile_odb, args.tile_spef, {}),
                 "top": (args.top_odb, args.top_spef, {"slow": args.tile_lib_slow, "fast": args.tile_lib_fast})}
    ok = True
    for (level, sdc), limits in found.items():
        odb, spef, macro_libs = databases[level]
        wanted = [odb] + ([spef] if spef else []) + [macro_libs[corner] for corner in args.corners if macro_libs]
        absent = [path or "(not given)" for path in wanted if not path or not os.path.exists(path)]
        if absent:
            fail(f"{level} inputs missing: {', '.join(absent)}")
        for corner in args.corners:
            extra = [macro_libs[corner]] if macro_libs else []
            ok = measure(level, os.path.abspath(odb), os.path.abspath(sdc), spef and os.path.abspath(spef),
                         libraries(corner, extra), limits, corner, args.threads) and ok
    print(f"{CHECK}: {'PASS' if ok else 'FAIL'}", flush=True)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
