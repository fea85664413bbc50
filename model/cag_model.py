# ============================================================================
# cag_model.py : reference model of the care-area engine
# ============================================================================

import json
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Geometry and limits
# ----------------------------------------------------------------------------

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cag_pkg.sv")


def package_value(name, path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise ValueError("%s not found in %s" % (name, path))
    return int(match.group(1))


# Label 0 is background, so the table holds one label fewer than its depth.
LABEL_DEPTH   = package_value("LABEL_DEPTH")
LABELS        = LABEL_DEPTH - 1

ROW_PIXELS    = 1024
ROW_BEATS     = 512
CELL_COLUMNS  = 512
RING_CELLS    = 32
COUNT_MAX     = 4095
HEIGHT_MAX    = 255
FIFO_RECORDS  = 128
RECT_SPAN     = 32
LOAD_WINDOW   = 16
LOAD_UPDATES  = 4800

COMPLETE = "complete"
UNDERRUN = "underrun"
EITHER   = "either"

# ----------------------------------------------------------------------------
# Rectangle beats
# ----------------------------------------------------------------------------


def rect_word(x_min, x_max, y_min, y_max, code, reserved=0):
    return ((reserved & 0xFF) << 56 | (code & 0xF) << 52 | (y_max & 0xFFFF) << 36
            | (y_min & 0xFFFF) << 20 | (x_max & 0x3FF) << 10 | (x_min & 0x3FF))


def rect_fields(word):
    return {
        "x_min":    word & 0x3FF,
        "x_max":    (word >> 10) & 0x3FF,
        "y_min":    (word >> 20) & 0xFFFF,
        "y_max":    (word >> 36) & 0xFFFF,
        "code":     (word >> 52) & 0xF,
        "reserved": (word >> 56) & 0xFF,
    }


def rect_error(word, swath_rows, previous_y_min):
    """Reason for rejecting a beat, or None when it is applied.

    previous_y_min is the y_min of the last applied rectangle of the swath.
    """
    f = rect_fields(word)
    if f["reserved"]:
        return "reserved"
    if f["x_min"] > f["x_max"]:
        return "x_order"
    if f["y_min"] > f["y_max"]:
        return "y_order"
    if f["y_max"] - f["y_min"] >= RECT_SPAN:
        return "span"
    if f["y_max"] >= swath_rows:
        return "bounds"
    if previous_y_min is not None and f["y_min"] < previous_y_min:
        return "sort"
    return None


def rect_updates(word):
    f = rect_fields(word)
    c0 = f["x_min"] // 2
    c1 = f["x_max"] // 2
    r0 = f["y_min"] // 2
    r1 = f["y_max"] // 2
    return (c1 // 8 - c0 // 8 + 1) * (r1 - r0 + 1)


def rect_cell_rows(word):
    f = rect_fields(word)
    return f["y_min"] // 2, f["y_max"] // 2

# ----------------------------------------------------------------------------
# Mask
# ----------------------------------------------------------------------------


class SwathMask:
    """Codes of one swath's cells, indexed [cell row][cell column]."""

    def __init__(self, swath_rows):
        self.swath_rows = swath_rows
        self.cells = [bytearray(CELL_COLUMNS) for _ in range((swath_rows + 1) // 2)]
        self.errors = []
        self.applied = []
        self.previous_y_min = None

    def offer(self, word):
        reason = rect_error(word, self.swath_rows, self.previous_y_min)
        if reason:
            self.errors.append((word, reason))
            return reason
        f = rect_fields(word)
        self.previous_y_min = f["y_min"]
        self.applied.append(word)
        for r in range(f["y_min"] // 2, f["y_max"] // 2 + 1):
            row = self.cells[r]
            for c in range(f["x_min"] // 2, f["x_max"] // 2 + 1):
                if f["code"] > row[c]:
                    row[c] = f["code"]
        return None

    def code(self, x, y):
        return self.cells[y // 2][x // 2]


def rasterize(words, swath_rows):
    mask = SwathMask(swath_rows)
    for word in words:
        mask.offer(word)
    return mask


def load_violations(words, swath_rows):
    """Windows of 16 cell rows whose applied rectangles need more than 4,800 updates."""
    mask = rasterize(words, swath_rows)
    per_row = defaultdict(int)
    for word in mask.applied:
        r0, r1 = rect_cell_rows(word)
        per_row[r0] += rect_updates(word)
    bad = []
    last = (swath_rows + 1) // 2
    for start in range(0, max(1, last - LOAD_WINDOW + 1)):
        total = sum(per_row[r] for r in range(start, start + LOAD_WINDOW))
        if total > LOAD_UPDATES:
            bad.append((start, total))
    return bad

# ----------------------------------------------------------------------------
# Gating
# ----------------------------------------------------------------------------


def is_defect(d, code, table):
    if code == 0:
        return False
    bright, dark = table[code - 1]
    return d >= bright or d <= -dark


def gate_row(pixels, mask, y, table):
    """Defect pixels of swath row y as {x: magnitude}."""
    out = {}
    for x, d in pixels.items():
        if is_defect(d, mask.code(x, y), table):
            out[x] = abs(d)
    return out

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def record_word(x_min, x_max, y_min, height, count, peak):
    return ((min(peak, 255) & 0xFF) << 56 | (min(count, COUNT_MAX) & 0xFFF) << 44
            | (min(height, HEIGHT_MAX) & 0xFF) << 36 | (y_min & 0xFFFF) << 20
            | (x_max & 0x3FF) << 10 | (x_min & 0x3FF))


def record_fields(word):
    return {
        "x_min":  word & 0x3FF,
        "x_max":  (word >> 10) & 0x3FF,
        "y_min":  (word >> 20) & 0xFFFF,
        "height": (word >> 36) & 0xFF,
        "count":  (word >> 44) & 0xFFF,
        "peak":   (word >> 56) & 0xFF,
    }


class Defect:
    def __init__(self, x, y, magnitude):
        self.x_min = x
        self.x_max = x
        self.y_min = y
        self.y_max = y
        self.count = 0
        self.peak = 0
        self.first = (y, x)
        self.add(x, y, magnitude)

    def add(self, x, y, magnitude):
        self.x_min = min(self.x_min, x)
        self.x_max = max(self.x_max, x)
        self.y_max = max(self.y_max, y)
        self.count += 1
        self.peak = max(self.peak, magnitude)

    def fold(self, other):
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.y_min = min(self.y_min, other.y_min)
        self.y_max = max(self.y_max, other.y_max)
        self.count += other.count
        self.peak = max(self.peak, other.peak)
        if other.first < self.first:
            self.first = other.first

    def word(self):
        return record_word(self.x_min, self.x_max, self.y_min,
                           self.y_max - self.y_min + 1, self.count, self.peak)

# ----------------------------------------------------------------------------
# Labeling
# ----------------------------------------------------------------------------


class Labeler:
    """Streaming 8-connected labeling with the label budget of the block.

    Rows are fed in stream order. Each row carries the stream index that
    groups the records closing at its end.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.parent = {}
        self.defects = {}
        self.previous = {}
        self.free = set(range(1, LABELS + 1))
        self.free_after = defaultdict(list)
        self.records = []
        self.label_ovfs = 0
        self.allocations = 0
        self.peak_in_use = 0

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def start_swath(self):
        self.previous = {}

    def row(self, defects, y, group):
        current = {}
        seen = set()
        for beat in range(ROW_BEATS):
            xs = [x for x in (2 * beat, 2 * beat + 1) if x in defects]
            if not xs:
                continue
            touched = set()
            for x in xs:
                if x - 1 in current:
                    touched.add(self.find(current[x - 1]))
                for dx in (-1, 0, 1):
                    if x + dx in self.previous:
                        touched.add(self.find(self.previous[x + dx]))
            if touched:
                roots = sorted(touched)
                winner = roots[0]
                for loser in roots[1:]:
                    self.parent[loser] = winner
                    self.defects[winner].fold(self.defects.pop(loser))
                    self.free_after[group + 1].append(loser)
                    seen.discard(loser)
            else:
                if not self.free:
                    self.label_ovfs += len(xs)
                    continue
                winner = min(self.free)
                self.free.discard(winner)
                self.parent[winner] = winner
                self.allocations += 1
                self.peak_in_use = max(self.peak_in_use, LABELS - len(self.free))
                self.defects[winner] = None
            for x in xs:
                current[x] = winner
                if self.defects[winner] is None:
                    self.defects[winner] = Defect(x, y, defects[x])
                else:
                    self.defects[winner].add(x, y, defects[x])
            seen.add(winner)
        for root in list(self.defects):
            if root not in seen:
                self.close(root, group)
        for due in [k for k in self.free_after if k <= group]:
            self.free.update(self.free_after.pop(due))
        self.previous = current

    def close(self, root, group):
        self.records.append((group, self.defects.pop(root)))
        self.free_after[group + 1].append(root)

    def end_swath(self, group):
        for root in list(self.defects):
            self.close(root, group)
        self.previous = {}

    def lose_open(self):
        """Pixel-domain reset: open defects vanish and every label is free."""
        records = self.records
        ovfs = self.label_ovfs
        peak = self.peak_in_use
        self.reset()
        self.records = records
        self.label_ovfs = ovfs
        self.peak_in_use = peak

# ----------------------------------------------------------------------------
# Row completeness
# ----------------------------------------------------------------------------


def cell_row_status(rects, g, decision_row, margin_rows=8):
    """Whether cell row g is complete when its first pixel row starts.

    rects is the swath's beat list as (word, offer_row), in stream order,
    where offer_row is the stream row whose start releases the beat (None
    for a beat offered ahead of the swath). decision_row is the stream row
    of g's first pixel row. A row is complete only when every beat up to
    the first one that starts below it has been offered at least
    margin_rows rows earlier. It is an underrun for certain when a beat
    that covers it is offered at or after the decision.
    """
    effective = None
    complete = True
    underrun = False
    settled = False
    for word, offer in rects:
        if offer is not None:
            effective = offer if effective is None else max(effective, offer)
        r0, r1 = rect_cell_rows(word)
        late = effective is not None and effective > decision_row - margin_rows
        if not settled:
            if late:
                complete = False
            if r0 > g:
                settled = True
        if r0 <= g <= r1 and effective is not None and effective >= decision_row:
            underrun = True
    if underrun:
        return UNDERRUN
    if complete:
        return COMPLETE
    return EITHER

# ----------------------------------------------------------------------------
# A pass of the ring
# ----------------------------------------------------------------------------


def simulate_pass(run, labeler, expected):
    """One ring pass: from a start to a stop, a reset or the end of the stimulus.

    run = {"swath_rows": S,
           "swaths": [{"rects": [[word, offer_row or None], ...],
                       "rows": [{"group": stream_row,
                                 "pixels": {x: d},
                                 "tables": [table] or [table_a, table_b]}]}],
           "stop": None or {"swath": i, "row": y, "beat": b},
           "reset": False}

    A stop keeps the pixels of row y before beat b and closes the open
    defects at the end of row y. Beat ROW_BEATS is a stop between rows,
    after the whole of row y, whose defects close when it takes effect and
    not with a later row.
    """
    swath_rows = run["swath_rows"]
    stop = run.get("stop")
    out = {"masks": [], "underruns": [0, 0], "rect_errs": 0, "defect_rows": []}
    for si, swath in enumerate(run["swaths"]):
        words = [w for w, _ in swath["rects"]]
        mask = rasterize(words, swath_rows)
        out["masks"].append(mask)
        out["rect_errs"] += len(mask.errors)
        labeler.start_swath()
        rows = swath["rows"]
        alt_pixels = {}
        images = []
        for y, row in enumerate(rows):
            if stop and si == stop["swath"] and y > stop["row"]:
                break
            status = row.get("status", COMPLETE)
            if y % 2 == 0:
                cell_status = status
            else:
                cell_status = rows[y - 1].get("status", COMPLETE)
            tables = row["tables"]
            pixels = {int(x): d for x, d in row["pixels"].items()}
            if stop and si == stop["swath"] and y == stop["row"]:
                pixels = {x: d for x, d in pixels.items() if x < 2 * stop["beat"]}
            gated = [gate_row(pixels, mask, y, t) for t in tables]
            if cell_status == UNDERRUN:
                gated = [{} for _ in tables]
                out["underruns"][0] += 1
                out["underruns"][1] += 1
            elif cell_status == EITHER:
                if any(gated):
                    raise ValueError("row %d of swath %d: defects where completeness is free" % (y, si))
                out["underruns"][1] += 1
            if len(gated) == 2:
                a, b = gated
                for x in a:
                    if x not in b:
                        alt_pixels[(y, x)] = 1
                for x in b:
                    if x not in a:
                        alt_pixels[(y, x)] = 2
                union = dict(a)
                union.update(b)
                images.append(union)
            else:
                images.append(gated[0])
        for y, image in enumerate(images):
            for x in image:
                if (y, x) in alt_pixels:
                    for dy in (-1, 0, 1):
                        if 0 <= y + dy < len(images):
                            for dx in (-1, 0, 1):
                                if (dx or dy) and x + dx in images[y + dy]:
                                    raise ValueError("alternative pixel (%d, %d) touches another" % (x, y))
        before = len(labeler.records)
        ovfs = labeler.label_ovfs
        for y, image in enumerate(images):
            labeler.row(image, y, rows[y]["group"])
        if alt_pixels and labeler.label_ovfs != ovfs:
            raise ValueError("label budget runs out in a row with two tables")
        last = len(images) - 1
        finished = last == swath_rows - 1 or (stop and si == stop["swath"])
        if run.get("reset") and si == len(run["swaths"]) - 1:
            labeler.lose_open()
        elif finished and last >= 0:
            labeler.end_swath(rows[last]["group"])
        for group, defect in labeler.records[before:]:
            alt = 0
            if defect.count == 1 and defect.first in alt_pixels:
                alt = alt_pixels[defect.first]
            expected.append((group, alt, defect.word()))
        out["defect_rows"].append(images)
        if stop and si == stop["swath"]:
            break
    return out


def simulate(stimulus):
    """Expected records and counters for a whole run.

    stimulus = {"passes": [pass, ...]} with passes as for simulate_pass. A
    pass whose "reset" is set ends in a pixel-domain reset, which also
    clears the pixel-side counters.
    """
    labeler = Labeler()
    records = []
    totals = {"UNDERRUNS": [0, 0], "LABEL_OVFS": 0, "RECT_ERRS": 0}
    passes = []
    for run in stimulus["passes"]:
        ovfs = labeler.label_ovfs
        result = simulate_pass(run, labeler, records)
        totals["UNDERRUNS"][0] += result["underruns"][0]
        totals["UNDERRUNS"][1] += result["underruns"][1]
        totals["LABEL_OVFS"] += labeler.label_ovfs - ovfs
        totals["RECT_ERRS"] += result["rect_errs"]
        if run.get("reset"):
            totals["UNDERRUNS"] = [0, 0]
            totals["LABEL_OVFS"] = 0
            labeler.label_ovfs = 0
        if run.get("ras_reset"):
            totals["RECT_ERRS"] = 0
        passes.append(result)
    records.sort(key=lambda r: r[0])
    return {"records": records, "counters": totals, "passes": passes,
            "peak_labels": labeler.peak_in_use}

# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------


def frame_errors(row_flags):
    """FRAME_ERRS from beats whose tuser[0] or tlast disagree with the count.

    row_flags holds, per row, the beats where tuser[0] and tlast are set.
    A beat counts once even when both disagree.
    """
    count = 0
    for user_beats, last_beats in row_flags:
        bad = set()
        for b in range(ROW_BEATS):
            if (b in user_beats) != (b == 0):
                bad.add(b)
            if (b in last_beats) != (b == ROW_BEATS - 1):
                bad.add(b)
        count += len(bad)
    return count

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(argv):
    if len(argv) != 2:
        print("usage: cag_model.py STIMULUS.json", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        stimulus = json.load(handle)
    result = simulate(stimulus)
    report = {
        "records": [{"group": g, "alt": a, "record": "%016x" % w, **record_fields(w)}
                    for g, a, w in result["records"]],
        "counters": result["counters"],
        "masks": [[[bytes(row).hex() for row in mask.cells] for mask in p["masks"]]
                  for p in result["passes"]],
        "defects": [[[{str(x): m for x, m in sorted(image.items())} for image in images]
                     for images in p["defect_rows"]] for p in result["passes"]],
    }
    json.dump(report, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
