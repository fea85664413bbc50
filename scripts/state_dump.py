#!/usr/bin/env python3
# ============================================================================
# state_dump.py : live state dumped and decoded through the chains
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import sys
import time

from scan_shift import (PLAIN_FLOP, SCAN_FLOP, Failure, check_chain_file, compile_bench, finish,
                        read_chains, read_netlist, rename_clashes, start, write_netlist)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "dump", "state_dump_tb.sv")

STOPS = {
    "a": "mid-row with labels open and records queued",
    "b": "commit request raised and not yet acknowledged",
    "c": "pix_rst_n held low while ras_clk and pclk run",
}
SRAM_DEPTH = {"sky130_sram_2kbyte_1rw1r_32x512_8": 512, "sky130_sram_1kbyte_1rw1r_32x256_8": 256}
MARKER_BITS = 16
SHOWN = 6

# Value that a flop takes in reset, by its master
RESET_VALUES = ((re.compile(r"__s?e?dfr"), "0"), (re.compile(r"__s?e?dfs"), "1"))

BENCH_LINE = re.compile(r"(NOTE|APB|STOP|PINS|FAIL|DONE) ")
DONE_LINE = re.compile(r"DONE stop (\w), (\d+) failures, records received (\d+), at ([\d.]+) us$")
PINS_LINE = re.compile(r"PINS pix_rst_n ([01xz]), ras_rst_n ([01xz]), presetn ([01xz])$")
SRAM_LINE = re.compile(r"(\S+) (\d+) ([0-9a-fA-FxXzZ]{8})$")


def fail(message):
    print(f"FAIL {message}")


def marker(chain):
    """Bits that follow the dump out of a chain, different on every chain."""
    return 0xB300 | (chain["index"] & 0xF) << 4 | (~chain["index"] & 0xF)


# ============================================================================
# Chain file copy with two cells swapped
# ============================================================================

def swap_cells(chains_path, spec, work):
    match = re.fullmatch(r"(\d+),(\d+),(\d+)", spec)
    if not match:
        raise Failure(f"--swap-cells takes CHAIN,FIRST,SECOND, not '{spec}'")
    index, first, second = (int(group) for group in match.groups())
    with open(chains_path) as handle:
        lines = handle.readlines()

    starts = [number for number, line in enumerate(lines) if line.startswith("chain ")]
    heads = [number for number in starts if lines[number].split()[1] == str(index)]
    if not heads:
        raise Failure(f"{chains_path}: no chain {index} to swap cells in")
    length = int(lines[heads[0]].split()[5])
    if not (0 <= first < length and 0 <= second < length and first != second):
        raise Failure(f"chain {index} has {length} cells, so {first} and {second} cannot be swapped")
    a, b = heads[0] + 1 + first, heads[0] + 1 + second
    lines[a], lines[b] = lines[b], lines[a]

    copy = os.path.join(work, "scan_chains_swapped.txt")
    with open(copy, "w") as handle:
        handle.writelines(lines)
    print(f"NOTE chain file copy {copy}: cells {first} ({lines[b].strip()}) and {second} "
          f"({lines[a].strip()}) of chain {index} swapped")
    return copy


# ============================================================================
# Bench include
# ============================================================================

def reference(name):
    return f"dut.\\{name} "


