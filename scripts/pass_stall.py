#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import queue_model

BUILD = os.path.join(ROOT, "build", "pass_stall")
BINARY = os.path.join(BUILD, "obj", "pass_stall")

# keys, elements, scatter pass measured, name in the queue model
CASES = [
    ("index4", 4096, 1, "quads"),
    ("index4", 32768, 1, "quads"),
    ("index4", 1 << 20, 1, "quads"),
    ("mod257_256", 1 << 20, 1, "period257"),
    ("mod255", 1 << 20, 1, "period255"),
    ("mod256", 1 << 24, 1, "periodic"),
    ("mod257", 1 << 20, 2, None),
]
PASS_LINE = re.compile(r"PASS \d+ +scatter .* cycles (\d+) stalled (\d+)")


def build(threads):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = ["tb/asap7_clock_cells.sv", "models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv"]
    sources += design["files"] + ["scripts/pass_stall.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-O3", "-j", str(threads), "--top-module", "pass_stall_tb",
               "-Mdir", os.path.join(BUILD, "obj"), "-o", "pass_stall"]
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        subprocess.run(command + [os.path.join(ROOT, path) for path in sources], check=True, cwd=BUILD,
                       stdout=log, stderr=subprocess.STDOUT)


def rtl(keys, rows, scatters):
    began = time.time()
    log = os.path.join(BUILD, f"{keys}_{rows}.log")
    with open(log, "w") as handle:
        subprocess.run([BINARY, f"+keys={keys}", f"+rows={rows}", f"+scatters={scatters}"], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=BUILD)
    with open(log) as handle:
        text = handle.read()
    found = PASS_LINE.findall(text)
    if len(found) != scatters or "ERROR" in text:
        return None, time.time() - began
    cycles, stalled = (int(figure) for figure in found[-1])
    return (stalled, cycles), time.time() - began


def model(name, rows):
    settings = (queue_model.FIFO_DEPTH, queue_model.SPILL_ABOVE, queue_model.REFILL_BELOW, queue_model.SPILL_ROWS)
    result = queue_model.run_case(name, rows, True, 0, 0, settings)
    return result["stalls"], result["pass_cycles"]


def share(figures):
    return f"{100.0 * figures[0] / figures[1]:.3f}% ({figures[0]} of {figures[1]})" if figures else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--max-rows", type=int, default=1 << 24)
    args = parser.parse_args()

    build(args.threads)
    cases = [case for case in CASES if case[1] <= args.max_rows]
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        runs = list(pool.map(lambda case: rtl(*case[:3]), cases))

    failures = 0
    print(f"{'keys':11} {'elements':>8}  {'RTL, stalled cycles':30} {'queue model':30} RTL seconds")
    for (keys, rows, _, name), (measured, seconds) in zip(cases, runs):
        failures += measured is None
        modelled = model(name, rows) if name else None
        print(f"{keys:11} {rows:8}  {share(measured) if measured else 'FAIL':30} {share(modelled):30} {seconds:.0f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
