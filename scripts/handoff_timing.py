#!/usr/bin/env python3
# ============================================================================
# handoff_timing.py : hand-off SDCs against sign-off's constraints and slack
# ============================================================================

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift"]
# Sign-off's name of the corner of the hand-off SPEF
CORNER = "ss_100C_1v60"

# Largest difference from sign-off's slack, in ns (*Otisco-CAG integration
# notes*, section 8.3)
TOLERANCE_NS = 0.001

# One session reads the netlist and SPEF in well under a minute
TIME_LIMIT_S = 900

FIGURE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
LISTED = re.compile(r"(UNCONSTRAINED|WARNING) (.+)$")
SIGNOFF_PROCEDURES = re.compile(r"^\s*source\b|/opt/signoff|\bat_mean_arrival\b|\bmean_clock_arrival\b")


class Failure(Exception):
    pass


def signoff_figures(path, odb):
    """Worst setup and hold slack of each mode at ss from sign-off's report."""
    if not os.path.exists(path):
        raise Failure(f"{path}: missing, sign-off has not run")
    if not os.path.exists(odb):
        raise Failure(f"{odb}: missing")
    if os.path.getmtime(path) < os.path.getmtime(odb):
        raise Failure(f"{path} is older than {odb}, so its figures are of another layout")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: cannot read ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures section")
    found = {}
    for mode in MODES:
        for kind in ["setup", "hold"]:
            name = f"{kind}_slack_{mode}_{CORNER}_ns"
            value = figures.get(name)
            if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
                raise Failure(f"{path}: no figure {name}")
            found[(mode, kind)] = float(value)
    return found


def read_back(mode, args, work):
    """Figures, unconstrained endpoints, warnings and written constraints of one fresh session."""
    sdc = os.path.join(args.handoff, f"otisco_cag_{mode}.sdc")
    netlist = os.path.join(args.handoff, "otisco_cag.v")
    spef = os.path.join(args.handoff, "otisco_cag_ss.spef")
    for path in [sdc, netlist, spef]:
        if not os.path.exists(path):
            raise Failure(f"{path}: missing")
    source = os.path.join(ROOT, "constraints", f"{mode}.sdc")
    if os.path.getmtime(sdc) < os.path.getmtime(source):
        raise Failure(f"{sdc} is older than {source}: run make handoff")
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            match = None if line.lstrip().startswith("#") else SIGNOFF_PROCEDURES.search(line)
            if match:
                raise Failure(f"{sdc}:{number} still needs sign-off's SDC procedures ('{match.group(0).strip()}')")

    results = os.path.join(work, f"handoff_timing_{mode}.txt")
    written = os.path.join(work, f"handoff_timing_{mode}.sdc")
    log_path = os.path.join(work, f"handoff_timing_{mode}.log")
    for path in [results, written]:
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, TIMING_NETLIST=netlist, TIMING_SPEF=spef, TIMING_SDC=sdc,
               TIMING_VIEWS=args.views, TIMING_RESULTS=results, TIMING_WRITTEN=written)
    command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "handoff_timing.tcl")]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S, check=False)
    except FileNotFoundError:
        raise Failure("sta is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{mode}: the session ran over {TIME_LIMIT_S} s, see {log_path}")
    if result.returncode != 0 or not os.path.exists(results):
        raise Failure(f"{mode}: the session stopped (exit {result.returncode}), see {log_path}")

    figures, unconstrained, warnings, done = {}, [], [], False
    with open(results) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if done:
                raise Failure(f"{results}:{number}: line after CHECK DONE")
            if text == "CHECK DONE":
                done = True
                continue
            match = FIGURE.match(text)
            if match:
                figures[match[1]] = float(match[2])
                continue
            match = LISTED.match(text)
            if match:
                (unconstrained if match[1] == "UNCONSTRAINED" else warnings).append(match[2])
                continue
            raise Failure(f"{results}:{number}: cannot parse '{text}'")
    if not done:
        raise Failure(f"{results}: no closing line, the session stopped early (see {log_path})")
    for name in ["setup_slack_ns", "hold_slack_ns", "unconstrained_endpoints"]:
        if name not in figures:
            raise Failure(f"{results}: no figure {name}")
    if figures["unconstrained_endpoints"] != len(unconstrained):
        raise Failure(f"{results}: {len(unconstrained)} endpoints listed, "
                      f"{figures['unconstrained_endpoints']:.0f} counted")
    if not os.path.exists(written):
        raise Failure(f"{written}: missing, the session wrote no constraints")
    return figures, unconstrained, warnings, written


