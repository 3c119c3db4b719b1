#!/usr/bin/env python3
"""Faults that the hand-off scripts must stop on, each planted in a copy of its input."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "hussar_eca"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)
    return path


def bench_logs(folder, fault):
    """Two passing runs, and a third with the fault."""
    good = "FIGURE latency_cycles 37\nFIGURE cycles 100\nBENCH PASS\n- tb/hussar_eca_tb.sv:422: Verilog $finish\n"
    write(os.path.join(folder, "first.log"), good)
    write(os.path.join(folder, "second.log"), good)
    bad = {"no figure": good.replace("FIGURE latency_cycles 37\n", ""),
           "failed run": good.replace("BENCH PASS", "BENCH FAIL")}[fault]
    write(os.path.join(folder, "third.log"), bad)
    return ["--logs", folder, "--tests", "first", "second", "third", "--out", os.path.join(folder, "latency.txt")]


def timing_table(folder, fault):
    corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
    figures = {}
    for mode in ("func", "shift"):
        for short, full in corners.items():
            setup = "nan" if fault == "unreadable slack" and mode == "shift" else "0.5"
            write(os.path.join(folder, f"{mode}_{short}.slack"), f"setup {setup}\nhold 0.1\n")
            figures[f"setup_slack_{mode}_{full}_ns"] = 0.5
            figures[f"hold_slack_{mode}_{full}_ns"] = 0.1
    if fault == "missing figure":
        del figures["hold_slack_func_fast_1p32V_m40C_ns"]
    report = write(os.path.join(folder, "report.json"), json.dumps({"figures": figures}))
    return ["--slacks", folder, "--modes", "func", "shift", "--corners", *(f"{short}={full}" for short, full in corners.items()),
            "--report", report, "--out", os.path.join(folder, "slack.txt")]


def manifest(folder):
    gds = write(os.path.join(folder, f"{TOP}.gds"), "layout\n")
    layout_def = write(os.path.join(folder, "final.def"), "DESIGN hussar_eca ;\n")
    report = {"verdict": "PASS", "inputs": {"build/flow/final.def": "0" * 64, "build/flow/final.gds": "1" * 64}}
    write(os.path.join(folder, "run", "report.json"), json.dumps(report))
    return ["--views", gds, "--def", layout_def, "--release", "test", "--run", os.path.join(folder, "run"),
            "--out", os.path.join(folder, "manifest.txt")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of a built hand-off")
    parser.add_argument("--mode-sdc", required=True, help="a committed SDC")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in sta")
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    python = [sys.executable, "-B"]
    sta = shlex.split(args.sta)
    slow_spef = os.path.join(args.handoff, f"{TOP}_slow_1p08V_125C_max_rc.spef")
    handoff_sdc = open(os.path.join(args.handoff, f"{TOP}_func.sdc")).read()
    committed = open(args.mode_sdc).read()

    # (name, command, environment, words that the failure must print)
    cases = [
        ("log without a latency figure",
         python + [os.path.join(HERE, "handoff_latency.py"), *bench_logs(os.path.join(args.work, "figure"), "no figure")],
         {}, "no single latency_cycles figure"),
        ("log of a failed run",
         python + [os.path.join(HERE, "handoff_latency.py"), *bench_logs(os.path.join(args.work, "failed"), "failed run")],
         {}, "did not pass"),
        ("sign-off report without a figure",
         python + [os.path.join(HERE, "handoff_timing.py"), *timing_table(os.path.join(args.work, "figure_missing"), "missing figure")],
         {}, "no figure hold_slack_func_fast_1p32V_m40C_ns"),
        ("session slack that is no number",
         python + [os.path.join(HERE, "handoff_timing.py"), *timing_table(os.path.join(args.work, "slack_nan"), "unreadable slack")],
         {}, "no finite setup and hold slack"),
        ("sign-off run of another layout",
         python + [os.path.join(HERE, "handoff_manifest.py"), *manifest(os.path.join(args.work, "manifest"))],
         {}, "judged another layout"),
        ("SDC that sources a file of its own",
         sta + [os.path.join(HERE, "handoff_sdc.tcl")],
         {"HANDOFF_MODE_SDC": write(os.path.join(args.work, "sources.sdc"), committed + "source constraints/extra.tcl\n"),
          "HANDOFF_OUTPUT": os.path.join(args.work, "sources_out.sdc")},
         "which the hand-off cannot carry"),
        ("arrival file with a line that is no number",
         sta + [os.path.join(HERE, "handoff_sdc.tcl")],
         {"HANDOFF_MODE_SDC": args.mode_sdc, "HANDOFF_OUTPUT": os.path.join(args.work, "arrivals_out.sdc"),
          "HANDOFF_ARRIVALS": write(os.path.join(args.work, "slow.arrivals"), "u_reg/CLK 1.8\nu_other/CLK late\n")},
         "cannot read 'u_other/CLK late'"),
        ("constraint on a port that the netlist lacks",
         sta + [os.path.join(HERE, "handoff_timing.tcl")],
         {"HANDOFF_CORNER": "slow", "HANDOFF_NETLIST": os.path.join(args.handoff, f"{TOP}.v"), "HANDOFF_SPEF": slow_spef,
          "HANDOFF_SDC": write(os.path.join(args.work, "unknown_port.sdc"), handoff_sdc + "set_load 0.01 [get_ports in_strobe]\n"),
          "HANDOFF_REPORTS": os.path.join(args.work, "unknown_port")},
         "in_strobe"),
    ]

    passed = failed = 0
    for name, command, environment, words in cases:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode and words in output:
            passed += 1
            print(f"caught: {name}")
        else:
            failed += 1
            reason = "passed" if not result.returncode else "stopped without its message"
            print(f"missed: {name} ({reason})")
            print("\n".join("    " + line for line in output.strip().splitlines()[-5:]))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
