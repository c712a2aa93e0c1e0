#!/usr/bin/env python3
"""Tracked files get their recorded dates back while their content is unchanged."""
import hashlib
import os
import subprocess
import sys
import tempfile

RECORD = os.path.join("build", "dates", "files.tsv")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(name):
    with open(name, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    recorded = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            for line in handle:
                name, content, stamp = line.rstrip("\n").split("\t")
                recorded[name] = (content, int(stamp))

    restored = 0
    current = {}
    for name in tracked_files():
        content = digest(name)
        stamp = os.stat(name).st_mtime_ns
        # make decides by dates, and a fresh checkout dates every file anew
        if name in recorded and recorded[name][0] == content:
            if recorded[name][1] != stamp:
                os.utime(name, ns=(recorded[name][1], recorded[name][1]))
                restored += 1
            stamp = recorded[name][1]
        current[name] = (content, stamp)

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(RECORD))
    with os.fdopen(handle, "w") as output:
        for name in sorted(current):
            output.write("%s\t%s\t%d\n" % (name, current[name][0], current[name][1]))
    os.replace(temporary, RECORD)
    if restored:
        print("content_dates: %d unchanged files got their recorded dates back" % restored, file=sys.stderr)


if __name__ == "__main__":
    main()
