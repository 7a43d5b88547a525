#!/usr/bin/env python3
# ====================================================================
# run_events.py
# Event bench runs on one or more RTL copies
# ====================================================================
"""Runs every event on every copy, a few runs at a time.

    run_events.py --run COMMAND --copy DIR [--copy DIR ...] EVENT ...

COMMAND is the simulator's command with {files}, {top} and {plusargs}
in place of the file list, the bench's top and the run's plusargs. Each
copy's folder holds its file list, files.f, and receives EVENT.log,
EVENT.trace and EVENT.status (exit code and seconds) of each run. The
runs are judged by compare_traces.py."""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

TOP = "tb_power_events"


def run_one(command, folder, event, timeout):
    log = os.path.join(folder, f"{event}.log")
    status = os.path.join(folder, f"{event}.status")
    for stale in (log, status, os.path.join(folder, f"{event}.trace")):
        if os.path.exists(stale):
            os.remove(stale)
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            code = process.wait(timeout=timeout)
        except OSError as error:
            output.write(f"ERROR cannot start {command[0]}: {error.strerror}\n")
            code = 127
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            output.write(f"\nERROR run stopped after {timeout:.0f} s\n")
            code = "timeout"
    seconds = time.monotonic() - start
    with open(status, "w") as handle:
        handle.write(f"{code} {seconds:.2f}\n")
    return folder, event, code, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("events", nargs="+")
    parser.add_argument("--run", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--copy", action="append", required=True, help="folder of an RTL copy with files.f")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_bb period")
    parser.add_argument("--cases", default="tests/cases", help="folder of the coefficient files")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--timeout", type=float, default=120, help="seconds a run may take")
    args = parser.parse_args()

    for placeholder in ("{files}", "{top}", "{plusargs}"):
        if placeholder not in args.run:
            sys.exit(f"run_events: the command has no {placeholder}")

    jobs = []
    for folder in args.copy:
        files = os.path.join(folder, "files.f")
        if not os.path.isfile(files):
            sys.exit(f"run_events: no file list {files}")
        for event in args.events:
            plusargs = [f"+event={event}", f"+seed={args.seed}", f"+period_ns={args.period_ns}",
                        f"+cases={os.path.abspath(args.cases)}",
                        f"+trace={os.path.abspath(os.path.join(folder, event + '.trace'))}"]
            command = shlex.split(args.run.format(files=shlex.quote(files), top=TOP,
                                                  plusargs=" ".join(shlex.quote(p) for p in plusargs)))
            jobs.append((command, folder, event))

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(*job, args.timeout), jobs))
    for folder, event, code, seconds in results:
        print(f"ran {event:<11} in {folder}: exit code {code}, {seconds:.1f} s")
    print(f"{len(results)} runs in {time.monotonic() - start:.1f} s, {args.jobs} at a time")


if __name__ == "__main__":
    main()
