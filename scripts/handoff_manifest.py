#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "commit unknown"
    changed = ", ".join(line.split(maxsplit=1)[1] for line in changes.splitlines())
    return f"commit {head}" + (f", with changes to {changed}" if changed else "")


def listed(folder):
    found = set()
    for root, _, files in os.walk(folder):
        for name in files:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def manifest_rows(folder):
    rows = {}
    with open(os.path.join(folder, MANIFEST)) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("path\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"error: {MANIFEST}: bad line '{line.strip()}'")
            rows[fields[0]] = (fields[1], fields[2])
    return rows


# Each session of the hand-off check names every file it reads, relative to
# the hand-off folder or the kit.
def read_names(logs):
    names = set()
    for log in logs:
        with open(log) as handle:
            for line in handle:
                if line.startswith("reads "):
                    names.add(line[len("reads "):].strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("names", nargs="+", help="every file the folder must hold, relative to it")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME=REASON",
                        help="a file that is not handed off, and why")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("--expect-fail", choices=("missing", "empty"),
                        help="exit 0 only if the folder is rejected for this reason")
    parser.add_argument("--verify", action="store_true",
                        help="hold the folder to the manifest that it has, and write none")
    parser.add_argument("--read-log", action="extend", nargs="+", default=[], metavar="LOG",
                        help="session logs whose 'reads' lines count for --must-read")
    parser.add_argument("--must-read", action="append", default=[], metavar="PATTERN",
                        help="every listed file that matches must be read in some --read-log")
    args = parser.parse_args()

    absent = {}
    for entry in args.absent:
        name, separator, reason = entry.partition("=")
        if not separator or not name or not reason:
            raise SystemExit(f"error: --absent {entry!r} is not NAME=REASON")
        absent[name] = reason

    # CHECKS
    problems = []
    rows = []
    if not os.path.isdir(args.folder):
        problems += [("missing", name) for name in args.names]
    else:
        for name in args.names:
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path):
                problems.append(("missing", name))
            elif os.path.getsize(path) == 0:
                problems.append(("empty", name))
            else:
                rows.append((name, os.path.getsize(path), digest(path)))
        for name in sorted(absent):
            if os.path.exists(os.path.join(args.folder, name)):
                problems.append(("declared absent but present", name))
        expected = set(args.names) | set(absent) | {MANIFEST}
        for name in sorted(listed(args.folder) - expected):
            problems.append(("not listed", name))

    # VERIFY
    if args.verify:
        try:
            recorded = manifest_rows(args.folder)
        except OSError as error:
            raise SystemExit(f"error: {error}")
        for name, size, sha in rows:
            if recorded.get(name) != (str(size), sha):
                problems.append(("differs from the manifest" if name in recorded else "not in the manifest", name))
        for name in sorted(set(recorded) - set(args.names) - set(absent)):
            problems.append(("in the manifest but not listed", name))
        if args.must_read:
            read = read_names(args.read_log)
            for name in args.names:
                if any(fnmatch.fnmatchcase(os.path.basename(name), pattern) for pattern in args.must_read) \
                        and name not in read:
                    problems.append(("read by no session", name))

    for kind, name in problems:
        print(f"FAIL {name}: {kind}")
    print(f"{len(rows)} passed, {len(problems)} failed")
    if args.verify:
        if not problems:
            checked = sum(1 for name in args.names
                          if any(fnmatch.fnmatchcase(os.path.basename(name), pattern) for pattern in args.must_read))
            print(f"every listed file matches {MANIFEST}, and the {checked} that a timing session should read were read")
        return 1 if problems else 0

    # MANIFEST
    # A rejected folder keeps no manifest from an earlier run.
    manifest = os.path.join(args.folder, MANIFEST)
    if problems:
        if os.path.isfile(manifest):
            os.remove(manifest)
    else:
        lines = [f"# generated by scripts/handoff_manifest.py from {commit()}"] + [f"# {note}" for note in args.note]
        lines += ["path\tbytes\tsha256\tnote"]
        lines += [f"{name}\t{size}\t{sha}\t" for name, size, sha in sorted(rows)]
        lines += [f"{name}\t-\t-\tabsent: {reason}" for name, reason in sorted(absent.items())]
        with open(manifest + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(manifest + ".new", manifest)
        total = sum(size for _, size, _ in rows)
        print(f"wrote {manifest}: {len(rows)} files, {total} bytes, {len(absent)} absent")

    if args.expect_fail:
        if any(kind == args.expect_fail for kind, _ in problems):
            print(f"the folder was rejected ({args.expect_fail} file), as expected")
            return 0
        print(f"error: the folder was not rejected for a {args.expect_fail} file")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
