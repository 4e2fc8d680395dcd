#!/usr/bin/env python3
"""Commit whose RTL a synthesis read"""

import hashlib
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: built_from.py RUN_RECORD RTL_FILE...", file=sys.stderr)
        return 2
    record, files = sys.argv[1], sys.argv[2:]
    inputs = json.load(open(record))["inputs"]
    hashes = {os.path.basename(entry["path"]): entry["sha256"] for entry in inputs if entry["role"] == "rtl"}

    # Look for the hashes of the record among the last 100 commits
    commits = subprocess.run(["git", "rev-list", "--max-count=100", "HEAD"], capture_output=True, text=True,
                             check=True).stdout.split()
    for commit in commits:
        if len(hashes) != len(files):
            break
        for file in files:
            text = subprocess.run(["git", "show", f"{commit}:{file}"], capture_output=True).stdout
            if hashes.get(os.path.basename(file)) != hashlib.sha256(text).hexdigest():
                break
        else:
            print(commit[:7])
            return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
