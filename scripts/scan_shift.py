#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : every scan chain flushed through the netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

SCAN_FLOP = re.compile(r"__s\w*df\w*_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w*_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")

RUNS = [("resets released", 0), ("resets asserted", 1)]
CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+)$")


class Failure(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")


def start(command, log):
    """A tool in its own process group, so that a timeout ends all of it."""
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)


def finish(process, timeout, what):
    try:
        return process.wait(timeout=max(1.0, timeout))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise Failure(f"{what} timed out")


# ============================================================================
# Chain definitions
# ============================================================================

def read_chains(path):
    """Chains in file order: dicts of index, clock, ports, length and cells."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = CHAIN_LINE.match(text)
            if match:
                chains.append({
                    "index": int(match[1]), "clock": match[2],
                    "scan_in": match[3], "in_bit": int(match[4]),
                    "scan_out": match[5], "out_bit": int(match[6]),
                    "length": int(match[7]), "cells": []})
            elif line[:1].isspace() and chains and " " not in text:
                chains[-1]["cells"].append(text)
            else:
                raise Failure(f"{path}:{number}: cannot parse '{text}'")
    if not chains:
        raise Failure(f"{path}: no chain")
    return chains


def check_chain_file(chains):
    problems = []
    seen_in, seen_out, seen_cells = {}, {}, {}
    for chain in chains:
        name = f"chain {chain['index']}"
        if len(chain["cells"]) != chain["length"]:
            problems.append(f"{name} declares length {chain['length']} "
                            f"but lists {len(chain['cells'])} cells")
        for key, seen in (("scan_in", seen_in), ("scan_out", seen_out)):
            if chain[key] in seen:
                problems.append(f"{name} and chain {seen[chain[key]]} share {chain[key]}")
            seen[chain[key]] = chain["index"]
        for cell in chain["cells"]:
            if cell in seen_cells:
                problems.append(f"{cell} stands in chain {seen_cells[cell]} and {name}")
            seen_cells[cell] = chain["index"]
        if chain["cells"] and fnmatch.fnmatch(chain["cells"][-1], "*stage1*"):
            problems.append(f"{name} ends on a synchronizer first stage, {chain['cells'][-1]}")
    return problems


# ============================================================================
# Netlist
# ============================================================================

def write_netlist(odb, work, timeout=None):
    netlist = os.path.join(work, "scan_netlist.v")
    pins = os.path.join(work, "scan_pins.txt")
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist, SCAN_PINS=pins)
    log_path = os.path.join(work, "write_netlist.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit",
                                     os.path.join(ROOT, "scripts", "scan_shift.tcl")],
                                    env=env, stdout=log, stderr=subprocess.STDOUT, check=False,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad did not write the netlist within {timeout:.0f} s")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise Failure(f"openroad could not write the netlist, see {log_path}")
    return netlist, pins


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def rename_clashes(netlist):
    """Instances that share a name with a net, renamed in the run-time netlist.

    Verilog keeps nets and instances in one name space, so such a netlist
    is illegal and Icarus rejects it."""
    with open(netlist) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?([\w$]+)\s*;", text, re.M))
    clashes = [name for name in re.findall(r"^\s*\S+\s+([\w$]+)\s*\(", text, re.M) if name in nets]
    for name in clashes:
        text = re.sub(rf"^(\s*\S+\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_cell\g<2>", text,
                      count=1, flags=re.M)
    if clashes:
        with open(netlist, "w") as handle:
            handle.write(text)
    return clashes


def read_netlist(netlist, pins_path):
    """Instances (name -> master, pins) and each net's driver."""
    outputs = {}
    with open(pins_path) as handle:
        for line in handle:
            master, *names = line.split()
            outputs[master] = set(names)

    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+otisco_cag\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise Failure(f"{netlist}: no module otisco_cag")

    instances = {}
    drivers = {}
    ports = {}
    instance_form = re.compile(r"(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", re.S)
    pin_form = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise Failure(f"{netlist}: cannot parse '{statement[:80]}'")
            bits = [""] if match[2] is None else [f"[{b}]" for b in range(int(match[3]), int(match[2]) + 1)]
            for bit in bits:
                ports[match[4] + bit] = match[1]
                if match[1] == "input":
                    drivers[match[4] + bit] = ("port", match[4] + bit)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                raise Failure(f"{netlist}: cannot parse '{statement[:80]}'")
            instances["assign " + plain_name(match[1])] = ("assign", {"A": plain_name(match[2]),
                                                                      "X": plain_name(match[1])})
            drivers[plain_name(match[1])] = ("assign " + plain_name(match[1]), "X")
            continue
        match = instance_form.match(statement)
        if not match:
            raise Failure(f"{netlist}: cannot parse '{statement[:80]}'")
        master, name = match[1], plain_name(match[2])
        if master not in outputs:
            raise Failure(f"{netlist}: {name} is a {master}, which the database does not describe")
        connections = {pin: plain_name(net) for pin, net in pin_form.findall(match[3])}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)
    return instances, drivers, ports


