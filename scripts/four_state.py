#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import FLOW_BUILD, KIT_FILES, KIT_MODELS, PROJECT_MODELS, ROOT, CheckError, read_netlist, simulation_copy

PARTITIONS = ["lfib_lane", "lfib_update"]
RESULT_FIELDS = ["tag", "swap_label", "push_label", "push", "next_hop", "exception", "corrected"]

# outputs that must be 0 or 1 in every cycle after reset, and data that must be while its valid is 1
CONTROL = {
    "lfib_lane": ["req_ready", "res_valid", "bc_credit"],
    "lfib_update": ["ahb_readyout", "ahb_resp", "bc_valid"],
    "lfib_top": [f"{name}{k}_{what}" for k in range(4) for name, what in (("req", "ready"), ("res", "valid"))]
    + ["ahb_readyout", "ahb_resp"],
}
DATA = {
    "lfib_lane": {"res_valid": [f"res_{field}" for field in RESULT_FIELDS]},
    "lfib_update": {"bc_valid": ["bc_table", "bc_addr", "bc_data"]},
    "lfib_top": {f"res{k}_valid": [f"res{k}_{field}" for field in RESULT_FIELDS] for k in range(4)},
}

# idle inputs: HREADY high, everything else low
IDLE_HIGH = {"ahb_ready"}
CLOCK_HALF_PERIODS = {"clk": 0.5, "hclk": 1.0}
RESET_CYCLES = {"rst_n": ("clk", 16), "hresetn": ("hclk", 4)}
CHECK_CYCLES = 300
SIM_TIMEOUT = 900


def netlist_of(level, stage, overrides):
    if level in overrides:
        return Path(overrides[level])
    path = FLOW_BUILD / level / ("1_synth.v" if stage == "synth" else "6_final.v")
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    return path


