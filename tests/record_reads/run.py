#!/usr/bin/env python3
"""Record macro reads against accepted host record reads, in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "record_reads"
THREADS = int(os.environ.get("THREADS", "2"))

SOURCES = ["rtl/oakengates_pkg.sv", "rtl/sync_cell.sv", "rtl/clock_gate.sv", "rtl/host_registers.sv",
           "rtl/record_ram.sv", "rtl/record_store.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
VERDICT = re.compile(r"^(PASS|FAIL) record_reads: (.*)$")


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


def sources(replacements):
    files = [ROOT / name for name in SOURCES]
    for original, replacement in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not a source of this check")
        files[files.index(original)] = replacement
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    for path in cell_models + files:
        if not path.is_file():
            raise CheckError(f"source not found: {path}")
    return cell_models + files + [HERE / "record_reads_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the source RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "oakengates" / "tests" / NAME)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        replacements = {}
        for item in args.replace:
            original, _, replacement = item.partition("=")
            replacements[(ROOT / original).resolve()] = Path(replacement).resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.resolve()

        build_log = work / "build.log"
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "record_reads_tb",
                   "--Mdir", str(work / "obj"), "-o", "record_reads_tb", *map(str, sources(replacements))]
        if run(command, build_log, 900) != 0:
            raise CheckError(f"Verilator could not build the bench (log {build_log})")

        log = work / "record_reads.log"
        status = run([str(work / "obj" / "record_reads_tb")], log, 300)
        lines = log.read_text().splitlines()
        verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
        if len(verdicts) != 1:
            raise CheckError(f"{len(verdicts)} verdict lines from the bench (log {log})")
        if status != 0:
            raise CheckError(f"the bench exited with {status} (log {log})")
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print(f"FAIL {NAME}: the check itself crashed")
        return 1

    for line in lines:
        if line.startswith("record_reads: "):
            print(line[len("record_reads: "):])
    outcome, text = verdicts[0].groups()
    print(f"{outcome} {NAME}: {text} (log {log}, {time.monotonic() - started:.0f} s)")
    return 0 if outcome == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