def trace_back(net, instances, drivers):
    """Follow a net back through buffers and inverters to its source."""
    inverted = False
    for _ in range(200):
        source = drivers.get(net)
        if source is None:
            return None, inverted
        name, pin = source
        if name == "port":
            return ("port", pin), inverted
        master, connections = instances[name]
        if master == "assign" or BUFFER.search(master):
            net = connections.get("A")
        elif INVERTER.search(master):
            net = connections.get("A")
            inverted = not inverted
        else:
            return (name, pin), inverted
        if not net:
            return None, inverted
    return None, inverted


def check_netlist(chains, instances, drivers, ports):
    problems = []
    listed = set()
    for chain in chains:
        name = f"chain {chain['index']}"
        if chain["scan_in"] not in ports or chain["scan_out"] not in ports:
            problems.append(f"{name}: the netlist has no port {chain['scan_in']} or {chain['scan_out']}")
            continue
        previous = ("port", chain["scan_in"])
        for cell in chain["cells"]:
            listed.add(cell)
            if cell not in instances:
                problems.append(f"{name}: {cell} is not in the netlist")
                previous = None
                continue
            master, connections = instances[cell]
            if not SCAN_FLOP.search(master):
                problems.append(f"{name}: {cell} is a {master}, not a scan flop")
            source, inverted = trace_back(connections.get("SCE", ""), instances, drivers)
            if source != ("port", "scan_en") or inverted:
                problems.append(f"{name}: SCE of {cell} comes from {describe(source, inverted)}, not scan_en")
            source, inverted = trace_back(connections.get("SCD", ""), instances, drivers)
            wanted = previous if previous is None or previous[0] == "port" else (previous[0], "Q")
            if previous is not None and (source != wanted or inverted):
                problems.append(f"{name}: SCD of {cell} comes from {describe(source, inverted)}, "
                                f"not {describe(wanted, False)}")
            previous = (cell, "Q")
        if previous is not None and chain["cells"]:
            source, inverted = trace_back(chain["scan_out"], instances, drivers)
            if source != previous or inverted:
                problems.append(f"{name}: {chain['scan_out']} comes from {describe(source, inverted)}, "
                                f"not {describe(previous, False)}")

    # Flops outside every chain
    unlisted = [cell for cell, (master, _) in instances.items()
                if SCAN_FLOP.search(master) and cell not in listed]
    plain = [cell for cell, (master, _) in instances.items() if PLAIN_FLOP.search(master)]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, for example {unlisted[0]}")
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, for example {plain[0]}")
    return problems


def describe(source, inverted):
    if source is None:
        return "nothing"
    text = source[1] if source[0] == "port" else f"{source[0]}/{source[1]}"
    return f"inverted {text}" if inverted else text


# ============================================================================
# Simulation
# ============================================================================

def pattern(chain):
    """A 1, alternating bits, a walking one, a walking zero, the chain index."""
    bits = [1] + [0, 1] * 16
    for position in range(8):
        bits += [1 if i == position else 0 for i in range(8)]
    for position in range(8):
        bits += [0 if i == position else 1 for i in range(8)]
    bits += [(chain["index"] >> i) & 1 for i in range(7, -1, -1)]
    return bits + [1]


