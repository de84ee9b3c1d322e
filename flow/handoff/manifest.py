#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.manifest))
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    rows = []
    for folder in args.folders:
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                rows.append((os.path.relpath(os.path.abspath(path), root), os.path.getsize(path), digest(path)))
    if not rows:
        sys.exit("manifest: no hand-off files")

    with open(args.manifest, "w") as handle:
        handle.write(f"# written by flow/handoff/manifest.py at commit {commit or 'unknown'}"
                     f"{' with local changes' if changed else ''}\n")
        handle.write(f"# {'bytes':>12}  {'sha256':64}  file\n")
        for path, size, sha in rows:
            handle.write(f"{size:14d}  {sha}  {path}\n")
    print(f"manifest: {len(rows)} files, {sum(row[1] for row in rows):,} bytes, in {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