def write_include(path, chains, flops, srams, shift_cycles):
    """Chain constants and the readers of every flop and SRAM word."""
    lines = [
        "// Written by state_dump.py for one netlist and chain file",
        f"localparam int CHAINS       = {len(chains)};",
        f"localparam int SHIFT_CYCLES = {shift_cycles};",
        f"localparam int MARKER_BITS  = {MARKER_BITS};",
        "",
    ]
    for function, key in (("chain_in", "in_bit"), ("chain_out", "out_bit"),
                          ("chain_length", "length"), ("marker", None)):
        lines.append(f"function automatic int {function}(input int chain);")
        lines.append("  case (chain)")
        for position, chain in enumerate(chains):
            value = marker(chain) if key is None else chain[key]
            lines.append(f"    {position}: return {value};")
        lines.append("  endcase")
        lines.append("  return 0;")
        lines.append("endfunction")
        lines.append("")

    lines.append("task automatic record_flops(input int handle);")
    for _, netlist_name in flops:
        lines.append(f"  $fwrite(handle, \"%b\", {reference(netlist_name)}.Q);")
    lines.append("  $fwrite(handle, \"\\n\");")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic record_srams(input int handle);")
    for name, depth in srams:
        lines.append(f"  for (int a = 0; a < {depth}; a++)")
        lines.append(f"    $fdisplay(handle, \"{name} %0d %h\", a, {reference(name)}.mem[a]);")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Simulation
# ============================================================================

def simulate(work, binary, stops, timeout):
    """One run for each stop point, side by side."""
    jobs = []
    for stop in stops:
        prefix = os.path.join(work, f"stop_{stop}")
        for suffix in ("_flops_before.txt", "_flops_after.txt", "_srams_before.txt",
                       "_srams_after.txt", "_shift.txt"):
            if os.path.exists(prefix + suffix):
                os.remove(prefix + suffix)
        log = open(prefix + ".log", "w")
        jobs.append((stop, start(["vvp", "-n", binary, f"+stop={stop}", f"+out={prefix}"], log), log))

    deadline = time.monotonic() + timeout
    codes = {}
    try:
        for stop, process, log in jobs:
            codes[stop] = finish(process, deadline - time.monotonic(),
                                 f"simulation of stop {stop}, after {timeout:.0f} s,")
    finally:
        for _, process, log in jobs:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log.close()
    return codes


def read_bench_log(path):
    """The bench's lines, which must all be of its own forms."""
    lines, strange = [], []
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.rstrip("\n")
            if BENCH_LINE.match(text):
                lines.append(text)
            elif text.strip():
                strange.append(text)
    return lines, strange


def read_flops(path, count):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        text = handle.read().strip()
    if len(text) != count or not re.fullmatch(r"[01xzXZ]*", text):
        raise Failure(f"{path}: {len(text)} values for {count} flops, or not all of 0, 1, x and z")
    return text.lower()


def read_srams(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    words = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SRAM_LINE.match(line.strip())
            if not match:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
            words[(match[1], int(match[2]))] = match[3].lower()
    return words


def read_shift(path, cycles):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in lines):
        raise Failure(f"{path}: {len(lines)} of {cycles} clean lines")
    return lines


# ============================================================================
# Decoding
# ============================================================================

def decode(chains, lines):
    """Cell values from the scan_out stream, with the chain file alone.

    The cell listed last sits next to scan_out, so its bit is on the pin
    before the first shift edge, and cell p of a chain of length L leaves
    after L - 1 - p edges."""
    values, problems = {}, []
    for chain in chains:
        column = 7 - chain["out_bit"]
        seen = "".join(line[column] for line in lines)
        length = chain["length"]
        for position, cell in enumerate(chain["cells"]):
            values[cell] = (seen[length - 1 - position], chain, position)
        wanted = format(marker(chain), f"0{MARKER_BITS}b")
        got = seen[length:length + MARKER_BITS]
        if got != wanted:
            found = seen.find(wanted)
            where = f"it leaves after {found} bits" if found >= 0 else "it never leaves"
            problems.append(f"chain {chain['index']}: {got} follows the {length} cells of the chain "
                            f"file instead of the marker {wanted}, {where}")
    return values, problems


def register(values, name):
    """A register of the dump by its RTL name, as an integer, or None."""
    pattern = re.compile(rf"{re.escape(name)}(?:\[(\d+)\])?\$")
    bits = {}
    for cell, (value, _, _) in values.items():
        match = pattern.match(cell)
        if match and value in "01":
            bits[int(match[1] or 0)] = int(value)
    if not bits:
        return None
    return sum(bit << position for position, bit in bits.items())