def write_bench(path, top, watched):
    lines = ["`timescale 1ns/1ps", "module four_state_bench;"]
    connections = []
    for port in top.ports:
        width = top.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions.get(port) == "output":
            lines.append(f"  wire {declared}{port};")
        else:
            lines.append(f"  reg {declared}{port} = {1 if port in IDLE_HIGH else 0};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    for clock, half in CLOCK_HALF_PERIODS.items():
        if clock in top.ports:
            lines.append(f"  always #{half} {clock} = ~{clock};")

    # resets, released just after a rising edge of their clock
    for reset, (clock, cycles) in RESET_CYCLES.items():
        if reset in top.ports:
            lines += ["  initial begin", f"    repeat ({cycles}) @(posedge {clock});", f"    #0.1 {reset} = 1;", "  end"]

    # samples on falling clk edges once every reset is released
    released = " && ".join(reset for reset in RESET_CYCLES if reset in top.ports)
    shown = " ".join(["%b"] * len(watched))
    values = ", ".join(watched)
    lines += [
        "  integer cycle;",
        "  initial begin",
        "    #0.2;",
        f'    $display("start {shown}", {values});',
        f"    wait ({released});",
        f"    for (cycle = 0; cycle < {CHECK_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f'      $display("cycle %0d {shown}", cycle, {values});',
        "    end",
        '    $display("four-state done");',
        "    $finish(0);",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def check_level(level, stage, work, overrides):
    start = time.time()
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)

    # netlists
    sources = {level: netlist_of(level, stage, overrides)}
    print(f"{level}: netlist {sources[level]}")
    if level == "lfib_top":
        for partition in PARTITIONS:
            sources[partition] = netlist_of(partition, stage, overrides)
            print(f"{level}: {partition} from its own netlist {sources[partition]}")
    top = read_netlist(sources[level]).get(level)
    if top is None:
        raise CheckError(f"{sources[level]} has no module {level}")
    control = CONTROL[level]
    data = [name for names in DATA[level].values() for name in names]
    watched = control + data
    resets = ["rst_n"] if level == "lfib_lane" else list(RESET_CYCLES)
    absent = [name for name in watched + resets + ["clk"] if top.directions.get(name) is None]
    if absent:
        raise CheckError(f"{level} has no port {', '.join(absent)}")
    widths = [len(top.bits(name)) for name in watched]

    # simulation
    bench = folder / "four_state_bench.v"
    write_bench(bench, top, watched)
    copies = [simulation_copy(path, folder / f"{name}.v") for name, path in sources.items()]
    command = ["iverilog", "-g2012", "-o", str(folder / "four_state.vvp"), str(bench)] + [str(copy) for copy in copies]
    command += [str(model) for model in PROJECT_MODELS]
    for name in KIT_FILES:
        command += ["-l", str(KIT_MODELS / name)]
    log = folder / "compile.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {log}")
    try:
        result = subprocess.run(["vvp", "-n", str(folder / "four_state.vvp")], capture_output=True, text=True,
                                timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end in {SIM_TIMEOUT} s")
    (folder / "four_state.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp stopped with {result.returncode}, see {folder / 'four_state.out'}")

    # samples
    samples = []
    initial = None
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if line == "four-state done" and not finished:
            finished = True
            continue
        if finished or not fields or fields[0] not in ("start", "cycle"):
            raise CheckError(f"unexpected simulator line: {line}")
        values = fields[1:] if fields[0] == "start" else fields[2:]
        if len(values) != len(watched) or any(len(value) != width for value, width in zip(values, widths)) \
                or any(set(value) - set("01xz") for value in values):
            raise CheckError(f"unreadable sample: {line}")
        sample = dict(zip(watched, values))
        if fields[0] == "start":
            initial = sample
        elif int(fields[1]) != len(samples):
            raise CheckError(f"sample out of order: {line}")
        else:
            samples.append(sample)
    if initial is None or not finished or len(samples) != CHECK_CYCLES:
        raise CheckError(f"simulation ended early, {len(samples)} of {CHECK_CYCLES} samples")

    # verdict
    unknown_at_start = [name for name in control if set(initial[name]) & set("xz")]
    if not unknown_at_start:
        raise CheckError("no control output is unknown before reset, so the flops did not start at X")
    problems = []
    for name in control:
        bad = [cycle for cycle, sample in enumerate(samples) if set(sample[name]) & set("xz")]
        if bad:
            problems.append(f"{name} is {samples[bad[0]][name]} in cycle {bad[0]} after reset, "
                            f"and in {len(bad)} of {CHECK_CYCLES} cycles")
    for valid, names in DATA[level].items():
        for name in names:
            bad = [cycle for cycle, sample in enumerate(samples) if sample[valid] == "1" and set(sample[name]) & set("xz")]
            if bad:
                problems.append(f"{name} is unknown in cycle {bad[0]} while {valid} is 1")
    valid_cycles = {valid: sum(sample[valid] == "1" for sample in samples) for valid in DATA[level]}
    print(f"  {', '.join(unknown_at_start)} unknown before reset; {CHECK_CYCLES} clk cycles checked after release")
    if any(valid_cycles.values()):
        print("  " + ", ".join(f"{valid} high in {count} cycles" for valid, count in valid_cycles.items()))
    else:
        print(f"  {', '.join(DATA[level])} stayed low, so no data output was judged")
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {level} in {time.time() - start:.0f} s")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=sorted(CONTROL))
    parser.add_argument("--stage", choices=["synth", "final"], default="synth")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "four_state"))
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.netlist)
    print(f"flops start at X; rst_n low for {RESET_CYCLES['rst_n'][1]} clk cycles (1.0 ns), hresetn low for "
          f"{RESET_CYCLES['hresetn'][1]} hclk cycles (2.0 ns); idle inputs low, ahb_ready high, scan_en low")
    print("data outputs may stay unknown while their valid is 0 and must be known while it is 1")
    passed = True
    for level in arguments.levels:
        try:
            passed &= check_level(level, arguments.stage, Path(arguments.work), overrides)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
