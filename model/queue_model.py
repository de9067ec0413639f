#!/usr/bin/env python3
import argparse
import sys

import numpy as np

LANES = 4
BUCKETS = 256
LFSR_SEED = 0xACE1
LFSR_PERIOD = 65535
WALK_CYCLES = 128
PREFIX_CYCLES = 128

FIFO_DEPTH = 16
SPILL_ABOVE = 4
REFILL_BELOW = 3
SPILL_ROWS = 176

_rotation_table = []


def lfsr_rotations(beats):
    if not _rotation_table:
        table = np.empty(LFSR_PERIOD, dtype=np.int64)
        state = LFSR_SEED
        for step in range(LFSR_PERIOD):
            table[step] = state & 3
            feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
        if state != LFSR_SEED:
            raise RuntimeError("steering LFSR is not maximal length")
        _rotation_table.append(table)
    return np.resize(_rotation_table[0], beats)


def element_lanes(count, steering):
    beats = (count + 3) // 4
    position = np.arange(count, dtype=np.int64)
    element = position & 3
    if not steering:
        return element
    rotation = lfsr_rotations(beats)
    return (element + rotation[position >> 2]) & 3


def scatter_lines(buckets, lanes, start):
    # lane regions of one bucket lie in lane order, buckets ascending
    count = len(buckets)
    slot_key = buckets * LANES + lanes
    totals = np.bincount(slot_key, minlength=BUCKETS * LANES)
    region_start = start + np.concatenate(([0], np.cumsum(totals)[:-1]))

    order = np.argsort(slot_key, kind="stable")
    sorted_key = slot_key[order]
    first_of_key = np.searchsorted(sorted_key, sorted_key, side="left")
    rank = np.empty(count, dtype=np.int64)
    rank[order] = np.arange(count) - first_of_key
    pointer = region_start[slot_key] + rank

    # an element landing in slot 3 completes its line
    completes = (pointer & 3) == 3
    beats = (count + 3) // 4
    per_beat = np.bincount(np.arange(count) >> 2, weights=completes, minlength=beats).astype(np.int64)

    region_end = region_start + totals
    open_lines = int(np.count_nonzero((totals > 0) & ((region_end & 3) != 0)))
    return per_beat, open_lines


def simulate_queue(per_beat, depth, spill_above, refill_below, spill_rows):
    beats = len(per_beat)
    occupancy = 0
    spilled = 0
    refill_in_flight = 0
    registered = 0
    next_beat = 0
    stalls = 0
    cycles = 0
    written = 0
    peak_fifo = 0
    peak_spill = 0
    overflow = False
    last_accept = -1
    first_accept = None

    total_beats = int(per_beat.sum())
    cycle = 0
    while written < total_beats or next_beat < beats:
        start = occupancy
        arrivals = 0
        if next_beat < beats:
            # the whole radix path advances on a registered enable
            if registered <= depth - 4:
                arrivals = int(per_beat[next_beat])
                if first_accept is None:
                    first_accept = cycle
                last_accept = cycle
                next_beat += 1
            else:
                stalls += 1

        port = 1 if start > 0 else 0
        spill = 0
        refill = 0
        if start > spill_above and spilled < spill_rows:
            spill = 1
        elif start < refill_below and spilled > 0:
            refill = 1

        occupancy = start + arrivals - port - spill + refill_in_flight
        spilled += spill - refill
        written += port
        refill_in_flight = refill
        registered = occupancy + refill_in_flight
        if occupancy > depth:
            overflow = True
        peak_fifo = max(peak_fifo, occupancy)
        peak_spill = max(peak_spill, spilled)
        cycle += 1

    pass_cycles = last_accept - first_accept + 1
    return {
        "beats_in": beats,
        "pass_cycles": pass_cycles,
        "stalls": stalls,
        "stall_pct": 100.0 * stalls / pass_cycles,
        "peak_fifo": peak_fifo,
        "peak_spill": peak_spill,
        "drain": cycle - 1 - last_accept,
        "line_beats": total_beats,
        "overflow": overflow,
    }


