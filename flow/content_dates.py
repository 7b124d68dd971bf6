#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# content_dates.py
# Keep file dates of unchanged sources across checkouts
# ------------------------------------------------------------------------------
# make compares dates, but a new checkout dates every file anew. The stages'
# databases under build/ outlive a checkout, so each tracked source whose
# content is the one recorded at the last build gets its recorded date back.
# A file whose content changed keeps its new date and its new hash is
# recorded, so make redoes exactly the stages whose inputs changed.

import hashlib
import json
import os
import subprocess
import sys

RECORD = sys.argv[1] if len(sys.argv) > 1 else "build/content_dates.json"


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    try:
        with open(RECORD) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    restored = 0
    for path in tracked_files():
        content = digest(path)
        known = record.get(path)
        if known and known["sha256"] == content:
            if os.stat(path).st_mtime_ns != known["mtime_ns"]:
                os.utime(path, ns=(known["mtime_ns"], known["mtime_ns"]))
                restored += 1
        else:
            record[path] = {"sha256": content, "mtime_ns": os.stat(path).st_mtime_ns}

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(RECORD + ".new", RECORD)
    print(f"content dates: {restored} restored")


if __name__ == "__main__":
    main()
