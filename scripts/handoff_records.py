import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    sys.exit(f"handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(run):
    path = Path(run) / "report.json"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {path}")
    return json.loads(path.read_text())


# IR DROP
# The sign-off run's own static analysis is taken as it stands, once the run is known to have
# read the very files that are handed off beside it.
def ir_report(args):
    report = signoff_report(args.run)
    inputs = report.get("inputs", {})
    judged = []
    for path in args.judged:
        digest = sha256(path)
        names = [name for name, value in inputs.items() if value == digest]
        if not names:
            fail(f"sign-off run {args.run} did not read {path} (sha256 {digest})")
        judged.append(f"{names[0]} (sha256 {digest})")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"sign-off run {args.run} has no ir check")
    if check["status"] not in ("pass", "fail"):
        fail(f"sign-off run {args.run} has no drop to hand off, its ir check reads {check['status']}: "
             + "; ".join(item["text"] for item in check["items"]))

    lines = [f"Static IR drop of {args.level}, from the sign-off run {args.run}",
             f"Verdict of the run: {report.get('verdict')}"]
    lines += [f"Read by the run: {name}" for name in judged]
    lines.append(f"Check ir: {check['status']}")
    for item in check["items"]:
        lines.append(f"  {item['name']}: {item['status']}, {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"  note: {note}")
    figures = report.get("figures", {})
    lines.append("Figures: " + ", ".join(f"{name} {figures[name]:.4g}"
                                         for name in ("ir_drop_pct", "ir_drop_mv", "power_mw") if name in figures))
    for net in ("VDD", "VSS"):
        log = Path(args.run) / "ir" / f"{net}.log"
        if not log.is_file() or "Worstcase IR drop" not in log.read_text():
            fail(f"missing input {log}, or it holds no drop")
        lines += ["", f"{net} ({log})"]
        lines += [f"  {line}" for line in log.read_text().splitlines() if line and line != "SCRIPT FINISHED"]
    Path(args.out).write_text("\n".join(lines) + "\n")


# TIMING SUMMARY
def read_timing(path):
    text = Path(path).read_text()
    fields = {}
    for key in ("Revision", "Mode", "Corner", "Parasitics"):
        found = re.search(rf"^{key}: (.*)$", text, re.M)
        if not found:
            fail(f"{path} has no {key} line")
        fields[key.lower()] = found.group(1)
    fields["level"] = re.match(r"Timing of (\S+)", text).group(1)
    fields["corner"] = fields["corner"].split()[0]
    for check in ("Setup", "Hold"):
        found = re.search(rf"^{check}: worst slack (\S+) ps, total negative slack (\S+) ps$", text, re.M)
        if not found:
            fail(f"{path} has no {check} line")
        fields[check.lower()] = float(found.group(1))
        fields[check.lower() + "_tns"] = float(found.group(2))
    return fields


def timing_summary(args):
    runs = dict(pair.split("=", 1) for pair in args.signoff)
    figures = {level: signoff_report(run).get("figures", {}) for level, run in runs.items()}
    rows = [read_timing(path) for path in args.reports]
    header = f"{'level':<11} {'mode':<6} {'corner':<8} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}  {'check':<8} parasitics"
    lines = [f"Worst slack in ps of every mode and corner, revision {rows[0]['revision']}, beside the sign-off runs' figures",
             "", header]
    for row in rows:
        code = CORNER_CODES[row["corner"]]
        theirs = []
        for check in ("setup", "hold"):
            value = figures.get(row["level"], {}).get(f"{check}_slack_{row['mode']}_{code}_ns")
            theirs.append(f"{value * 1000:9.1f}" if value is not None else f"{'none':>9}")
        state = "VIOLATED" if min(row["setup"], row["hold"]) < 0 else "met"
        source = row["parasitics"].split(", ")[1]
        lines.append(f"{row['level']:<11} {row['mode']:<6} {row['corner']:<8} {row['setup']:8.1f} {theirs[0]} "
                     f"{row['hold']:8.1f} {theirs[1]}  {state:<8} {source}")
    lines += ["", "Sign-off runs: " + ", ".join(f"{level} {run}" for level, run in runs.items())]
    Path(args.out).write_text("\n".join(lines) + "\n")


# MANIFEST
def manifest(args):
    root = Path(args.root)
    origins = Path(args.origins)
    files = sorted(path for path in root.rglob("*") if path.is_file() and path.name != "MANIFEST")
    rows = []
    for path in files:
        relative = path.relative_to(root)
        origin = origins / relative
        if not origin.is_file():
            fail(f"{path} was not made by this hand-off (no origin), remove it")
        if path.stat().st_size == 0:
            fail(f"{path} is empty")
        rows.append((str(relative), path.stat().st_size, sha256(path), origin.read_text().strip()))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    width = max(len(row[0]) for row in rows)
    lines = [f"Hand-off of flow_cache, revision {args.revision}",
             f"Repository: commit {commit}" + (", with changes to tracked files" if changed else ""),
             f"Files: {len(rows)}, {sum(row[1] for row in rows)} bytes",
             "",
             f"{'file':<{width}} {'bytes':>11}  {'sha256':<64}  made by"]
    lines += [f"{name:<{width}} {size:>11}  {digest}  {origin}" for name, size, digest, origin in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("ir")
command.add_argument("--level", required=True)
command.add_argument("--run", required=True)
command.add_argument("--judged", nargs="+", required=True, metavar="FILE")
command.add_argument("--out", required=True)
command.set_defaults(run_command=ir_report)

command = commands.add_parser("timing")
command.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=RUN")
command.add_argument("--out", required=True)
command.add_argument("reports", nargs="+")
command.set_defaults(run_command=timing_summary)

command = commands.add_parser("manifest")
command.add_argument("--root", required=True)
command.add_argument("--origins", required=True)
command.add_argument("--revision", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run_command=manifest)

arguments = parser.parse_args()
arguments.run_command(arguments)
