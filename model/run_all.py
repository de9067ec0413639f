#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plover_model
import queue_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_CASES = os.path.join(ROOT, "tests", "cases", "model_jobs.json")
SIBLING = 25


def chain_keys():
    # every level leaves 255 radix-sized siblings under a bucket-0 child, so the stack only grows
    rng = np.random.default_rng(11)
    column0 = []
    for level in range(4):
        shift = 24 - 8 * level
        for bucket in range(1, 256):
            low = rng.integers(0, 1 << shift, SIBLING) if shift else np.zeros(SIBLING, dtype=np.int64)
            column0.append((bucket << shift) | low)
    column0.append(np.zeros(256 * SIBLING, dtype=np.int64))
    column0 = np.concatenate(column0)
    siblings = len(column0) - 256 * SIBLING
    last = np.repeat(np.arange(256, dtype=np.int64) << 24, SIBLING)
    column1 = np.concatenate([rng.integers(0, 1 << 32, siblings), last])
    return np.stack([column0, column1])


def make_keys(spec):
    kind = spec["kind"]
    rows = spec.get("rows", 0)
    columns = spec.get("columns", 1)
    if kind == "explicit":
        return np.array(spec["keys"], dtype=np.int64).reshape(columns, -1)
    if kind == "random":
        rng = np.random.default_rng(spec["seed"])
        return rng.integers(0, 1 << spec.get("bits", 32), size=(columns, rows), dtype=np.int64)
    if kind == "equal":
        return np.full((columns, rows), spec.get("value", 0), dtype=np.int64)
    if kind == "periodic":
        rng = np.random.default_rng(spec.get("seed", 0))
        keys = rng.integers(0, 1 << 32, size=(columns, rows), dtype=np.int64)
        keys[0] = np.arange(rows) % spec.get("period", 256)
        return keys
    if kind == "distinct_top":
        return (np.arange(rows, dtype=np.int64) << 24).reshape(1, rows).repeat(columns, axis=0)
    if kind == "small_children":
        # rows 0 to 19 spread over digits 0x00 to 0x0A, rows 20 to 23 in digit 0x0B
        rng = np.random.default_rng(spec.get("seed", 0))
        index = np.arange(rows, dtype=np.int64)
        digit = np.where(index < 20, index % 11, 0x0B)
        column0 = (digit << 24) | (index << 8)
        column1 = rng.integers(0, 1 << 32, rows)
        return np.stack([column0, column1])
    if kind == "overflow_chain":
        return chain_keys()
    if kind == "no_keys":
        return np.zeros((columns, 0), dtype=np.int64)
    raise ValueError(f"unknown key kind {kind}")


def run_job(case):
    keys = make_keys(case["keys"])
    rows = case["keys"].get("rows") if case["keys"]["kind"] == "no_keys" else None
    job = plover_model.Job(keys, depth=case.get("depth", 16), rows=rows).run()
    job.check()
    return job, keys


def check_case(case):
    job, keys = run_job(case)
    summary = job.summary()
    problems = []
    for field, expected in case["expect"].items():
        if summary.get(field) != expected:
            problems.append(f"{field} {summary.get(field)} expected {expected}")

    # the result and the counters must not depend on timing
    if job.end == "SORTED" and job.rows:
        slow = plover_model.Job(keys, depth=job.depth, read_latency=211).run()
        slow.check()
        if not np.array_equal(slow.row_ids[plover_model.RESULT], job.row_ids[plover_model.RESULT]):
            problems.append("result changes with the reader latency")
        for field in ("passes", "sorter_groups"):
            if getattr(slow, field) != getattr(job, field):
                problems.append(f"{field} changes with the reader latency")
    return summary, problems


def check_random_jobs(count, seed):
    # random sizes, columns, key widths, DEPTH and reader latency; the result must not depend on the latency
    rng = np.random.default_rng(seed)
    failures = 0
    for trial in range(count):
        rows = int(rng.choice([rng.integers(0, 40), rng.integers(40, 600), rng.integers(600, 5000)]))
        columns = int(rng.integers(1, 5))
        depth = int(rng.integers(12, 25))
        bits = int(rng.choice([2, 4, 8, 12, 32]))
        keys = rng.integers(0, 1 << bits, size=(columns, rows), dtype=np.int64)
        if rng.random() < 0.3:
            keys = (keys << int(rng.choice([8, 16, 24]))) & 0xFFFFFFFF
        latency = int(rng.choice([1, 5, 32, 100, 400]))
        try:
            first = plover_model.Job(keys, depth=depth, read_latency=latency).run()
            first.check()
            second = plover_model.Job(keys, depth=depth, read_latency=37).run()
            second.check()
            same = (first.end == second.end == "SORTED"
                    and (first.passes, first.sorter_groups) == (second.passes, second.sorter_groups)
                    and np.array_equal(first.row_ids[plover_model.RESULT], second.row_ids[plover_model.RESULT]))
            if not same:
                raise plover_model.OrderingError("result or counts change with the reader latency")
        except plover_model.OrderingError as error:
            failures += 1
            print(f"FAIL random job {trial}: {rows} rows, {columns} columns, DEPTH {depth}, {bits}-bit keys, "
                  f"latency {latency}: {error}")
    print(f"{'FAIL' if failures else 'ok':4} {count} random jobs")
    return failures


def check_ordering_fault():
    # popping children before their writes are accepted must be caught
    case = {"keys": {"kind": "small_children", "rows": 24, "columns": 2}}
    job = plover_model.Job(make_keys(case["keys"]), pop_early=True)
    try:
        job.run()
        job.check()
    except plover_model.OrderingError as error:
        return f"caught: {error}"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=DEFAULT_CASES)
    parser.add_argument("--quick", action="store_true", help="queue model without the 1M-element groups")
    parser.add_argument("--random", type=int, default=60, help="random jobs to run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    failures = 0
    try:
        with open(args.cases) as handle:
            cases = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {args.cases}: {error}")
        return 1
    if not cases:
        print(f"FAIL no cases in {args.cases}")
        return 1

    for case in cases:
        started = time.time()
        try:
            summary, problems = check_case(case)
        except (plover_model.OrderingError, ValueError, KeyError) as error:
            summary, problems = {}, [f"{type(error).__name__}: {error}"]
        elapsed = time.time() - started
        status = "FAIL" if problems else "ok"
        figures = " ".join(f"{key} {summary[key]}" for key in ("end", "passes", "sorter_groups", "stack_peak",
                                                                  "cycles") if key in summary)
        print(f"{status:4} {case['name']:28} {figures}  ({elapsed:.1f} s)")
        for problem in problems:
            print(f"     {problem}")
        failures += bool(problems)

    failures += check_random_jobs(args.random, args.seed)

    caught = check_ordering_fault()
    if caught is None:
        print("FAIL ordering check did not catch an early pop")
        failures += 1
    else:
        print(f"ok   early pop {caught}")

    queue_arguments = ["--seeds", "2"] + (["--quick"] if args.quick else [])
    if queue_model.main(queue_arguments) != 0:
        failures += 1

    if failures:
        print(f"FAIL model: {failures} failure(s)")
        return 1
    print("PASS model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
