# Sign-off configuration variants
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RUN_TIMEOUT_S = 4 * 3600


class CheckError(Exception):
    pass


def project_path(path):
    """Path relative to the project root where it lies inside it, as sign-off configurations expect."""
    full = os.path.abspath(path)
    if full == ROOT or full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return full


def read_config(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return tomllib.load(handle)


def included_limit(config_path, key):
    """Read a [limits] entry from the files that a configuration includes."""
    config = read_config(config_path)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        limits = read_config(include).get("limits", {})
        if key in limits:
            return float(limits[key]), include
    raise CheckError(f"no [limits] {key} in the files that {config_path} includes ({', '.join(includes)})")


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    raise CheckError(f"cannot write {value!r} into a configuration")


def table_lines(table, prefix=""):
    for key, value in table.items():
        if isinstance(value, dict):
            yield from table_lines(value, f"{prefix}{key}.")
        else:
            yield f"{prefix}{key} = {toml_value(value)}"


def macro_views(config_path):
    """Files of each [[macro]] that a run at this level reads."""
    views = []
    for macro in read_config(config_path).get("macro", []):
        for key in ("lef", "gds"):
            if key in macro:
                views.append(macro[key])
        lib = macro.get("lib", {})
        views += list(lib.values()) if isinstance(lib, dict) else [lib]
    return views


def write_variant(source, name, odb, power, path):
    """Copy a configuration with its own name, database and [power] table.

    Included files cannot override a key, so the variant is the source text
    with its [power] table replaced rather than a file that includes it.
    """
    text = open(os.path.join(ROOT, source)).read()
    original = tomllib.loads(text)
    wanted_power = dict(original.get("power", {}))
    wanted_power.update(power)
    odb = project_path(odb)

    # Drop [power], point [files] at the database, name the variant
    lines = []
    table = ""
    named = False
    odb_set = False
    for line in text.splitlines():
        header = re.match(r"^\s*\[\[?\s*([\w.\"-]+)\s*\]\]?\s*(#.*)?$", line)
        if header:
            table = header.group(1)
            if table == "power":
                while lines and (not lines[-1].strip() or lines[-1].lstrip().startswith("#")):
                    lines.pop()
        if table == "power" or table.startswith("power."):
            continue
        if re.match(r"^\s*power\.", line):
            raise CheckError(f"{source} sets power keys outside a [power] table; rewrite it as a table")
        if table == "files" and re.match(r"^\s*odb\s*=", line):
            line = f"odb = {toml_value(odb)}"
            odb_set = True
        if table == "" and re.match(r"^\s*name\s*=", line):
            line = f"name = {toml_value(name)}"
            named = True
        lines.append(line)
    if not odb_set:
        raise CheckError(f"{source} has no odb entry under [files]")
    if not named:
        lines.insert(0, f"name = {toml_value(name)}")
    lines += ["", "[power]"] + list(table_lines(wanted_power))
    variant = "\n".join(lines) + "\n"

    # Confirm the copy says what was meant
    parsed = tomllib.loads(variant)
    if parsed["files"]["odb"] != odb or parsed.get("power") != wanted_power:
        raise CheckError(f"the variant of {source} did not keep its database or [power] table")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(variant)
    result = subprocess.run(["signoff", "validate", path], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"signoff validate {path}: {(result.stdout + result.stderr).strip()}")
    print(f"    variant {project_path(path)}: " + ", ".join(table_lines(power)), flush=True)
    return path


def run(config, out, only, jobs):
    """Run sign-off on a variant into its own folder, echoing its lines."""
    # Remove the last report, so that a run which stops early cannot leave it to be read
    stale = os.path.join(out, "report.json")
    if os.path.exists(stale):
        os.remove(stale)

    command = ["signoff", "run", config, "-j", str(jobs), "--only", only, "--out", out]
    print("    $ " + " ".join(project_path(word) if os.sep in word else word for word in command), flush=True)
    process = subprocess.Popen(["timeout", str(RUN_TIMEOUT_S)] + command, cwd=ROOT,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        print("    | " + line.rstrip(), flush=True)
    status = process.wait()
    if status == 124:
        raise CheckError(f"signoff run timed out after {RUN_TIMEOUT_S} s")
    if status == 2:
        raise CheckError(f"signoff could not read {config}")
    return status


def read_report(out):
    path = os.path.join(out, "report.json")
    if not os.path.exists(path):
        raise CheckError(f"no report at {project_path(path)}")
    with open(path) as handle:
        return json.load(handle)


def check_entry(report, check, statuses):
    """The entry of one check, which must have ended in one of the given statuses."""
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise CheckError(f"the {check} check is missing from the {report.get('name')} report")
    if entry.get("status") not in statuses:
        detail = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in entry.get("items", [])
                           if item.get("status") != "pass")
        raise CheckError(f"{report.get('name')} {check} check is {entry.get('status')}"
                         + (f" ({detail})" if detail else ""))
    return entry


def figure(report, check, name, required=True):
    entry = report.get("checks", {}).get(check, {})
    value = entry.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return float(value)
    if required:
        raise CheckError(f"the {report.get('name')} report has no figure {name} under {check}")
    return None


def require_inputs(tile_odb, top_odb, top_config):
    """Every database and tile view that the runs read must be built."""
    wanted = [(tile_odb, "tile database"), (top_odb, "top database")]
    wanted += [(path, "tile view for the top") for path in macro_views(top_config)]
    missing = [f"{what} {project_path(os.path.join(ROOT, path))}" for path, what in wanted
               if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        raise CheckError("not built yet: " + "; ".join(missing))


def finish(check, ok, message):
    print(f"{check}: {'PASS' if ok else 'FAIL'} {message}", flush=True)
    sys.exit(0 if ok else 1)
