#!/usr/bin/env python3
# ============================================================================
# views_manifest.py
# Manifest of the kortrijk_spn hand-off views
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

DESIGN = "kortrijk_spn"
CORNERS = ("ss", "tt", "ff")
MANIFEST = "MANIFEST.txt"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGE_LINE = re.compile(r"^views_layout: (\S+), ")
ARRIVAL_LINE = re.compile(r"^Corner (\w+), .*mean register clock arrival (-?[\d.]+) ps")
INSERTIONS = re.compile(r"set kortrijk_spn_insertions \{([^}]*)\}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_path(path):
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, PROJECT)
    return absolute if relative.startswith("..") else relative


def git(*args):
    try:
        result = subprocess.run(["git", "-C", PROJECT, *args], capture_output=True, text=True)
    except OSError as error:
        raise RuntimeError(f"git cannot run: {error}")
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changed:
        return commit, "clean"
    shown = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    return commit, f"modified: {shown}"


def folder_files(folder):
    found = []
    for root, directories, names in os.walk(folder):
        directories.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative != MANIFEST and os.path.isfile(path):
                found.append(relative)
    return sorted(found, key=lambda name: (os.sep in name, name))


def views_stage(folder):
    log = os.path.join(folder, "logs", "layout.log")
    if not os.path.isfile(log):
        return None
    stage = None
    with open(log, errors="replace") as stream:
        for line in stream:
            match = STAGE_LINE.match(line)
            if match:
                stage = match.group(1)
    return stage


def view_arrivals(folder, corner):
    found = []
    for log in sorted(glob.glob(os.path.join(folder, "logs", f"liberty_{corner}*.log"))):
        with open(log, errors="replace") as stream:
            for line in stream:
                match = ARRIVAL_LINE.match(line)
                if match and match.group(1) == corner:
                    found.append((os.path.basename(log), float(match.group(2))))
    return found


def sdc_insertions(path):
    match = INSERTIONS.search(open(path).read())
    if not match:
        return None
    words = match.group(1).split()
    if len(words) % 2:
        return None
    try:
        return {corner: float(value) for corner, value in zip(words[::2], words[1::2])}
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="Lists every file of the views folder with its size and SHA-256, "
                                                 "and fails when an expected view is missing or empty.")
    parser.add_argument("views", help="views folder, build/views by default in make")
    parser.add_argument("--database", required=True, help="database that the views were written from")
    parser.add_argument("--run", default="unnamed", help="name of the run")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "flow", "constraints", "integration.sdc"),
                        help="committed integration SDC that the folder's copy must equal")
    parser.add_argument("--out", help=f"manifest file, {MANIFEST} in the views folder by default")
    args = parser.parse_args()

    folder = args.views
    out = args.out or os.path.join(folder, MANIFEST)
    if not os.path.isdir(folder):
        sys.exit(f"views_manifest: no folder {folder}")
    files = folder_files(folder)
    misses = []

    # Expected views
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v", f"{DESIGN}_integration.sdc"]
    expected += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    for name in expected:
        if name not in files:
            misses.append(f"{name} is missing")

    # Early and late Liberty files may stand beside or instead of one per corner
    for corner in CORNERS:
        pattern = re.compile(rf"^{DESIGN}_{corner}(_\w+)?\.lib$")
        if not any(pattern.match(name) for name in files):
            misses.append(f"no Liberty file of corner {corner} ({DESIGN}_{corner}.lib or {DESIGN}_{corner}_*.lib)")

    # Empty files at the top of the folder
    for name in files:
        if os.sep not in name and os.path.getsize(os.path.join(folder, name)) == 0:
            misses.append(f"{name} is empty")

    # Integration SDC as committed, with the insertion delays of the views
    copy = os.path.join(folder, f"{DESIGN}_integration.sdc")
    insertions = sdc_insertions(args.sdc) if os.path.isfile(args.sdc) else None
    if not os.path.isfile(args.sdc):
        misses.append(f"no integration SDC {args.sdc}")
    elif insertions is None:
        misses.append(f"no kortrijk_spn_insertions table in {project_path(args.sdc)}")
    if os.path.isfile(copy) and os.path.isfile(args.sdc) and sha256(copy) != sha256(args.sdc):
        misses.append(f"{DESIGN}_integration.sdc differs from {project_path(args.sdc)}, run make views-sdc")
    for corner in CORNERS:
        arrivals = view_arrivals(folder, corner)
        if not arrivals:
            misses.append(f"no mean register clock arrival of corner {corner} in logs/liberty_{corner}*.log")
        if insertions is None:
            continue
        if corner not in insertions:
            misses.append(f"the integration SDC has no insertion delay of corner {corner}")
            continue
        for log, arrival in arrivals:
            if abs(insertions[corner] - arrival) > 0.05:
                misses.append(f"the integration SDC takes {insertions[corner]:.1f} ps at {corner}, "
                              f"the views {arrival:.1f} ps (logs/{log})")

    # Database and stage
    database = args.database
    stage = views_stage(folder)
    if not os.path.isfile(database):
        misses.append(f"no database {database}")
    if stage is None:
        misses.append("logs/layout.log names no stage, so the database of the views is unknown")
    elif os.path.splitext(os.path.basename(database))[0] != stage:
        misses.append(f"the views come from stage {stage}, not from {os.path.basename(database)}")

    # Checkout
    try:
        commit, tree = checkout()
    except RuntimeError as error:
        misses.append(f"no commit of the checkout, {error}")

    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        if os.path.exists(out):
            os.remove(out)
        print(f"views_manifest: FAIL, {len(misses)} misses in {folder}, no manifest written")
        return 1

    rows = [(os.path.getsize(os.path.join(folder, name)), sha256(os.path.join(folder, name)), name)
            for name in files]
    lines = [
        "# " + "=" * 76,
        f"# {MANIFEST}",
        f"# Files of the {DESIGN} hand-off views",
        "# " + "=" * 76,
        "# Written by scripts/views_manifest.py",
        "",
        f"Run       {args.run}",
        f"Commit    {commit} ({tree})",
        f"Database  {project_path(database)}",
        f"          {os.path.getsize(database)} bytes, SHA-256 {sha256(database)}",
        f"Stage     {stage}",
        "Insertion " + ", ".join(f"{corner} {insertions[corner]:.1f} ps" for corner in CORNERS)
        + " (integration SDC, equal to the views)",
        "",
        f"{'Bytes':>12}  {'SHA-256':64}  File",
    ]
    lines += [f"{size:>12}  {digest}  {name}" for size, digest, name in rows]

    temporary = out + ".part"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, out)

    print(f"Run {args.run}, commit {commit[:12]} ({tree})")
    print(f"views_manifest: {len(rows)} files of {folder} listed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
