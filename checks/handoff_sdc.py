import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


# modes of a sign-off configuration and of the files it includes, with the configuration's
# variables (and those given, as signoff's -D) filled into their SDC paths
def load_config(path, overrides):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    values = dict(config.get("vars", {}))
    values.update(overrides)
    modes = list(config.get("mode", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            modes.extend(tomllib.load(handle).get("mode", []))
    if not modes:
        raise SystemExit(f"{path}: no [[mode]]")
    for mode in modes:
        paths = []
        for sdc in mode.get("sdc", []):
            for name in sorted(values, key=len, reverse=True):
                sdc = sdc.replace(f"${name}", values[name])
            if "$" in sdc:
                raise SystemExit(f"{path}: unresolved variable in {sdc}")
            paths.append(sdc)
        mode["sdc"] = paths
    return modes


# the file and every file it sources beside it, in the order read
def sourced(path):
    files = [path]
    with open(path) as handle:
        for line in handle:
            match = SOURCE.match(line)
            if match:
                files.extend(sourced(os.path.join(os.path.dirname(path), match.group(1))))
    return files


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# a mode's constraints with its sources taken in and the driving cells left out
def view_text(path):
    lines = []
    with open(path) as handle:
        for line in handle.read().split("\n"):
            match = SOURCE.match(line)
            if match:
                lines.extend(view_text(os.path.join(os.path.dirname(path), match.group(1))))
            elif not re.match(r"^\s*set_driving_cell", line):
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run on the layout")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the Liberty views")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE, as signoff's -D")
    args = parser.parse_args()

    modes = load_config(args.config, dict(item.split("=", 1) for item in args.var))
    with open(args.report) as handle:
        recorded = json.load(handle).get("inputs", {})
    results = []

    for mode in modes:
        files = [item for path in mode.get("sdc", []) for item in sourced(path)]
        if not files:
            results.append((f"sdc_{mode['name']}", "no SDC named", False))
            continue
        faults = []
        for path in files:
            copy = os.path.join(args.handoff, os.path.basename(path))
            if not os.path.exists(copy):
                faults.append(f"{os.path.basename(path)} missing")
            elif digest(copy) != digest(path):
                faults.append(f"{os.path.basename(path)} differs")
        for path in mode["sdc"]:
            copy = os.path.join(args.handoff, os.path.basename(path))
            if path not in recorded:
                faults.append(f"{path} not in the sign-off report")
            elif os.path.exists(copy) and digest(copy) != recorded[path]:
                faults.append(f"{os.path.basename(path)} is not the one that sign-off read")
        text = f"{' '.join(os.path.basename(path) for path in files)} against {args.config} and the sign-off report"
        if faults:
            text += ": " + ", ".join(faults)
        results.append((f"sdc_{mode['name']}", text, not faults))

    # the views' constraints: the first mode's, less the driving cells
    expected = "\n".join(view_text(modes[0]["sdc"][0])).rstrip("\n")
    for corner in args.corners:
        path = os.path.join(args.handoff, f"mxu_view_{corner.lower()}.sdc")
        if not os.path.exists(path):
            results.append((f"sdc_view_{corner.lower()}", f"{path} missing", False))
            continue
        with open(path) as handle:
            text = handle.read().rstrip("\n")
        drives = len(re.findall(r"^\s*set_driving_cell", text, re.M))
        same = text == expected
        summary = f"{os.path.basename(path)} {'equals' if same else 'differs from'} mode {modes[0]['name']} without driving cells, {drives} set_driving_cell lines"
        results.append((f"sdc_view_{corner.lower()}", summary, same and drives == 0))

    for item, text, ok in results:
        print(f"{item} {text} {'PASS' if ok else 'FAIL'}")
    return 0 if all(ok for _, _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
