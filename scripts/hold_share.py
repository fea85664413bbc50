#!/usr/bin/env python3
# ============================================================================
# hold_share.py : hold-repair buffer area against standard-cell area
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PCT = 8.0

HOLD_LINE = re.compile(r"hold ((?:\S+/)?hold\d+) (\S+) (\d+\.\d+)$")
MASTER_LINE = re.compile(r"master (\S+) (logic|physical|macro) (\d+) (\d+\.\d+)$")
INSERTED = re.compile(r"Inserted (\d+) hold buffers")


class Failure(Exception):
    pass


def measure(odb, work):
    report = os.path.join(work, "hold_share_cells.txt")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, HOLD_ODB=odb, HOLD_REPORT=report)
    log_path = os.path.join(work, "hold_share.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit",
                                 os.path.join(ROOT, "scripts", "hold_share.tcl")],
                                env=env, stdout=log, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0 or not os.path.exists(report):
        raise Failure(f"openroad could not read {odb}, see {log_path}")
    return report


def read_report(path):
    holds, masters = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = HOLD_LINE.match(text)
            if match:
                holds.append((match[1], match[2], float(match[3])))
                continue
            match = MASTER_LINE.match(text)
            if match:
                masters[match[1]] = (match[2], int(match[3]), float(match[4]))
                continue
            raise Failure(f"{path}:{number}: cannot parse '{text}'")
    if not masters:
        raise Failure(f"{path}: no cells")
    return holds, masters


def logged_insertions(logs, odb):
    """Hold buffers that repair_timing reported, per log of the stages up to the database."""
    stage = re.match(r"(\d+)_", os.path.basename(odb))
    counts = {}
    for path in sorted(glob.glob(os.path.join(logs, "*.log"))):
        name = os.path.basename(path)
        prefix = re.match(r"(\d+)_", name)
        if stage and prefix and int(prefix[1]) > int(stage[1]):
            continue
        with open(path, errors="replace") as handle:
            total = sum(int(match[1]) for match in INSERTED.finditer(handle.read()))
        if total:
            counts[os.path.join(os.path.basename(os.path.normpath(logs)), name)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold-repair buffer share of standard-cell area")
    parser.add_argument("--odb", required=True, help="database after hold repair")
    parser.add_argument("--logs", required=True, action="append",
                        help="the flow's log folders up to that database, once for each")
    parser.add_argument("--out", required=True, help="folder for the cell report")
    args = parser.parse_args()

    try:
        for path in [args.odb] + args.logs:
            if not os.path.exists(path):
                raise Failure(f"{path}: missing")
        if shutil.which("openroad") is None:
            raise Failure("openroad is not installed")
        os.makedirs(args.out, exist_ok=True)
        holds, masters = read_report(measure(os.path.abspath(args.odb), args.out))
        logged = {}
        for folder in args.logs:
            logged.update(logged_insertions(folder, args.odb))
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    for name, master, _ in holds:
        if master not in masters or masters[master][0] != "logic":
            problems.append(f"{name} is a {master}, which is not a logic cell")

    logic_area = sum(area for kind, _, area in masters.values() if kind == "logic")
    hold_area = sum(area for _, _, area in holds)
    by_master = {}
    for _, master, area in holds:
        count, total = by_master.get(master, (0, 0.0))
        by_master[master] = (count + 1, total + area)
    inserted = sum(logged.values())

    print(f"NOTE database {os.path.basename(args.odb)}: {len(holds)} hold buffers")
    for master, (count, total) in sorted(by_master.items()):
        print(f"NOTE   {master:34s} {count:6d} {total:12.2f} um2")
    print("NOTE flow logs: " + (", ".join(f"{name} {count}" for name, count in logged.items())
                                or "no hold buffers reported"))
    if inserted and not holds:
        problems.append(f"the logs report {inserted} hold buffers inserted, "
                        f"but the database holds none named hold<N>")
    elif len(holds) > inserted:
        problems.append(f"the database holds {len(holds)} cells named hold<N>, "
                        f"but the logs report only {inserted} inserted")
    elif len(holds) < inserted:
        print(f"NOTE {inserted - len(holds)} of the {inserted} hold buffers inserted "
              f"were removed later in the flow")
    if logic_area <= 0:
        problems.append("no standard-cell area")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    share = 100.0 * hold_area / logic_area
    print(f"FIGURE hold_buffer_area_um2  {hold_area:.1f}")
    print(f"FIGURE standard_cell_area_um2 {logic_area:.1f}")
    print(f"FIGURE hold_buffer_share_pct {share:.2f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} hold-repair buffers {share:.2f}% of standard-cell area "
          f"(limit {LIMIT_PCT:.0f}%), {len(holds)} buffers, {hold_area:.1f} of {logic_area:.1f} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
