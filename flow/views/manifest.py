#!/usr/bin/env python3
# =============================================================================
# manifest.py  Source database and commit of the hand-off views
# =============================================================================

import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: manifest.py DATABASE VIEWS_FOLDER VIEW...")
    database, folder, views = sys.argv[1], sys.argv[2], sys.argv[3:]
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True, check=True).stdout.strip()
    stream = os.path.join(os.path.dirname(database), "6_final.gds")

    lines = [
        "crsic hand-off views",
        "",
        f"database  {os.path.abspath(database)}",
        f"          sha256 {sha256(database)}, written {utc(os.path.getmtime(database))}",
        f"commit    {commit}",
        f"made      {utc(datetime.datetime.now().timestamp())}",
        "",
        "The GDS is a copy of the stream of that database (6_final.gds), and",
        "every other view was written from the database itself.",
        "",
        f"{'View':<22} {'Bytes':>11}  sha256",
    ]
    for view in views:
        if not os.path.isfile(view):
            sys.exit(f"manifest: {view} is missing")
        lines.append(f"{os.path.basename(view):<22} {os.path.getsize(view):>11}  {sha256(view)}")
    if sha256(os.path.join(folder, "crsic.gds")) != sha256(stream):
        sys.exit("manifest: crsic.gds differs from the database's stream")

    with open(os.path.join(folder, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest: {len(views)} views from {database} at {commit}")


if __name__ == "__main__":
    main()
