#!/usr/bin/env python3
"""Order of blocking, acknowledge and reset at the reset controllers' ports, in Icarus Verilog."""

import argparse
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NAME = "reset_order"

SOURCES = ["rtl/sync_cell.sv", "rtl/reset_sync.sv"]
VERDICT = re.compile(r"^(PASS|FAIL) reset_order: (.*)$")
FINISH = re.compile(r"^\S+: \$finish called at \d+ \(\S+\)$")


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
    for path in files:
        if not path.is_file():
            raise CheckError(f"source not found: {path}")
    return files + [HERE / "reset_order_tb.sv"]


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
            if not replacement:
                raise CheckError(f"--replace {item} is not RTL=FILE")
            replacements[(ROOT / original).resolve()] = Path(replacement).resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.resolve()

        build_log = work / "build.log"
        binary = work / "reset_order_tb.vvp"
        binary.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_order_tb", *map(str, sources(replacements))]
        if run(command, build_log, 60) != 0 or not binary.is_file():
            raise CheckError(f"Icarus Verilog could not build the bench (log {build_log})")

        log = work / "reset_order.log"
        status = run(["vvp", "-n", str(binary)], log, 120)
        lines = log.read_text().splitlines()
        verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
        if len(verdicts) != 1:
            raise CheckError(f"{len(verdicts)} verdict lines from the bench (log {log})")
        stray = [line for line in lines
                 if not line.startswith("reset_order: ") and not VERDICT.match(line) and not FINISH.match(line)]
        if stray:
            raise CheckError(f"unexpected simulator line {stray[0]!r} (log {log})")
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
        if line.startswith("reset_order: "):
            print(line[len("reset_order: "):])
    outcome, text = verdicts[0].groups()
    print(f"{outcome} {NAME}: {text} (log {log}, {time.monotonic() - started:.0f} s)")
    return 0 if outcome == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
