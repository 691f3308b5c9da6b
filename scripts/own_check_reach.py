#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TARGET = re.compile(r"^\s*Must remake target '(.*)'\.$")
LEVELS = {"tcam_part", "tcam_top"}
ECO_REVISIONS = {"b0", "c0", "b1"}
LAYOUT_STEPS = {"stamps", "floorplan", "pdn", "place", "cts", "grt", "route", "finish", "final", "views"}
BUILD_STEPS = {"synthesis", "layout stage", "extraction", "round", "sign-off run"}


def config_revision(config):
    level, _, revision = config.partition(".")
    if level not in LEVELS:
        return None
    return revision or "a0"


def classify(path):
    """Revision and step that a build target belongs to, or None for a check's own file."""
    parts = path.split("/")
    head = parts[0]
    if head == "checks" or head.startswith("checks_") or head in {"bench", "signoff_status"}:
        return None

    if head == "extracted" and len(parts) >= 2:
        revision = config_revision(parts[1].removesuffix(".inputs.sha256"))
        if revision:
            return revision, "extraction"
        raise ValueError(path)

    if head == "signoff" and len(parts) > 2:
        revision = config_revision(parts[1])
        if revision:
            return revision, "sign-off run"
        raise ValueError(path)

    revision, rest = ("a0", parts) if head not in ECO_REVISIONS else (head, parts[1:])
    if revision != "a0" and rest and rest[0] in {"bench", "drop"}:
        return None
    if len(rest) < 3 or rest[0] not in LEVELS:
        raise ValueError(path)
    step = rest[1]
    if step in {"eqcheck", "eqcheck_bad"}:
        return None
    if step == "synth":
        return revision, "synthesis"
    if revision == "a0" and step in LAYOUT_STEPS:
        return revision, "layout stage"
    if revision != "a0" and (step in LAYOUT_STEPS or step.startswith("round") or step == "stamp"):
        return revision, "round"
    raise ValueError(path)


def dry_run(root, build, threads, revisions):
    # the dry run must not join a make that runs this script
    environment = {name: value for name, value in os.environ.items()
                   if name not in {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"}}
    os.makedirs(os.path.join(build, "signoff_status"), exist_ok=True)
    command = ["make", "-C", root, "-n", "--debug=b", f"BUILD={build}", f"THREADS={threads}",
               f"REVISIONS={' '.join(revisions)}", "signoff"]
    with open(os.path.join(build, "make.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL dry run of make signoff ended with {result.returncode}, see {build}/make.log")
        return None
    logs = {}
    for revision in revisions:
        status_path = os.path.join(build, "signoff_status", f"own-{revision}.status")
        try:
            with open(status_path) as stream:
                status = stream.read().strip()
        except OSError:
            print(f"FAIL own-{revision}: the dry run started no own-check step")
            return None
        if status != "0":
            print(f"FAIL own-{revision}: its dry run ended with {status}")
            return None
        logs[revision] = os.path.join(build, "signoff_status", f"own-{revision}.log")
    return logs


def check(revision, log_path, build):
    """Lines of failure for one revision's dry run, and its number of targets."""
    prefix = build.rstrip("/") + "/"
    failures = []
    reached = {}
    targets = 0
    try:
        with open(log_path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return [f"FAIL own-{revision}: no dry run log ({error})"], 0

    for line in lines:
        match = TARGET.match(line)
        if not match:
            continue
        target = match.group(1)
        targets += 1
        if "/" not in target:
            continue
        if not target.startswith(prefix):
            failures.append(f"FAIL own-{revision}: target outside the build folder: {target}")
            continue
        try:
            owner = classify(target[len(prefix):])
        except ValueError:
            failures.append(f"FAIL own-{revision}: unknown target {target}")
            continue
        if owner and owner[0] != revision and owner[1] in BUILD_STEPS:
            reached.setdefault(owner, []).append(target[len(prefix):])

    for (other, step), paths in reached.items():
        count = f"{len(paths)} targets" if len(paths) > 1 else "1 target"
        failures.append(f"FAIL own-{revision}: reaches {other} {step}, {count} from {paths[0]}")
    if targets == 0:
        failures.append(f"FAIL own-{revision}: the dry run lists no target")
    return failures, targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--log", action="append", default=[], metavar="REVISION=FILE",
                        help="read a saved dry run log instead of running make")
    args = parser.parse_args()

    if args.log:
        logs = dict(entry.split("=", 1) for entry in args.log)
    else:
        logs = dry_run(args.root, os.path.abspath(args.build), args.threads, args.revisions)
        if logs is None:
            print("REACH FAIL")
            return 1

    failed = False
    for revision in args.revisions:
        if revision not in logs:
            print(f"FAIL own-{revision}: no dry run log")
            failed = True
            continue
        failures, targets = check(revision, logs[revision], os.path.abspath(args.build))
        for line in failures:
            print(line)
        if failures:
            failed = True
        else:
            print(f"PASS own-{revision}: {targets} targets, none a build step of another revision")

    print("REACH FAIL" if failed else "REACH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
