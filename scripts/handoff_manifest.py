#!/usr/bin/env python3
"""Hand-off manifest"""

import hashlib
import pathlib
import subprocess
import sys

KINDS = [
    (".gds", "merged layout"),
    (".lef", "abstract with pins, obstructions and supply pins"),
    ("_pg.v", "netlist with supply connections, for LVS at the chip"),
    (".v", "final scan-inserted netlist"),
    (".lib", "timing view, long-life grade in its checks"),
    (".spef", "wires extracted from the routed layout"),
    (".sdc", "standalone constraints, generated"),
]


def describe(name):
    for ending, text in KINDS:
        if name.endswith(ending):
            return text
    return "other"


def main():
    folder = pathlib.Path(sys.argv[1])
    level = folder.name
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "manifest.txt")
    if not files:
        print(f"handoff_manifest: {folder} holds no files")
        sys.exit(1)
    lines = [f"# {level} hand-off", f"commit {commit}{' with uncommitted changes' if changed else ''}", ""]
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>11}  {path.name}  {describe(path.name)}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {folder}/manifest.txt lists {len(files)} files of commit {commit[:7]}")


if __name__ == "__main__":
    main()