def constraint_lines(path):
    """The commands of a file from write_sdc, each on one line, in any order."""
    commands, pending = [], ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not pending and (not text or text.startswith("#")):
                continue
            if text.endswith("\\"):
                pending += text[:-1].strip() + " "
                continue
            commands.append(pending + text)
            pending = ""
    if pending:
        raise Failure(f"{path}: ends inside a command")
    return sorted(commands)


def compare_constraints(mode, written, report):
    """Differences from the constraints that sign-off's session at ss held."""
    theirs_path = os.path.join(os.path.dirname(report), "timing", mode, CORNER, "effective.sdc")
    if not os.path.exists(theirs_path):
        raise Failure(f"{theirs_path}: missing, so sign-off's constraints cannot be compared")
    ours = constraint_lines(written)
    theirs = constraint_lines(theirs_path)
    if not theirs:
        raise Failure(f"{theirs_path}: no constraints")
    extra = sorted((Counter(ours) - Counter(theirs)).elements())
    missing = sorted((Counter(theirs) - Counter(ours)).elements())
    print(f"FIGURE {mode} constraints {len(ours)} sign-off {len(theirs)} "
          f"extra {len(extra)} missing {len(missing)}")
    problems = [f"{mode}: sign-off held '{line}', the hand-off SDC does not" for line in missing[:5]]
    problems += [f"{mode}: the hand-off SDC holds '{line}', sign-off did not" for line in extra[:5]]
    if len(missing) + len(extra) > 10:
        problems.append(f"{mode}: {len(missing)} constraints missing and {len(extra)} extra in all")
    return problems


def judge(mode, signoff, args, work):
    figures, unconstrained, warnings, written = read_back(mode, args, work)
    problems = [f"{mode}: {warning}" for warning in warnings]
    problems += compare_constraints(mode, written, args.report)
    for name in unconstrained[:10]:
        problems.append(f"{mode}: {name} is unconstrained")
    if len(unconstrained) > 10:
        problems.append(f"{mode}: {len(unconstrained)} endpoints in all are unconstrained")
    print(f"FIGURE {mode} unconstrained_endpoints {len(unconstrained)}")
    for kind in ["setup", "hold"]:
        ours = figures[f"{kind}_slack_ns"]
        theirs = signoff[(mode, kind)]
        difference = ours - theirs
        print(f"FIGURE {mode} {kind}_slack_ns {ours:.6f} sign-off {theirs:.6f} "
              f"difference {difference * 1000:+.3f} ps")
        if abs(difference) > TOLERANCE_NS:
            problems.append(f"{mode} {kind} slack at {CORNER}: {ours:.4f} ns with the hand-off SDC, "
                            f"{theirs:.4f} ns at sign-off, {abs(difference) * 1000:.1f} ps apart "
                            f"(tolerance {TOLERANCE_NS * 1000:.0f} ps)")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Hand-off SDCs read back against sign-off's slack")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--odb", required=True, help="database that sign-off judged")
    parser.add_argument("--views", required=True, help="folder of the SRAM views")
    parser.add_argument("--out", required=True, help="folder for the logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    problems = []
    try:
        signoff = signoff_figures(args.report, args.odb)
    except Failure as failure:
        signoff = None
        problems.append(str(failure))
    if signoff and shutil.which("sta") is None:
        signoff = None
        problems.append("sta is not installed")
    for mode in MODES if signoff else []:
        try:
            problems += judge(mode, signoff, args, args.out)
        except Failure as failure:
            problems.append(str(failure))

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS hand-off SDCs of {' and '.join(MODES)}: the constraints of sign-off's {CORNER} "
              f"sessions, no unconstrained endpoint, and worst setup and hold slack within "
              f"{TOLERANCE_NS * 1000:.0f} ps of sign-off's")
    print("handoff timing:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