def evidence(stop, values, bench):
    """What the dump shows of the claimed state, and whether it holds."""
    shown, problems = [], []

    def need(name):
        value = register(values, name)
        if value is None:
            problems.append(f"stop {stop}: the dump holds no register {name}")
        return value

    if stop == "a":
        used = need("u_record_fifo/used")
        open_labels = need("u_labeler/u_union_table/open")
        valid = need("u_record_fifo/m_rec_tvalid")
        if None not in (used, open_labels, valid):
            labels = bin(open_labels).count("1")
            shown.append(f"records queued (u_record_fifo/used) {used}, m_rec_tvalid {valid}, "
                         f"labels open (u_labeler/u_union_table/open) {labels}")
            if used < 2 or labels < 1 or valid != 1:
                problems.append(f"stop {stop}: {used} records queued and {labels} labels open")
    elif stop == "b":
        request = need("u_regs/commit_req")
        pix_sync = need("u_pix_commit/u_req_sync/stage1")
        ras_sync = need("u_ras_commit/u_req_sync/stage1")
        pix_ack = need("u_pix_commit/commit_ack")
        ras_ack = need("u_ras_commit/commit_ack")
        acked = need("u_regs/u_ack_sync/q")
        if None not in (request, pix_sync, ras_sync, pix_ack, ras_ack, acked):
            seen = (acked >> 2) & 3
            shown.append(f"commit_req {request}, request first stage pix {pix_sync} ras {ras_sync}, "
                         f"commit_ack pix {pix_ack} ras {ras_ack}, acknowledges seen by pclk "
                         f"{seen >> 1}{seen & 1}")
            if request != 1 or seen == 3:
                problems.append(f"stop {stop}: commit_req {request} with acknowledges {seen:02b} "
                                f"seen, which is no commit in flight")
    else:
        pins = [PINS_LINE.match(line) for line in bench]
        pins = [match for match in pins if match]
        first = need("u_pix_rst_sync/stage1")
        second = need("u_pix_rst_sync/stage2")
        if not pins:
            problems.append(f"stop {stop}: the bench gave no reset pin levels")
        elif None not in (first, second):
            shown.append(f"pix_rst_n {pins[0][1]}, ras_rst_n {pins[0][2]}, presetn {pins[0][3]}, "
                         f"pixel reset synchronizer {first}{second}")
            if pins[0][1] != "0" or second != 0:
                problems.append(f"stop {stop}: pix_rst_n {pins[0][1]} and synchronizer "
                                f"{first}{second}, so the pixel domain is not in reset")
    return shown, problems


# ============================================================================
# One stop point
# ============================================================================

