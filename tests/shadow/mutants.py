#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RUN = ROOT / "tests" / "shadow" / "run.sh"
SEQUENCER = "lfib_update_sequencer.sv"

# name, bank instance, write data signal, width, bit, stuck value
NAMED = [
    ("descriptor_bank0_bit18_stuck0", "u_descriptor_bank0", "descriptor_write_data", 32, 18, 0),
    ("member_bank2_bit61_stuck0", "u_member_bank2", "member_write_data", 64, 61, 0),
    ("member_bank1_bit5_stuck1", "u_member_bank1", "member_write_data", 64, 5, 1),
    ("range_bank_bit9_stuck0", "u_range_bank", "range_write_data", 34, 9, 0),
]

# name, file under rtl/, text, replacement: one edit that the later phases of the bench must catch
EDITS = [
    ("decode_misses_single_data_errors", "lfib_secded_decode.sv",
     "(syndrome == columns[i])", "((syndrome ^ 7'd2) == columns[i])"),
    ("range_ignores_member_fence", "lfib_update_sequencer.sv",
     "default: fence_clear = (descriptor_fence == 4'd0) && (member_fence == 3'd0);",
     "default: fence_clear = (descriptor_fence == 4'd0);"),
]

# shadow bank path, width
BANKS = [(f"lfib_shadow_tb.dut.u_update.u_sequencer.u_descriptor_bank{k}", 32) for k in range(4)]
BANKS += [(f"lfib_shadow_tb.dut.u_update.u_sequencer.u_member_bank{k}", 64) for k in range(4)]
BANKS += [("lfib_shadow_tb.dut.u_update.u_sequencer.u_range_bank", 34)]

# The sweep copy forces one bit at the macro's wd_in pin of the wrapper instance named by +stuck_bank, so a single
# build serves every bank, bit and value.
SWEEP_HOOK = """
  logic [{msb}:0] stuck_write_data;
  string stuck_bank = "";
  int stuck_bit = -1;
  int stuck_value = 0;

  initial begin
    if (!($value$plusargs("stuck_bank=%s", stuck_bank) && stuck_bank == $sformatf("%m")))
      stuck_bit = -1;
    else if (!$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value))
      $fatal(1, "stuck_bank needs stuck_bit and stuck_value");
    if (stuck_bit >= 0)
      $display("mutant: %m wd_in bit %0d stuck at %0d", stuck_bit, stuck_value);
  end

  always_comb begin
    stuck_write_data = write_data;
    if (stuck_bit >= 0)
      stuck_write_data[stuck_bit] = stuck_value[0];
  end
"""


def copy_rtl(work):
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    return work / "rtl"


def bench_verdict(output):
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return verdicts[-1] if verdicts else "no verdict"


def run_named(work_root, name, instance, signal, width, bit, value):
    rtl = copy_rtl(work_root / name)
    path = rtl / SEQUENCER
    text = path.read_text()
    forced = f"{signal} & ~({width}'d1 << {bit})" if value == 0 else f"{signal} | ({width}'d1 << {bit})"
    pattern = re.compile(r"(" + instance + r" \([^;]*?\.write_data\()" + signal + r"\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + forced + ")", text)
    if count != 1:
        print(f"{name:32} edit not applied")
        return False
    path.write_text(text)
    completed = subprocess.run([str(RUN), str(rtl), str(work_root / name)], capture_output=True, text=True)
    verdict = bench_verdict(completed.stdout)
    caught = completed.returncode != 0 and verdict.startswith("BENCH FAIL")
    print(f"{name:32} {'caught' if caught else 'MISSED'}  {verdict}")
    return caught


def run_edit(work_root, name, file_name, text, replacement):
    rtl = copy_rtl(work_root / name)
    path = rtl / file_name
    source = path.read_text()
    if source.count(text) != 1:
        print(f"{name:32} edit not applied")
        return False
    path.write_text(source.replace(text, replacement))
    completed = subprocess.run([str(RUN), str(rtl), str(work_root / name)], capture_output=True, text=True)
    verdict = bench_verdict(completed.stdout)
    caught = completed.returncode != 0 and verdict.startswith("BENCH FAIL")
    print(f"{name:32} {'caught' if caught else 'MISSED'}  {verdict}")
    return caught


def run_sweep(work_root):
    work = work_root / "sweep"
    rtl = copy_rtl(work)
    for width in (32, 34, 64):
        path = rtl / f"lfib_sram_256x{width}.sv"
        text = path.read_text()
        anchor = "  assign macro_enable = enable & ~scan_en;\n"
        if anchor not in text or ".wd_in(write_data)," not in text:
            print(f"sweep hook not applied to {path.name}")
            return False
        text = text.replace(anchor, anchor + SWEEP_HOOK.format(msb=width - 1))
        text = text.replace(".wd_in(write_data),", ".wd_in(stuck_write_data),")
        path.write_text(text)

    # the unmutated run of the sweep copy must pass, or the sweep shows nothing
    completed = subprocess.run([str(RUN), str(rtl), str(work)], capture_output=True, text=True)
    if completed.returncode != 0:
        print(f"sweep copy without a mutant: {bench_verdict(completed.stdout)}")
        return False
    print("sweep copy without a mutant: BENCH PASS")

    binary = work / "lfib_shadow_tb"
    missed = []
    total = 0
    start = time.monotonic()
    for bank, width in BANKS:
        caught_here = 0
        for bit in range(width):
            for value in (0, 1):
                arguments = [f"+stuck_bank={bank}", f"+stuck_bit={bit}", f"+stuck_value={value}"]
                completed = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=60)
                output = completed.stdout + completed.stderr
                marked = "mutant: " + bank in output
                if marked and bench_verdict(output).startswith("BENCH FAIL"):
                    caught_here += 1
                else:
                    missed.append(f"{bank} bit {bit} stuck at {value}")
                total += 1
        print(f"{bank.split('.')[-1]:20} {caught_here:3} of {2 * width:3} caught")
    print(f"sweep: {total - len(missed)} of {total} caught in {time.monotonic() - start:.0f} s")
    for miss in missed:
        print(f"MISSED {miss}")
    return not missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "shadow_bench" / "mutants"))
    parser.add_argument("--sweep", action="store_true", help="also force every bit of every shadow bank to 0 and 1")
    arguments = parser.parse_args()
    work_root = Path(arguments.work).resolve()

    results = [run_named(work_root, *mutant) for mutant in NAMED]
    results += [run_edit(work_root, *edit) for edit in EDITS]
    if arguments.sweep:
        results.append(run_sweep(work_root))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
