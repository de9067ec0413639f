#!/usr/bin/env python3
# usage: check_scan_shift.py NETLIST CHAINS WORK_DIR PLATFORM_DIR

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

THREADS = 4


def fail(message):
    print(f"check_scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log in {log})")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode} (log in {log})")


if len(sys.argv) != 5:
    fail("usage: check_scan_shift.py NETLIST CHAINS WORK_DIR PLATFORM_DIR")
netlist, chains_file, work, platform = (Path(argument).resolve() for argument in sys.argv[1:])
root = Path(__file__).resolve().parent.parent
for path in (netlist, chains_file):
    if not path.is_file():
        fail(f"{path} missing")
for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
work.mkdir(parents=True, exist_ok=True)

# chain record
lengths = {}
members = {}
current = None
for number, line in enumerate(chains_file.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
    if match:
        index, length, port_in, port_out = int(match[1]), int(match[3]), int(match[4]), int(match[5])
        if index != port_in or index != port_out:
            fail(f"line {number} of {chains_file.name} joins scan_in[{port_in}] to scan_out[{port_out}]")
        lengths[index] = length
        members[index] = 0
        current = index
    elif line.startswith("  ") and current is not None:
        members[current] += 1
    else:
        fail(f"line {number} of {chains_file.name} not understood: {line}")
if sorted(lengths) != list(range(8)):
    fail(f"the record has chains {sorted(lengths)}, 0 to 7 expected")
for index, length in lengths.items():
    if members[index] != length:
        fail(f"chain {index} is recorded with {length} flops but lists {members[index]}")

# cell models
# Functions come from the kit's Liberty. The clock gate has no function there, so it gets a
# latch model, and cells without logic get empty modules.
text = netlist.read_text()
used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.MULTILINE)) - {"module", "assign", "wire", "input", "output"}
library = platform / "lib" / "NLDM"
liberty = sorted(library.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
liberty = [path for path in liberty if "SRAM" not in path.name and "FAKE" not in path.name]
if not liberty:
    fail(f"no Liberty files in {library}")
cells = work / "cells.v"
script = work / "cells.ys"
script.write_text("".join(f"read_liberty -ignore_miss_func -overwrite {path}\n" for path in liberty)
                  + f"write_verilog -noattr {cells}\n")
run(["yosys", "-q", "-s", str(script)], work / "cells.log", 600)
defined = set(re.findall(r"^module (\w+)", cells.read_text(), re.MULTILINE))
models = [root / "models" / "fakeram_256x64.sv", root / "models" / "fakeregfile_128x64.sv"]
defined |= {"fakeram_256x64", "fakeregfile_128x64"}

extra = []
for name in sorted(used - defined - {"plover_rsu"}):
    if name.startswith("ICG"):
        extra.append(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    elif re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp5)", name):
        extra.append(f"module {name} ();\nendmodule\n")
    else:
        fail(f"no model for cell {name}")
(work / "extra_cells.v").write_text("".join(extra))

# build
bench = root / "tb" / "plover_rsu_scan_tb.sv"
objects = work / "obj"
command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
           "--top-module", "plover_rsu_scan_tb", "--Mdir", str(objects),
           "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
           str(bench), str(netlist), str(cells), str(work / "extra_cells.v"), *map(str, models)]
run(command, work / "verilator.log", 3600)

# shift
arguments = [f"+length{index}={length}" for index, length in sorted(lengths.items())]
log = work / "shift.log"
run([str(objects / "Vplover_rsu_scan_tb"), *arguments], log, 1800)
lines = [line for line in log.read_text().splitlines() if line.startswith("scan_shift:")]
for line in lines:
    print(line)
if not lines or lines[-1] != "scan_shift: PASS, 8 chains" or any("FAIL" in line for line in lines):
    fail(f"see {log}")
print("check_scan_shift: PASS")
