#!/usr/bin/env python3
# ============================================================================
# clock_insertion.py : insertion delay and skew against the limits
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["ss", "tt", "ff"]
# Extraction of each corner in --spef-dir (flow/eco_extract.tcl)
SPEF_OF_CORNER = {"ss": "slow.spef", "tt": "typical.spef", "ff": "fast.spef"}
OCV_LATE = 1.05
OCV_EARLY = 0.95

# Limits in ns: (mode, clock) -> (insertion, skew)
LIMITS = {
    ("func", "pix_clk"):   (3.5, 0.6),
    ("func", "ras_clk"):   (3.5, 0.6),
    ("func", "pclk"):      (3.5, 0.6),
    ("shift", "shift_clk"): (4.0, 0.8),
}

LINE = re.compile(
    r"clock (?P<clock>\S+) flops (?P<flops>\d+) macro_pins (?P<macro_pins>\d+) "
    r"insertion_min (?P<insertion_min>-?[\d.]+) insertion_max (?P<insertion_max>-?[\d.]+) "
    r"skew (?P<skew>-?[\d.]+) skew_min (?P<skew_min>-?[\d.]+) skew_max (?P<skew_max>-?[\d.]+) "
    r"latest (?P<latest>\S+) "
    r"skew_from (?P<skew_from>\S+) skew_to (?P<skew_to>\S+)$")


def spef_of(args, corner):
    """The corner's parasitics: its file in --spef-dir, else --spef, else none."""
    if args.spef_dir:
        return os.path.join(args.spef_dir, SPEF_OF_CORNER[corner])
    return args.spef or ""


def measure(args, corner, mode, report):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    env = dict(os.environ,
               CLOCK_ODB=args.odb,
               CLOCK_SPEF=spef_of(args, corner),
               CLOCK_CORNER=corner,
               CLOCK_MODE=mode,
               CLOCK_SDC=os.path.join(root, "constraints", mode + ".sdc"),
               CLOCK_VIEWS=args.views,
               CLOCK_REPORT=report)
    with open(report + ".log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-exit",
                        os.path.join(root, "scripts", "clock_insertion.tcl")],
                       env=env, stdout=log, stderr=subprocess.STDOUT, check=False)


def read_report(path):
    """Rows of one report, or an error string."""
    if not os.path.exists(path):
        return None, f"{path}: missing"
    rows = {}
    unclocked = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if match:
                rows[match["clock"]] = match.groupdict()
                continue
            match = re.match(r"unclocked (\d+)$", line)
            if match:
                unclocked = int(match.group(1))
                continue
            return None, f"{path}:{number}: cannot parse '{line}'"
    if unclocked is None:
        return None, f"{path}: no closing line, the measurement stopped early"
    return rows, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database with a clock tree")
    parser.add_argument("--spef", help="parasitics for every corner, else placement estimates")
    parser.add_argument("--spef-dir",
                        help="folder with slow.spef, typical.spef and fast.spef for ss, tt and ff")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("--check-only", action="store_true",
                        help="judge the reports already in --out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    notes = []
    print(f"{'corner':6} {'clock':10} {'flops':>6} {'macro':>5} "
          f"{'ins min':>8} {'ins max':>8} {'limit':>6} {'skew':>6} {'limit':>6}")
    for corner in CORNERS:
        for mode in ["func", "shift"]:
            report = os.path.join(args.out, f"clock_{mode}_{corner}.txt")
            if not args.check_only:
                if not args.odb:
                    sys.exit("--odb is needed unless --check-only is given")
                measure(args, corner, mode, report)
            rows, error = read_report(report)
            if error:
                failures.append(error)
                continue
            for (limit_mode, clock), (insertion_limit, skew_limit) in LIMITS.items():
                if limit_mode != mode:
                    continue
                row = rows.get(clock)
                if row is None:
                    failures.append(f"{report}: no figures for {clock}")
                    continue
                if int(row["flops"]) == 0:
                    failures.append(f"{report}: {clock} reaches no flop")
                insertion = float(row["insertion_max"])
                skew = float(row["skew"])
                print(f"{corner:6} {clock:10} {row['flops']:>6} {row['macro_pins']:>5} "
                      f"{float(row['insertion_min']):8.3f} {insertion:8.3f} {insertion_limit:6.2f} "
                      f"{skew:6.3f} {skew_limit:6.2f}")
                # The same tree read with the 5% OCV derates of setup and hold
                notes.append(f"{corner:6} {clock:10} with 5% OCV: insertion "
                             f"{OCV_LATE * insertion:.3f}, skew "
                             f"{OCV_LATE * float(row['skew_max']) - OCV_EARLY * float(row['skew_min']):.3f}")
                if insertion > insertion_limit:
                    failures.append(f"{corner} {clock}: insertion {insertion:.3f} ns "
                                    f"over {insertion_limit} ns at {row['latest']}")
                if skew > skew_limit:
                    failures.append(f"{corner} {clock}: skew {skew:.3f} ns over "
                                    f"{skew_limit} ns ({row['skew_from']} to {row['skew_to']})")

    for note in notes:
        print("NOTE", note)
    for failure in failures:
        print("FAIL", failure)
    print("clock insertion:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
