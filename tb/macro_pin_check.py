#!/usr/bin/env python3
"""Runs every bench run of design.json with tb/macro_pin_check.sv bound to each SRAM macro.

The bench itself may not reach inside the design, so the check on the macro input pins
is built here as a separate program. Usage: tb/macro_pin_check.py [OUTPUT_FOLDER]
"""
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
out = Path(sys.argv[1] if len(sys.argv) > 1 else root / "build" / "macro_pin_check").resolve()
out.mkdir(parents=True, exist_ok=True)
design = json.loads((root / "design.json").read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]

# the kit's models print every access unless VERBOSE is 0
models = []
for macro in design["macros"]:
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog" / f"{macro}.v"
    model = out / f"{macro}.v"
    model.write_text(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", kit.read_text()))
    models.append(str(model))

sources = models + ["tb/kit_cells.sv"] + design["files"] + bench["files"] + ["tb/macro_pin_check.sv"]
build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
         "--x-assign", "unique", "--top-module", bench["top"], "-j", "4", "--Mdir", str(out / "obj"),
         "-o", "bench", *sources]
with open(out / "build.log", "w") as log:
    if subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"FAIL build, see {out / 'build.log'}")


def run(arguments):
    name = arguments.replace("+", "").replace(" ", ",")
    log = out / f"run.{name}.log"
    argv = [str(out / "obj" / "bench"), "+verilator+seed+1", "+verilator+error+limit+20", *arguments.split(),
            f"+period_ns={period}"]
    try:
        done = subprocess.run(argv, cwd=root, capture_output=True, text=True, timeout=600)
        text = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired:
        text, code = "time-out after 600 s\n", -1
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in lines if "%Error" in line or "BENCH FAIL" in line]
    passed = code == 0 and not errors and lines and lines[-1] == "BENCH PASS"
    return name, passed, errors[0] if errors else (lines[-1] if lines else "no output")


with concurrent.futures.ThreadPoolExecutor(4) as pool:
    results = list(pool.map(run, bench["plusargs"]))
for name, passed, line in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + ("" if passed else f"  {line}"))
sys.exit(0 if all(passed for _, passed, _ in results) else 1)