def judge(stop, work, chains, flops, clocks, resets, cycles):
    prefix = os.path.join(work, f"stop_{stop}")
    problems = []
    lines, strange = read_bench_log(prefix + ".log")
    for text in strange[:SHOWN]:
        problems.append(f"stop {stop}: unexpected simulation output '{text[:120]}'")
    if len(strange) > SHOWN:
        problems.append(f"stop {stop}: {len(strange)} unexpected lines in all in {prefix}.log")
    for text in lines:
        if text.startswith("FAIL "):
            problems.append(f"stop {stop}: bench: {text[5:]}")
        elif not text.startswith("DONE "):
            print(f"NOTE stop {stop}: {text.removeprefix('NOTE ')}")
    done = [DONE_LINE.match(text) for text in lines]
    done = [match for match in done if match]
    if not done:
        problems.append(f"stop {stop}: the simulation ended before its last check")

    names = [name for name, _ in flops]
    before = read_flops(prefix + "_flops_before.txt", len(flops))
    after = read_flops(prefix + "_flops_after.txt", len(flops))
    recorded = dict(zip(names, before))
    values, marker_problems = decode(chains, read_shift(prefix + "_shift.txt", cycles))
    problems += [f"stop {stop}: {text}" for text in marker_problems]

    # Every flop once, with a known value equal to the flop's
    missing = [name for name in names if name not in values]
    extra = [cell for cell in values if cell not in recorded]
    wrong, unknown = [], []
    for cell, (value, chain, position) in values.items():
        if cell not in recorded:
            continue
        held = recorded[cell]
        if held not in "01" or value not in "01":
            unknown.append(f"chain {chain['index']} cell {position} {cell}: flop {held}, dump {value}")
        elif held != value:
            wrong.append(f"chain {chain['index']} cell {position} {cell}: flop {held}, dump {value}")
    for one, many, items in (("flop in no chain", "flops in no chain", missing),
                             ("chain cell that is no flop", "chain cells that are no flop", extra),
                             ("bit differs", "bits differ", wrong),
                             ("bit unknown", "bits unknown", unknown)):
        for item in items[:SHOWN]:
            problems.append(f"stop {stop}: {one}: {item}")
        if items:
            problems.append(f"stop {stop}: {len(items)} {many} in all")

    # Flops restored by the shift, SRAMs untouched
    restored = sum(1 for old, new in zip(before, after) if old != new)
    if restored:
        first = next(name for name, old, new in zip(names, before, after) if old != new)
        problems.append(f"stop {stop}: {restored} flops changed from entry to exit, "
                        f"the first {first}")
    words_before = read_srams(prefix + "_srams_before.txt")
    words_after = read_srams(prefix + "_srams_after.txt")
    changed = [key for key in words_before if words_after.get(key) != words_before[key]]
    if set(words_before) != set(words_after) or not words_before:
        problems.append(f"stop {stop}: the SRAM readouts before and after hold different words")
    for name, address in changed[:SHOWN]:
        problems.append(f"stop {stop}: SRAM {name} word {address} changed from "
                        f"{words_before[(name, address)]} to {words_after.get((name, address))}")
    if changed:
        problems.append(f"stop {stop}: {len(changed)} SRAM words changed in all")
    written = sum(1 for value in words_before.values() if re.fullmatch(r"[0-9a-f]{8}", value))
    macros = len({name for name, _ in words_before})

    # Evidence of the claimed state
    ones = {clock: [0, 0] for clock in clocks.values()}
    reset = {clock: [0, 0] for clock in clocks.values()}
    for name, value in recorded.items():
        if name in clocks:
            ones[clocks[name]][0] += value == "1"
            ones[clocks[name]][1] += 1
        if name in clocks and name in resets:
            reset[clocks[name]][0] += value == resets[name]
            reset[clocks[name]][1] += 1
    for label, counts in (("flops at 1", ones), ("flops with a reset at their reset value", reset)):
        domains = ", ".join(f"{clock} {count} of {total}" for clock, (count, total) in counts.items())
        print(f"NOTE stop {stop}: {label}: {domains}")
    shown, claim_problems = evidence(stop, values, lines)
    held, total = reset.get("pix_clk", (0, 0))
    if stop == "c" and (held != total or not total):
        claim_problems.append(f"stop {stop}: {held} of {total} pix_clk flops with a reset are at "
                              f"their reset value")
    for text in shown:
        print(f"NOTE stop {stop}: {text}")
    problems += claim_problems

    for problem in problems:
        fail(problem)
    compared = len(values) - len(extra)
    if not problems:
        print(f"PASS stop {stop} ({STOPS[stop]}): {len(chains)} chains, {compared} bits decoded, "
              f"all known and equal to the flops, markers in place, every flop restored at exit")
        print(f"PASS stop {stop}: {len(words_before)} words of {macros} SRAMs ({written} written) "
              f"unchanged from entry to exit")
        print(f"PASS stop {stop}: functional clocks restarted, bench checks after the restart "
              f"passed at {done[0][4]} us")
    return compared, not problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="State dump through the scan chains of the netlist")
    parser.add_argument("--odb", required=True, help="scan-stitched placed or routed database")
    parser.add_argument("--chains", help="chain definition file (default: beside the database)")
    parser.add_argument("--out", required=True, help="folder for the netlist and simulation")
    parser.add_argument("--stops", default="abc", help="stop points to run, of a, b and c")
    parser.add_argument("--swap-cells", metavar="CHAIN,FIRST,SECOND",
                        help="decode with a copy of the chain file with two cells of a chain swapped")
    parser.add_argument("--timeout", type=float, default=600.0,
                        help="seconds for the compile and for the simulations")
    args = parser.parse_args()
    chains_path = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.txt")
    began = time.monotonic()

    try:
        for path in (args.odb, chains_path, BENCH):
            if not os.path.isfile(path):
                raise Failure(f"{path}: missing")
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        stops = list(dict.fromkeys(args.stops))
        if not stops or any(stop not in STOPS for stop in stops):
            raise Failure(f"--stops takes letters of {''.join(STOPS)}, not '{args.stops}'")
        os.makedirs(args.out, exist_ok=True)
        if args.swap_cells:
            chains_path = swap_cells(chains_path, args.swap_cells, args.out)

        chains = read_chains(chains_path)
        problems = check_chain_file(chains)
        if problems:
            raise Failure(f"{chains_path}: {problems[0]}")

        # Netlist flops, by the chain file's names and as the netlist spells them
        netlist, pins = write_netlist(os.path.abspath(args.odb), args.out, args.timeout)
        clashes = set(rename_clashes(netlist))
        instances, _, _ = read_netlist(netlist, pins)
        flops, srams, resets = [], [], {}
        for name, (master, _) in sorted(instances.items()):
            if SCAN_FLOP.search(master) or PLAIN_FLOP.search(master):
                original = name[:-len("_cell")] if name.endswith("_cell") and \
                    name[:-len("_cell")] in clashes else name
                flops.append((original, name))
                for pattern, value in RESET_VALUES:
                    if pattern.search(master):
                        resets[original] = value
            elif master in SRAM_DEPTH:
                srams.append((name, SRAM_DEPTH[master]))
        if not flops or len(srams) != 8:
            raise Failure(f"{netlist}: {len(flops)} flops and {len(srams)} SRAMs")
        clocks = {cell: chain["clock"] for chain in chains for cell in chain["cells"]}

        cycles = max(chain["length"] for chain in chains) + MARKER_BITS
        include = os.path.join(args.out, "state_dump_cells.svh")
        write_include(include, chains, flops, srams, cycles)
        print(f"NOTE {len(flops)} flops and {len(srams)} SRAMs in the netlist, {len(chains)} chains "
              f"of {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} cells, "
              f"{cycles} shift clocks a dump")

        binary = compile_bench(args.out, netlist, args.timeout, top="state_dump_tb", bench=BENCH,
                               include=args.out)
        compiled = time.monotonic()
        codes = simulate(args.out, binary, stops, args.timeout)
        print(f"NOTE compile {compiled - began:.0f} s, {len(stops)} simulations side by side "
              f"{time.monotonic() - compiled:.0f} s")
        for stop, code in codes.items():
            if code != 0:
                raise Failure(f"simulation of stop {stop} ended with code {code}, "
                              f"see {os.path.join(args.out, f'stop_{stop}.log')}")

        passed, compared = [], 0
        for stop in stops:
            bits, good = judge(stop, args.out, chains, flops, clocks, resets, cycles)
            compared += bits
            if good:
                passed.append(stop)
    except (Failure, OSError, ValueError) as error:
        fail(error)
        print(f"FAIL state dump: stopped after {time.monotonic() - began:.0f} s")
        return 1

    seconds = time.monotonic() - began
    if len(passed) != len(stops):
        failed = ", ".join(stop for stop in stops if stop not in passed)
        print(f"FAIL state dump: stop {failed} failed, {len(passed)} of {len(stops)} passed, "
              f"{seconds:.0f} s")
        return 1
    print(f"PASS state dump: {len(stops)} stops, {compared} bits decoded with {chains_path}, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"state_dump.py crashed: {type(error).__name__}: {error}")
        print("FAIL state dump: crashed")
        sys.exit(1)
