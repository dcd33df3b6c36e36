#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

project = pathlib.Path(__file__).resolve().parents[2]


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime)
    return moment.strftime("%Y-%m-%d %H:%M")


# SIGN-OFF REPORTS
def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError):
        return None
    if not isinstance(report, dict) or "verdict" not in report or "inputs" not in report:
        return None
    return report


def verdict_line(report):
    checks = report.get("checks", {})
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    failed = [name for name, check in checks.items() if check.get("status") in ("fail", "error")]
    line = f"SIGNOFF {report['verdict']} {report.get('name', '?')}: {passed} passed"
    if failed:
        line += f"; failed: {', '.join(failed)}"
    if report.get("not_run"):
        line += f"; not run: {', '.join(report['not_run'])}"
    return line


def describe_run(path, report):
    if report is None:
        return f"{path} of {stamp(path)}"
    return f"{path} of {stamp(path)}, SIGNOFF {report['verdict']}"


# CHECKOUT
def checkout_state():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=project, capture_output=True,
                              text=True, check=True).stdout.strip()
        # The optional index refresh is skipped, so that reading the state
        # writes nothing into the repository.
        changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], cwd=project,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"HANDOFF FAIL cannot read the checkout's commit: {error}")
    return head, "uncommitted changes" if changes else "clean"


# COPY
def copy_with_hash(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            block = reader.read(1 << 22)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Copy the hand-off views into one folder and write MANIFEST.tsv.")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--item", nargs=4, action="append", required=True,
                        metavar=("NAME", "SOURCE", "MADE_BY", "RUN"),
                        help="file name in the folder, source path, the make target or command that built it, "
                             "and the stage log or sign-off report.json of the run")
    arguments = parser.parse_args()

    # INPUTS
    problems = []
    names = set()
    items = []
    for name, source, target, run in arguments.item:
        if "/" in name or name in names or name == "MANIFEST.tsv":
            problems.append(f"{name}: not a usable file name in the folder")
        names.add(name)
        source_path = pathlib.Path(source)
        run_path = pathlib.Path(run)
        for role, path in (("file", source_path), ("run record", run_path)):
            if not path.is_file():
                problems.append(f"{name}: {role} {path} is missing")
            elif path.stat().st_size == 0:
                problems.append(f"{name}: {role} {path} is empty")
        items.append((name, source_path, target, run_path))
    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {problem}", file=sys.stderr)
        print(f"HANDOFF FAIL {len(problems)} of {len(items)} files or run records missing or empty; "
              "nothing was copied", file=sys.stderr)
        return 1

    out = pathlib.Path(arguments.out)
    if out.exists() and not (out / "MANIFEST.tsv").is_file() and any(out.iterdir()):
        print(f"HANDOFF FAIL {out} exists and holds no earlier hand-off (no MANIFEST.tsv)", file=sys.stderr)
        return 1

    reports = {}
    for _, _, _, run_path in items:
        report = read_report(run_path)
        if report is not None:
            reports[run_path] = report
    head, state = checkout_state()

    # FOLDER
    # The files go to a sibling folder first, so that a failed copy never
    # leaves a half-written hand-off under the final name.
    partial = out.with_name(out.name + ".partial")
    if partial.exists():
        shutil.rmtree(partial)
    partial.mkdir(parents=True)
    rows = []
    warnings = []
    for name, source_path, target, run_path in items:
        try:
            digest = copy_with_hash(source_path, partial / name)
        except OSError as error:
            print(f"HANDOFF FAIL {name}: copy of {source_path} failed: {error}", file=sys.stderr)
            return 1
        if (partial / name).stat().st_size != source_path.stat().st_size:
            print(f"HANDOFF FAIL {name}: copy of {source_path} is short", file=sys.stderr)
            return 1

        # A file that a sign-off run read is compared with the hash that
        # run recorded, so a view rebuilt after sign-off shows up here.
        checks = []
        key = os.path.relpath(os.path.abspath(source_path), project)
        for report_path, report in reports.items():
            recorded = report["inputs"].get(key)
            if recorded is None:
                continue
            level = report.get("name", report_path.parent.name)
            if recorded == digest:
                checks.append(f"read by {level} sign-off")
            else:
                checks.append(f"DIFFERS from the file {level} sign-off read")
                warnings.append(f"{name}: {source_path} differs from the file that {report_path} read")
        rows.append([name, str(source_path.stat().st_size), digest, str(source_path), target,
                     describe_run(run_path, reports.get(run_path)), "; ".join(checks) or "-"])

    written = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
    with open(partial / "MANIFEST.tsv", "w") as manifest:
        manifest.write(f"# Speyeria-PRJ hand-off, written {written}\n")
        manifest.write(f"# commit {head} ({state})\n")
        for report_path, report in reports.items():
            manifest.write(f"# {verdict_line(report)} ({report_path})\n")
        manifest.write("file\tbytes\tsha256\tsource\tmade by\trun\tsign-off inputs\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")

    if out.exists():
        shutil.rmtree(out)
    partial.rename(out)

    # SUMMARY
    for row in rows:
        print(f"{row[0]:<24} {int(row[1]):>12}  {row[2][:16]}  {row[3]}")
    print(f"commit {head} ({state})")
    for report in reports.values():
        print(verdict_line(report))
        if report["verdict"] != "PASS":
            warnings.append(f"{report.get('name', '?')} is not signed off (SIGNOFF {report['verdict']})")
    for warning in warnings:
        print(f"HANDOFF WARNING {warning}", file=sys.stderr)
    print(f"HANDOFF DONE {len(rows)} files in {out}, listed in {out / 'MANIFEST.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
