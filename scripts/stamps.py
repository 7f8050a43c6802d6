#!/usr/bin/env python3
"""Content stamps of the repository's files, so that make redoes a flow stage when
its inputs' content changes and not when only their dates do (a fresh clone dates
every file at the time of the clone, which would redo the whole flow).

  stamps.py save FILE      record the hash and date of every tracked file
  stamps.py restore FILE   give each tracked file whose content is unchanged since
                           the record its recorded date; changed and new files keep
                           theirs, so the stages that read them are redone

The record lives in the build folder beside the results it describes. Without a
record, restore changes nothing and says so.
"""
import hashlib
import os
import subprocess
import sys


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [p for p in out.decode().split("\0") if p and os.path.isfile(p)]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def save(record):
    rows = []
    for path in tracked_files():
        rows.append(f"{digest(path)} {os.stat(path).st_mtime_ns} {path}\n")
    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    with open(record + ".tmp", "w") as f:
        f.writelines(rows)
    os.replace(record + ".tmp", record)
    print(f"stamps: {len(rows)} files recorded in {record}")


def restore(record):
    if not os.path.exists(record):
        print(f"stamps: no record {record}, dates left as they are")
        return
    known = {}
    with open(record) as f:
        for number, line in enumerate(f, 1):
            parts = line.rstrip("\n").split(" ", 2)
            if len(parts) != 3 or len(parts[0]) != 64 or not parts[1].isdigit():
                sys.exit(f"stamps: unparsed line {number} in {record}")
            known[parts[2]] = (parts[0], int(parts[1]))
    restored = changed = new = 0
    for path in tracked_files():
        if path not in known:
            new += 1
            continue
        sha, mtime = known[path]
        if digest(path) != sha:
            changed += 1
            print(f"stamps: changed since the record: {path}")
            continue
        if os.stat(path).st_mtime_ns != mtime:
            os.utime(path, ns=(mtime, mtime))
            restored += 1
    print(f"stamps: {restored} dates restored, {changed} files changed, {new} new since the record")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("save", "restore"):
        sys.exit(__doc__)
    {"save": save, "restore": restore}[sys.argv[1]](sys.argv[2])


if __name__ == "__main__":
    main()
