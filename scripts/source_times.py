#!/usr/bin/env python3
"""Give each committed file back the modification time it had when its content was last seen."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--state", required=True)
    args = parser.parse_args()

    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    paths = [p for p in listing.stdout.decode().split("\0") if p and os.path.isfile(p)]

    try:
        with open(args.state) as state_file:
            seen = json.load(state_file)
    except FileNotFoundError:
        seen = {}

    # A file whose content is unchanged gets its old time, so that a fresh checkout or a
    # revert redoes only the stages whose inputs really changed
    restored = 0
    for path in paths:
        with open(path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        entry = seen.get(path)
        if entry and entry[0] == digest:
            os.utime(path, (entry[1], entry[1]))
            restored += 1
        else:
            seen[path] = [digest, os.stat(path).st_mtime]

    os.makedirs(os.path.dirname(args.state) or ".", exist_ok=True)
    with open(args.state + ".tmp", "w") as state_file:
        json.dump(seen, state_file, indent=0, sort_keys=True)
    os.replace(args.state + ".tmp", args.state)
    print("%d of %d committed files kept their earlier times" % (restored, len(paths)), file=sys.stderr)


if __name__ == "__main__":
    main()
