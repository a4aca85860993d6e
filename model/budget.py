"""Stripe schedule of the frame control, cycle by cycle at the row level.

python3 -m model.budget prints the stripe cycle budget for LANES = 1 to 3,
and for 4 to 6 to show where the schedule stops fitting.
"""

import argparse
import sys
from dataclasses import dataclass

from .frame_model import STRIPE_ROWS, last_beat_distance

CADENCE = 4             # cycles per column of a mover job
WRITEBACK_DELAY = 1028  # last row start of a stripe to its write-back start
ROW_CYCLES = 1024       # row start to done, upper bound
SWEEP_CYCLES = 255 + 5  # sweep start to group_ready: 255 addresses, 4-edge read, accumulate
HANDOFF_CYCLES = 64     # one row's syndromes over the byte-wide bus
ROW_INTERVAL = 512
COLUMNS = 255
GROUP_ROWS = 4


def scheduled_offset(row, lanes):
    return row * ROW_INTERVAL // lanes


@dataclass
class Schedule:
    lanes: int
    rows: int
    latency: int
    track_fill: bool
    start: list
    loaded: list
    slack: list
    writeback: list
    fill_done: dict
    sweep_start: list
    sweep_wait: list
    delayed_rows: list
    mover_overlap: list


def fill_time(job_start, column, latency):
    """Cycle at which both beats of a fill column are written in the tile."""
    return job_start + CADENCE * column + CADENCE + latency


def simulate(lanes, rows=1024, latency=64, track_fill=False, fill_delay=0):
    """Row-level schedule of one frame with no back-pressure.

    track_fill=False starts a sweep only once its whole stripe is in the tile,
    as the specification's budget does. True lets the sweep run behind the
    fill, reading column c no earlier than the cycle it is filled. fill_delay
    makes every fill column arrive that much later.
    """
    stripes = rows // STRIPE_ROWS
    groups = rows // GROUP_ROWS
    start = [0] * rows
    loaded = [0] * rows
    slack = [0] * rows
    delayed = []
    job_start = {-2: 0, -1: CADENCE * COLUMNS}
    writeback = [None] * stripes
    sweep_start = [0] * groups
    sweep_wait = [0] * groups
    handoff_end = 0
    empty = 0

    def stripe_ready(stripe):
        done = fill_time(job_start[stripe - 2], COLUMNS - 1, latency) + fill_delay
        if track_fill:
            return done - (COLUMNS - 1)
        return done

    for group in range(groups):
        stripe = group * GROUP_ROWS // STRIPE_ROWS
        if stripe - 2 not in job_start:
            # the fill of this stripe rides on the write-back of stripe - 2,
            # whose last row has started by now
            last = STRIPE_ROWS * (stripe - 2) + STRIPE_ROWS - 1
            job_start[stripe - 2] = start[last] + WRITEBACK_DELAY
        ready = stripe_ready(stripe)
        sweep_start[group] = max(empty, ready)
        sweep_wait[group] = max(0, empty - ready)
        group_ready = sweep_start[group] + SWEEP_CYCLES

        for row in range(group * GROUP_ROWS, group * GROUP_ROWS + GROUP_ROWS):
            buffer_free = start[row - lanes] if row >= lanes else 0
            handoff = max(group_ready, handoff_end, buffer_free)
            handoff_end = handoff + HANDOFF_CYCLES
            loaded[row] = handoff_end
            if row == 0:
                start[row] = loaded[row]
                continue
            due = (start[row - 1] + scheduled_offset(row, lanes)
                   - scheduled_offset(row - 1, lanes))
            slack[row] = due - loaded[row]
            if loaded[row] > due:
                delayed.append((row, loaded[row] - due))
            start[row] = max(due, loaded[row])
        empty = handoff_end

        # write-back job of a stripe once its last row has started
        last_row = group * GROUP_ROWS + GROUP_ROWS - 1
        if (last_row + 1) % STRIPE_ROWS == 0:
            k = last_row // STRIPE_ROWS
            writeback[k] = start[last_row] + WRITEBACK_DELAY
            job_start.setdefault(k, writeback[k])

    fill_done = {job + 2: fill_time(t, COLUMNS - 1, latency)
                 for job, t in job_start.items() if job + 2 < stripes}
    overlap = []
    for k in range(1, stripes):
        # the previous job must have issued its last column
        if writeback[k] < writeback[k - 1] + CADENCE * COLUMNS:
            overlap.append(k)
    return Schedule(lanes, rows, latency, track_fill, start, loaded, slack,
                    writeback, fill_done, sweep_start, sweep_wait, delayed,
                    overlap)


def reads_in_flight(latency=64, limit=None):
    """Read traffic of one fill job: the data read of column c at slot 4c, its
    flag read a cycle later, and the beats one a cycle in order, the first
    latency cycles after the AR. Returns the most reads outstanding at once
    and how much later the last beat comes than without a limit."""
    issue, retire = [], []
    beat_free = 0
    for column in range(COLUMNS):
        for offset, beats in ((0, 2), (1, 1)):
            slot = CADENCE * column + offset
            if limit and len(issue) >= limit:
                slot = max(slot, retire[len(issue) - limit] + 1)
            first = max(slot + latency, beat_free)
            beat_free = first + beats
            issue.append(slot)
            retire.append(first + beats - 1)
    peak = 0
    for n, start in enumerate(issue):
        peak = max(peak, sum(1 for m in range(n + 1) if retire[m] >= start))
    ideal = CADENCE * (COLUMNS - 1) + latency + 2
    return peak, retire[-1] - ideal


