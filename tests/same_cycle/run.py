#!/usr/bin/env python3
"""Requests that meet in one cycle, at the ports of the top, in Verilator."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "same_cycle"
THREADS = int(os.environ.get("THREADS", "4"))

EVENTS = ["fit_and_start", "enable_at_echo", "hold_at_choice", "freed_mid_pulse", "fit_reads"]
VERDICT = re.compile(r"^(PASS|FAIL) (\w+): (.*)$")
DETAIL = re.compile(r"^same_cycle: (\w+): (.*)$")


class CheckError(Exception):
    pass


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    return result.returncode


def sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir is not None:
            path = rtl_dir / Path(name).name
        files.append(path)
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    if not models:
        raise CheckError("no SRAM models in tb/models")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    for path in cell_models + files + models:
        if not path.is_file():
            raise CheckError(f"source not found: {path}")
    return cell_models + files + models + [HERE / "same_cycle_tb.sv"]


# one simulation for each event, all from the same build
def simulate(binary, work, event):
    log = work / f"{event}.log"
    try:
        status = run([str(binary), f"+event={event}", f"+cases={ROOT / 'tests' / 'cases'}"], log, 120)
    except CheckError as error:
        return event, "FAIL", str(error), []
    lines = log.read_text().splitlines()
    details = [match.group(2) for match in map(DETAIL.match, lines) if match and match.group(1) == event]
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    if len(verdicts) != 1 or verdicts[0].group(2) != event:
        return event, "FAIL", f"{len(verdicts)} verdict lines from the bench (log {log})", details
    if status != 0:
        return event, "FAIL", f"the bench exited with {status} (log {log})", details
    return event, verdicts[0].group(1), verdicts[0].group(3), details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, metavar="DIR",
                        help="take every design file from DIR by its name, in place of rtl/")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "oakengates" / "tests" / NAME)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        rtl_dir = args.rtl.resolve() if args.rtl else None
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.resolve()

        build_log = work / "build.log"
        binary = work / "obj" / "same_cycle_tb"
        if binary.exists():
            binary.unlink()
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "same_cycle_tb",
                   "--Mdir", str(work / "obj"), "-o", "same_cycle_tb", *map(str, sources(rtl_dir))]
        if run(command, build_log, 300) != 0 or not binary.is_file():
            raise CheckError(f"Verilator could not build the bench (log {build_log})")

        with ThreadPoolExecutor(max_workers=len(EVENTS)) as pool:
            results = list(pool.map(lambda event: simulate(binary, work, event), EVENTS))
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print(f"FAIL {NAME}: the check itself crashed")
        return 1

    failed = [event for event, outcome, _, _ in results if outcome != "PASS"]
    for event, outcome, text, details in results:
        if outcome != "PASS":
            for line in details:
                print(f"  {event}: {line}")
        print(f"{outcome} {event}: {text}")
    seconds = time.monotonic() - started
    source = f"RTL from {rtl_dir}" if rtl_dir else "rtl/"
    if failed:
        print(f"FAIL {NAME}: {len(failed)} of {len(EVENTS)} events failed ({source}; logs in {work}, {seconds:.0f} s)")
        return 1
    print(f"PASS {NAME}: {len(EVENTS)} events ({source}; logs in {work}, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
