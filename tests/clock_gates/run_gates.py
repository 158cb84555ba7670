#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH_DIR = Path(__file__).resolve().parent
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

SRAM_SOURCES = [ROOT / "rtl" / name for name in (
    "lfib_clock_gate.sv", "lfib_sram_256x32.sv", "lfib_sram_256x34.sv", "lfib_sram_256x64.sv")]
SRAM_SOURCES += MODELS + [BENCH_DIR / "sram_gate_check.sv", BENCH_DIR / "sram_gate_bench.sv"]

BENCHES = {
    "sram_gate_bench": SRAM_SOURCES,
}

# name, bench, plusargs
RUNS = [
    ("lfib_sram_256x32", "sram_gate_bench", ["+wrapper=lfib_sram_256x32", "+verilator+seed+1"]),
    ("lfib_sram_256x34", "sram_gate_bench", ["+wrapper=lfib_sram_256x34", "+verilator+seed+2"]),
    ("lfib_sram_256x64", "sram_gate_bench", ["+wrapper=lfib_sram_256x64", "+verilator+seed+3"]),
]


def build(work, bench, sources):
    log = work / f"{bench}_build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench, "-j", "2",
               "--Mdir", str(work / f"{bench}_obj"), "-o", str(work / bench)]
    command += [str(source) for source in sources]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / bench).exists():
        print(f"{bench} build FAIL ({log})")
        return False
    return True


def run(work, name, bench, plusargs, stuck):
    mode = "stuck" if stuck else "normal"
    log = work / f"{name}_{mode}.log"
    command = [str(work / bench)] + plusargs + (["+stuck_enable"] if stuck else [])
    start = time.monotonic()
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=60)
        output = completed.stdout + completed.stderr
        status = completed.returncode
    except subprocess.TimeoutExpired:
        output = "timeout after 60 s\n"
        status = -1
    seconds = time.monotonic() - start
    log.write_text(output)

    # a run counts only when the bench finished and printed its verdict
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    results = [line.split()[1] for line in lines if line.startswith("RESULT ")]
    result = results[-1] if status == 0 and len(results) == 1 else "NONE"
    summary = next((line.split(": ", 1)[1] for line in lines if line.startswith(name + ": ")), "")
    expected = "FAIL" if stuck else "PASS"
    verdict = "ok" if result == expected else "UNEXPECTED"
    where = f"  ({log})" if verdict != "ok" else ""
    print(f"{name:17} {mode:6} {result:4} (expected {expected}) {verdict:10} {seconds:5.2f} s  {summary}{where}")
    return verdict == "ok"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "gate_enables"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    built = all([build(work, bench, sources) for bench, sources in BENCHES.items()])
    if not built:
        return 1

    passed = True
    for name, bench, plusargs in RUNS:
        for stuck in (False, True):
            passed &= run(work, name, bench, plusargs, stuck)

    print(f"gate enables {'PASS' if passed else 'FAIL'} in {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