def workload(name, count, seed):
    rng = np.random.default_rng(seed)
    index = np.arange(count, dtype=np.int64)
    if name == "uniform":
        keys = rng.integers(0, 1 << 32, size=count, dtype=np.int64)
        return (keys >> 24) & 0xFF
    if name == "periodic":
        return index % 256
    if name == "sorted":
        keys = np.sort(rng.integers(0, 1 << 32, size=count, dtype=np.int64))
        return (keys >> 24) & 0xFF
    if name == "equal":
        return np.full(count, 0x5A, dtype=np.int64)
    if name == "period8":
        return index % 8
    if name == "period255":
        return index % 255
    if name == "period257":
        return index % 257 % 256
    if name == "stride3":
        return (index * 3) % 256
    if name == "pairs":
        return (index // 2) % 256
    if name == "quads":
        return (index // 4) % 256
    raise ValueError(name)


def run_case(name, count, steering, start, seed, settings):
    buckets = workload(name, count, seed)
    lanes = element_lanes(count, steering)
    per_beat, open_lines = scatter_lines(buckets, lanes, start)
    result = simulate_queue(per_beat, *settings)
    result["open_lines"] = open_lines
    return result


def flush_gap(open_lines, drain, next_count):
    # spill drained, then the walk, then the flush during the next histogram pass
    walk_end = drain + WALK_CYCLES
    histogram_end = walk_end + (next_count + 3) // 4
    flush_end = walk_end + open_lines
    scatter_start = max(histogram_end + PREFIX_CYCLES, flush_end)
    return {
        "scatter_to_histogram": walk_end,
        "histogram_to_scatter": scatter_start - histogram_end,
        "flush_slack": histogram_end + PREFIX_CYCLES - flush_end,
        "covering_group": 4 * max(open_lines - PREFIX_CYCLES, 0),
    }


# cases held to the stall limit, then cases that are only reported
CASES = [
    ("uniform", 4096), ("uniform", 65536), ("uniform", 1 << 20),
    ("periodic", 4096), ("periodic", 65536), ("periodic", 1 << 20),
    ("sorted", 4096), ("sorted", 65536), ("sorted", 1 << 20),
    ("equal", 65536),
]
REPORTED = [
    ("period8", 1 << 20), ("period255", 1 << 20), ("period257", 1 << 20), ("stride3", 1 << 20),
    ("pairs", 4096), ("quads", 4096), ("quads", 1 << 20),
]
SEEDED = ("uniform", "sorted")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=FIFO_DEPTH)
    parser.add_argument("--spill-above", type=int, default=SPILL_ABOVE)
    parser.add_argument("--refill-below", type=int, default=REFILL_BELOW)
    parser.add_argument("--spill-rows", type=int, default=SPILL_ROWS)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--limit-pct", type=float, default=0.1)
    parser.add_argument("--no-steering", action="store_true")
    parser.add_argument("--compare", action="store_true", help="also run every case without lane steering")
    parser.add_argument("--reported", action="store_true", help="also run the cases outside the limit")
    parser.add_argument("--quick", action="store_true", help="skip groups above 64K elements")
    args = parser.parse_args(argv)

    if not 12 <= args.depth <= 16:
        print(f"FAIL fifo depth {args.depth} outside 12 to 16")
        return 1
    if not 0 < args.refill_below <= args.spill_above < args.depth - 4:
        print(f"FAIL thresholds spill above {args.spill_above} refill below {args.refill_below} "
              f"do not fit a {args.depth}-entry fifo")
        return 1
    if not 0 < args.spill_rows <= 256:
        print(f"FAIL {args.spill_rows} spill rows do not fit one 256-row macro")
        return 1

    settings = (args.depth, args.spill_above, args.refill_below, args.spill_rows)
    modes = [True, False] if args.compare else [not args.no_steering]
    cases = [(name, count, True) for name, count in CASES]
    if args.reported:
        cases += [(name, count, False) for name, count in REPORTED]

    print(f"fifo {args.depth}, spill above {args.spill_above}, refill below {args.refill_below}, "
          f"{args.spill_rows} spill rows")
    print(f"{'keys':9} {'elements':>8} {'steer':>5} {'start':>5} {'cycles':>7} {'stalls':>6} {'stall%':>7} "
          f"{'fifo':>4} {'spill':>5} {'drain':>5} {'open':>4}")
    failures = 0
    worst = {}
    for steering in modes:
        for name, count, held in cases:
            if args.quick and count > 65536:
                continue
            for seed in range(args.seeds if name in SEEDED else 1):
                for start in (0, 1, 3):
                    result = run_case(name, count, steering, start, seed, settings)
                    line = (f"{name:9} {count:8} {('on' if steering else 'off'):>5} {start:5} "
                            f"{result['pass_cycles']:7} {result['stalls']:6} {result['stall_pct']:7.4f} "
                            f"{result['peak_fifo']:4} {result['peak_spill']:5} {result['drain']:5} "
                            f"{result['open_lines']:4}")
                    if result["overflow"] or (held and steering and result["stall_pct"] > args.limit_pct):
                        failures += 1
                        line += "  FAIL"
                    elif not held:
                        line += "  reported"
                    print(line)
                    key = (name, count, steering)
                    if key not in worst:
                        worst[key] = {"open_lines": 0, "drain": 0}
                    for figure in ("open_lines", "drain"):
                        worst[key][figure] = max(worst[key][figure], result[figure])

    uniform = worst.get(("uniform", 4096, modes[0]))
    if uniform is not None:
        gap = flush_gap(uniform["open_lines"], uniform["drain"], 4096)
        print(f"flush after a uniform 4096 pass (worst case): {uniform['open_lines']} beats, "
              f"spill drain {uniform['drain']}, "
              f"scatter end to next histogram {gap['scatter_to_histogram']}, "
              f"histogram end to next scatter {gap['histogram_to_scatter']}, "
              f"flush slack {gap['flush_slack']}, "
              f"smallest next group that covers the flush {gap['covering_group']}")
        if gap["flush_slack"] < 0:
            failures += 1
            print("FAIL the flush outlasts the next histogram pass and prefix sum")

    if failures:
        print(f"FAIL {failures} case(s)")
        return 1
    print("PASS queue model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
