import argparse
import re
import shutil
import subprocess
import tomllib
from pathlib import Path

# Each fault of release 1.1 is planted in a fresh grade copy as release 1.1 plants it, and its
# difference against the unfaulted copy is the grade's fault patch.
parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/1g6-faults")
parser.add_argument("--eco1-src", default="build/eco1/src")
parser.add_argument("--faults", default="signoff/mxu_eco1_faults.toml")
parser.add_argument("--status-patch", default="eco/status_rtl.patch")
parser.add_argument("--out-dir", default="tests/faults/1g6")
parser.add_argument("--toml", default="signoff/mxu_1g6_faults.toml")
parser.add_argument("--period-ns", default="0.625")
parser.add_argument("grade_patches", nargs="+")
arguments = parser.parse_args()

SCRIPT = "grade/faults_rebase.py"
STATUS_FAULT = "status_path_of_1_0"
STATUS_FILES = ["rtl/mxu_tap.sv", "rtl/mxu_mbist.sv"]
STATUS_TEXT = ("deliberate test bug: the MBIST status path of release 1.0, in which an engine reset or a start "
               "clears the result word\nand the TAP takes it to tck through one synchronizer a bit")
work = Path(arguments.work)
out_dir = Path(arguments.out_dir)


def run_patch(copy, text, reverse=False):
    command = ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy)] + (["-R"] if reverse else [])
    result = subprocess.run(command, input=text, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def patched_files(text):
    return re.findall(r"(?m)^\+\+\+ b/(\S+)", text)


def header_of(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("--- ") or line.startswith("diff "):
            break
        lines.append(line)
    while lines and not lines[-1].strip():
        lines.pop()
    return lines


def landing(output):
    moved = []
    fuzzed = False
    for file, hunks in re.findall(r"(?m)^patching file (\S+)\n((?:Hunk .*\n?)*)", output):
        for number, line, fuzz, offset in re.findall(
                r"Hunk #(\d+) succeeded at (\d+)(?: with fuzz (\d+))?(?: \(offset (-?\d+) lines?\))?", hunks):
            fuzzed = fuzzed or bool(fuzz)
            moved.append(f"{file} hunk {number} at line {line}" + (f" with fuzz {fuzz}" if fuzz else "")
                         + (f" offset {offset}" if offset else ""))
    if not moved:
        return "clean"
    return ("fuzz: " if fuzzed else "offset: ") + ", ".join(moved)


def file_patch(text, name):
    for part in re.split(r"(?m)^(?=--- a/)", text):
        if part.startswith(f"--- a/{name}\n"):
            return part
    raise SystemExit(f"{SCRIPT}: {name} is not in {arguments.status_patch}")


def toml_string(value):
    if "'" not in value and "\n" not in value:
        return f"'{value}'" if '"' in value or "\\" in value else f'"{value}"'
    return '"' + value.replace("\\", "\\\\").replace('"', '\\"').replace("\n", "\\n") + '"'


# unfaulted grade copy
base = work / "grade"
shutil.rmtree(work, ignore_errors=True)
shutil.copytree(arguments.eco1_src, base)
for grade_patch in arguments.grade_patches:
    applied, output = run_patch(base, Path(grade_patch).read_text())
    if not applied:
        raise SystemExit(f"{SCRIPT}: {grade_patch} does not apply to {arguments.eco1_src}\n{output}")

# faults of release 1.1 and the comments above them
faults_text = Path(arguments.faults).read_text()
faults = tomllib.loads(faults_text)["fault"]
comments = []
pending = []
for line in faults_text.splitlines()[1:]:
    if line.startswith("[[fault]]"):
        comments.append(pending)
        pending = []
    elif line.startswith("#"):
        pending.append(line)

# rebase, one fresh copy a fault patch
out_dir.mkdir(parents=True, exist_ok=True)
rebased = {}
failed = []
for fault in faults:
    source = fault.get("patch")
    name = Path(source).stem if source else fault["name"]
    if name in rebased:
        continue
    target = out_dir / f"{name}.patch"
    if target.exists() and f"by {SCRIPT}" not in target.read_text().split("\n\n")[0]:
        rebased[name] = "hand"
        print(f"{name:36} hand-rebased, kept as given")
        continue

    copy = work / name
    shutil.copytree(base, copy)
    if source:
        text = Path(source).read_text()
        files = patched_files(text)
        applied, output = run_patch(copy, text)
        header = header_of(text)
        origin = f"from {source}"
    elif name == STATUS_FAULT:
        status_text = Path(arguments.status_patch).read_text()
        files = STATUS_FILES
        applied, output = True, ""
        for file in files:
            file_applied, file_output = run_patch(copy, file_patch(status_text, file), reverse=True)
            applied = applied and file_applied
            output += file_output
        header = STATUS_TEXT.splitlines()
        origin = f"by reversing the hunks of {arguments.status_patch} for {' and '.join(files)}"
    else:
        raise SystemExit(f"{SCRIPT}: fault {name} has no patch, and no rule here plants it")

    if not applied:
        failed.append(name)
        print(f"{name:36} does not apply\n{output}")
        continue

    how = landing(output)
    diffs = []
    for file in files:
        result = subprocess.run(["diff", "-u", "--label", f"a/{file}", "--label", f"b/{file}",
                                 str(base / file), str(copy / file)], capture_output=True, text=True)
        if result.returncode != 1:
            raise SystemExit(f"{SCRIPT}: {name} leaves {file} as it is\n{result.stderr}")
        diffs.append(result.stdout)
    note = f"generated by {SCRIPT} {origin}, planted on the grade's patched copy ({how})"
    target.write_text("\n".join(header + [note]) + "\n\n" + "".join(diffs))
    rebased[name] = how
    print(f"{name:36} {how}")

if failed:
    raise SystemExit(f"{SCRIPT}: rebase by hand into {out_dir}: {', '.join(failed)}")

# the grade's fault entries
period = f"PERIOD_NS={arguments.period_ns}"
entries = [f"# generated by {SCRIPT} from {arguments.faults} and the fault patches in {out_dir}; do not edit"]
for fault, comment in zip(faults, comments):
    source = fault.get("patch")
    name = fault.get("name", Path(source).stem if source else None)
    patch_name = Path(source).stem if source else name
    entry = comment + ["[[fault]]", f"name = {toml_string(name)}",
                       f"build = {toml_string(f'make grade-src GRADE_FAULT={out_dir}/{patch_name}.patch')}"]
    for key in ("fails", "command", "says"):
        if key not in fault:
            continue
        value = fault[key]
        if key == "command":
            value = value.replace("build/eco1/src", "build/1g6/src").replace("mbist-eco1", "mbist-1g6")
            value = re.sub(r"(?<![\w=])bash (\S*run_bench\.sh)", rf"{period} bash \1", value)
            if "run_bench.sh" in value and period not in value:
                raise SystemExit(f"{SCRIPT}: no period set in the command of {name}")
        entry.append(f"{key} = {toml_string(value)}")
    unknown = set(fault) - {"name", "build", "patch", "fails", "command", "says"}
    if unknown:
        raise SystemExit(f"{SCRIPT}: fault {name} has keys {sorted(unknown)}")
    entries.append("\n".join([""] + entry))
Path(arguments.toml).write_text("\n".join(entries) + "\n")
print(f"{len(faults)} faults in {arguments.toml}")