def worst_bank_accesses(pad=0, erasures=64):
    """Accesses of the busiest bank in one stripe period: sweeps, write-back
    reads, correction read-modify-writes with every erasure in that bank's
    columns as far as possible, and fill writes."""
    columns_in_bank = (COLUMNS + 7) // 8
    sweep = STRIPE_ROWS // GROUP_ROWS * columns_in_bank
    written = 191 - pad
    writeback = (written + 7) // 8 * GROUP_ROWS
    corrections = STRIPE_ROWS * min(erasures, columns_in_bank) * 2
    fill = columns_in_bank * GROUP_ROWS
    return sweep + writeback + corrections + fill


def fill_margin(lanes, rows=1024, latency=64, track_fill=False, limit=1 << 15):
    """How much later every fill may complete before a row after row 0 is
    delayed, or None if rows are delayed already."""
    def fits(extra):
        return not simulate(lanes, rows, latency, track_fill, extra).delayed_rows
    if not fits(0):
        return None
    low, high = 0, limit
    while low < high:
        middle = (low + high + 1) // 2
        if fits(middle):
            low = middle
        else:
            high = middle - 1
    return low


def summarize(lanes, latency=64, rows=1024):
    plain = simulate(lanes, rows, latency)
    tracked = simulate(lanes, rows, latency, track_fill=True)
    stripes = rows // STRIPE_ROWS
    periods = [plain.writeback[k + 1] - plain.writeback[k]
               for k in range(2, stripes - 1)]
    formula_ok = all(plain.writeback[k + 1] - plain.writeback[k]
                     == last_beat_distance(k, lanes)
                     for k in range(2, stripes - 1))

    # steady state: the first row of stripe k + 2 against the write-back of k
    heads = range(2, stripes - 2)
    first_rows = [STRIPE_ROWS * (k + 2) for k in heads]
    fill_after_writeback = max(plain.fill_done[k + 2] - plain.writeback[k]
                               for k in heads)
    head_slack = min(plain.slack[r] for r in first_rows)
    wait = max(plain.sweep_wait[r // GROUP_ROWS] for r in first_rows)
    row_slack = min(plain.slack[1:])
    return {
        "lanes": lanes,
        "period": "/".join(str(p) for p in sorted(set(periods))),
        "done_to_writeback": WRITEBACK_DELAY - ROW_CYCLES,
        "writeback": CADENCE * COLUMNS,
        "fill": fill_after_writeback,
        "sweep": SWEEP_CYCLES + HANDOFF_CYCLES,
        "sweep_wait": wait,
        "head_slack": head_slack,
        "margin": fill_margin(lanes, rows, latency),
        "margin_tracked": fill_margin(lanes, rows, latency, track_fill=True),
        "row_slack": row_slack,
        "formula_ok": formula_ok,
        "delayed": plain.delayed_rows,
        "overlap": plain.mover_overlap,
        "bank": worst_bank_accesses(),
        "in_flight": reads_in_flight(latency)[0],
        "throttle": reads_in_flight(latency, limit=32)[1],
        "fits": not plain.delayed_rows and not plain.mover_overlap and formula_ok,
    }


COLUMNS_OUT = [
    ("lanes", "LANES"),
    ("period", "period"),
    ("done_to_writeback", "done>wb"),
    ("writeback", "wb+refill"),
    ("fill", "refill in tile"),
    ("sweep", "sweep+handoff"),
    ("sweep_wait", "unit wait"),
    ("head_slack", "row 16(k+2) slack"),
    ("margin", "fill margin"),
    ("margin_tracked", "tracked"),
    ("row_slack", "min row slack"),
    ("bank", "worst bank"),
    ("in_flight", "reads out"),
    ("throttle", "at 32"),
    ("fits", "fits"),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--latency", type=int, default=64)
    parser.add_argument("--rows", type=int, default=1024)
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4, 5, 6])
    args = parser.parse_args(argv)

    results = [summarize(lanes, args.latency, args.rows) for lanes in args.lanes]
    print("Stripe budget, read latency %d, %d rows, 64 erasures a row, "
          "cycles from the write-back start of stripe k" % (args.latency, args.rows))
    header = [title for _, title in COLUMNS_OUT]
    table = [[str(result[key]) for key, _ in COLUMNS_OUT] for result in results]
    widths = [max(len(h), *(len(row[i]) for row in table)) for i, h in enumerate(header)]
    print("  ".join(h.rjust(w) for h, w in zip(header, widths)))
    for row in table:
        print("  ".join(v.rjust(w) for v, w in zip(row, widths)))
    print()
    print()
    print("done>wb is the last row done to the write-back start. sweep+handoff "
          "runs from the refill in the tile to the syndromes of row 16(k+2) "
          "loaded, when the syndrome unit is empty. unit wait is how long the "
          "sweep waits for the unit to hand off stripe k+1. row 16(k+2) slack "
          "is its syndromes loaded to its scheduled start. fill margin is "
          "how much later the refill may complete before any row is delayed, and "
          "tracked the same if the sweep runs behind the fill. worst bank is "
          "the accesses of the busiest bank in a stripe period. reads out is "
          "the most reads outstanding in a fill without a limit, and at 32 how "
          "much later the last fill beat comes with the limit of 32.")
    status = 0
    for result in results:
        if not result["fits"]:
            first = result["delayed"][:1]
            print("LANES=%d does not fit: %d rows delayed%s%s" % (
                result["lanes"], len(result["delayed"]),
                ", first row %d by %d cycles" % first[0] if first else "",
                ", mover jobs overlap" if result["overlap"] else ""))
            if result["lanes"] <= 3:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
