#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

LEVELS = {"breezeway_acs": "the block", "acs_channel": "the partition"}
CORNERS = {"slow": "SS 0.63 V 100 C", "fast": "FF", "typical": "TT"}
MODES = {"func": "functional mode", "shift": "scan shift mode"}


def expected_files():
    files = {}
    for level, name in LEVELS.items():
        merged = ", with the four acs_channel partitions merged in" if level == "breezeway_acs" else ""
        files[f"{level}.gds"] = f"GDS of {name}{merged}"
        files[f"{level}.lef"] = f"LEF abstract of {name}: outline, pins and obstructions"
        for corner, condition in CORNERS.items():
            files[f"{level}_{corner}.lib"] = f"Liberty timing view of {name} at the {corner} corner ({condition})"
        files[f"{level}.v"] = f"Final netlist of {name}"
        files[f"{level}.spef"] = (
            f"SPEF of the final layout of {name}. The kit's extraction rules hold one process corner, so this single "
            "extraction serves the slow, fast and typical corners and no corner-specific SPEF exists")
        for mode, description in MODES.items():
            files[f"{level}.{mode}.sdc"] = (
                f"SDC of {name} in the {description}, standalone, with port budgets referred to the register "
                "clock pin nearest the mean clock arrival of the final layout")
    return files


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--release", help="the release that the views belong to, written on every row")
    arguments = parser.parse_args()
    folder = arguments.folder
    manifest = folder / "MANIFEST.csv"
    files = expected_files()

    present = {path.name for path in folder.iterdir() if path.is_file() and path != manifest}
    missing = sorted(set(files) - present)
    extra = sorted(present - set(files))
    if missing or extra:
        sys.exit(f"FAIL {folder}: missing {missing}, unexpected {extra}")

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += " with local changes"

    # a release column only when one is named, and last, so that a manifest without it keeps its four columns
    header = ["file", "contents", "sha256", "commit"]
    release = []
    summary = f"{manifest}: {len(files)} files, commit {commit}"
    if arguments.release:
        header.append("release")
        release = [arguments.release]
        summary += f", release {arguments.release}"

    with manifest.open("w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(header)
        for name, contents in files.items():
            digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()
            writer.writerow([name, contents, digest, commit] + release)
    print(summary)


if __name__ == "__main__":
    main()
