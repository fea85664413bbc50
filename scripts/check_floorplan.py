#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, scan and constraint targets after placement
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FLOORPLAN_UTILIZATION",
            "FLOORPLAN_CORE_WIDTH", "FLOORPLAN_CORE_HEIGHT",
            "SCAN_CHAINS", "MACRO_HALO", "TAP_CELL_NAME"]


def read_settings(config):
    """Plain 'export NAME = value' lines of the flow configuration."""
    settings = {"TAP_CELL_NAME": "sky130_fd_sc_hd__tapvpwrvgnd_1"}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and match.group(1) in SETTINGS:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"{config}: no setting for {', '.join(missing)}")
    return settings


def run(root, env, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit",
                                 os.path.join(root, "scripts", "check_floorplan.tcl")],
                                env=env, stdout=log, stderr=subprocess.STDOUT, check=False)
    with open(log_path) as log:
        text = log.read()
    failures = [line[5:] for line in text.splitlines() if line.startswith("FAIL ")]
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            print(line)
    if "CHECK DONE" not in text or result.returncode:
        failures.append(f"the check stopped early (exit {result.returncode}), see {log_path}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--start", help="database after the floorplan, for the starting utilization")
    parser.add_argument("--chains", required=True, help="chain definition file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", required=True, help="folder for the logs")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    env = dict(os.environ, **read_settings(args.config),
               CHECK_ODB=args.odb, CHECK_START_ODB=args.start or "",
               CHECK_CHAINS=args.chains, CHECK_VIEWS=args.views)

    failures = []
    for mode in ["func", "shift"]:
        env["CHECK_SDC"] = os.path.join(root, "constraints", mode + ".sdc")
        env["CHECK_SDC_ONLY"] = "0" if mode == "func" else "1"
        failures += run(root, env, os.path.join(args.out, f"check_floorplan_{mode}.log"))

    for failure in failures:
        print("FAIL", failure)
    print("floorplan check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
