#!/usr/bin/env python3
# ============================================================================
# restore_mtimes.py : give each committed file the time of its last commit
# ============================================================================
# make judges a stage by dates. A checkout laid anew over a kept build/ gives
# every file the time of the checkout, so every stage would run again. This
# script sets each tracked file that is unchanged against HEAD to the time of
# the last commit that changed it, so that a stage runs again only where the
# content of one of its inputs changed after the stage was built. Files with
# local changes, and files that git does not track, keep their dates.

import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True,
                          text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    wanted = tracked - changed

    # Newest commit first: the first time a path appears is its last change.
    times = {}
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames",
                    "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line in wanted and line not in times:
            times[line] = stamp

    missing = sorted(wanted - set(times))
    if missing:
        print(f"restore_mtimes: no commit found for {len(missing)} files, "
              f"first {missing[0]}", file=sys.stderr)
        return 1
    for path, stamp in times.items():
        if os.path.lexists(path) and not os.path.islink(path):
            os.utime(path, (stamp, stamp))
    print(f"restore_mtimes: {len(times)} files set to their last commit, "
          f"{len(changed & tracked)} with local changes left alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