def sram_models(work):
    """Run-time copies of the kit SRAM models that Icarus accepts.

    The kit models use their memory array before declaring it, which
    Icarus rejects, and print every access. The copies declare the array
    first and print nothing."""
    paths = []
    for macro in SRAMS:
        with open(os.path.join(SRAM_MODELS, macro + ".v")) as handle:
            text = handle.read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not declaration or "parameter VERBOSE = 1" not in text:
            raise Failure(f"{macro}.v: the kit model is not in the expected form")
        text = text.replace(declaration[0], "")
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        text = re.sub(r"(  parameter T_HOLD[^\n]*\n)", lambda m: m[1] + declaration[0], text, count=1)
        path = os.path.join(work, macro + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def compile_bench(work, netlist, timeout, top="scan_tb", bench=None, include=None):
    """A bench around the netlist with the kit models, compiled by Icarus."""
    bench = bench or os.path.join(ROOT, "tests", "scan", "scan_tb.sv")
    binary = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top,
               *([f"-I{include}"] if include else []),
               "-o", binary, bench, netlist,
               *sram_models(work),
               os.path.join(CELL_MODELS, "primitives.v"),
               os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
    log_path = os.path.join(work, "compile.log")
    with open(log_path, "w") as log:
        code = finish(start(command, log), timeout, f"iverilog, after {timeout:.0f} s,")
    if code != 0 or not os.path.exists(binary):
        raise Failure(f"iverilog failed, see {log_path}")
    return binary


def simulate(work, binary, chains, timeout):
    """Both runs side by side, with the scan_out lines that each observed."""
    sequences = {}
    cycles = 0
    for chain in chains:
        sequences[chain["index"]] = pattern(chain)
        cycles = max(cycles, chain["length"] + len(sequences[chain["index"]]) + 8)

    stimulus = os.path.join(work, "stimulus.memh")
    with open(stimulus, "w") as handle:
        for k in range(cycles):
            word = 0
            for chain in chains:
                bits = sequences[chain["index"]]
                if k < len(bits) and bits[k]:
                    word |= 1 << chain["in_bit"]
            handle.write(f"{word:02x}\n")

    jobs = []
    for label, resets_low in RUNS:
        tag = label.replace(" ", "_")
        observed = os.path.join(work, f"observed_{tag}.txt")
        if os.path.exists(observed):
            os.remove(observed)
        log = open(os.path.join(work, f"simulate_{tag}.log"), "w")
        process = start(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+observed={observed}",
                         f"+cycles={cycles}", f"+resets_low={resets_low}"], log)
        jobs.append((label, process, log, observed))

    deadline = time.monotonic() + timeout
    results = {}
    try:
        for label, process, log, observed in jobs:
            code = finish(process, deadline - time.monotonic(),
                          f"simulation '{label}', after {timeout:.0f} s,")
            if code != 0 or not os.path.exists(observed):
                raise Failure(f"simulation '{label}' ended with code {code}, see {log.name}")
            with open(observed) as handle:
                lines = [line.strip() for line in handle]
            if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in lines):
                raise Failure(f"simulation '{label}' wrote {len(lines)} of {cycles} clean lines "
                              f"to {observed}")
            results[label] = lines
    finally:
        for _, process, log, _ in jobs:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log.close()
    return sequences, cycles, results


def judge(chain, bits, cycles, lines, label):
    """Problems with one chain in one run."""
    length = chain["length"]
    column = 7 - chain["out_bit"]
    seen = [line[column] for line in lines]
    expected = [str(bits[k - length]) if k - length < len(bits) else "0"
                for k in range(length, cycles)]
    got = seen[length:]
    unknown = [k for k, value in enumerate(got) if value not in "01"]
    wrong = [k for k, value in enumerate(got) if value in "01" and value != expected[k]]
    problems = []
    name = f"chain {chain['index']} ({label})"
    if unknown:
        first = unknown[0] + length
        problems.append(f"{name}: {len(unknown)} clocks give {seen[first]} on {chain['scan_out']}, "
                        f"the first after {first} clocks")
    if wrong:
        first = wrong[0] + length
        problems.append(f"{name}: {len(wrong)} bits differ, the first after {first} clocks "
                        f"(expected {expected[wrong[0]]}, got {got[wrong[0]]})")
    if unknown or wrong:
        text = "".join(str(b) for b in bits)
        found = "".join(seen).find(text)
        if found >= 0:
            problems.append(f"{name}: the pattern comes out after {found} clocks, not {length}")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--chains", help="chain definition file (default: beside the database)")
    parser.add_argument("--out", required=True, help="folder for the netlist and simulation")
    parser.add_argument("--timeout", type=float, default=1800.0,
                        help="seconds for the compile and for the simulation")
    args = parser.parse_args()
    chains_path = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.txt")

    try:
        for path in (args.odb, chains_path):
            if not os.path.isfile(path):
                raise Failure(f"{path}: missing")
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        os.makedirs(args.out, exist_ok=True)

        chains = read_chains(chains_path)
        problems = check_chain_file(chains)

        netlist, pins = write_netlist(os.path.abspath(args.odb), args.out)
        clashes = rename_clashes(netlist)
        if clashes:
            problems.append(f"{len(clashes)} instances share a name with a net, which Verilog "
                            f"forbids ({', '.join(clashes[:4])}); the simulation renames them")
        instances, drivers, ports = read_netlist(netlist, pins)
        problems += check_netlist(chains, instances, drivers, ports)
        flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.search(master))
        print(f"NOTE {len(chains)} chains, {sum(c['length'] for c in chains)} cells listed, "
              f"{flops} scan flops in the netlist")

        binary = compile_bench(args.out, netlist, args.timeout)
        began = time.monotonic()
        sequences, cycles, results = simulate(args.out, binary, chains, args.timeout)
        print(f"NOTE {len(results)} runs of {cycles} shift clocks in {time.monotonic() - began:.0f} s")
    except (Failure, OSError) as error:
        fail(error)
        return 1

    failed = set()
    for problem in problems:
        fail(problem)
        failed.add(int(re.match(r"chain (\d+)", problem)[1]) if problem.startswith("chain ") else -1)
    for chain in chains:
        for label, lines in results.items():
            for problem in judge(chain, sequences[chain["index"]], cycles, lines, label):
                fail(problem)
                failed.add(chain["index"])
    for chain in chains:
        if chain["index"] not in failed:
            print(f"PASS chain {chain['index']} {chain['clock']} {chain['scan_in']} to "
                  f"{chain['scan_out']} length {chain['length']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
