#!/usr/bin/env python3
# ====================================================================
# bench_sweep.py
# Every bench entry over clk_bb periods and seeds
# ====================================================================

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RELOCK = re.compile(r"relocked, STATUS read locked (\d+) used markers after the silence")


def give_up(text):
    sys.exit(f"bench_sweep: FAIL {text}")


parser = argparse.ArgumentParser(description="Bench entries over periods and seeds")
parser.add_argument("--run", required=True, help="command of one run, with {plusargs}")
parser.add_argument("--design", default="design.json", help="design description with the entries")
parser.add_argument("--periods", required=True, help="clk_bb periods in ns, comma-separated")
parser.add_argument("--seeds", required=True, help="seeds, comma-separated")
parser.add_argument("--out", required=True, help="folder of the logs and the summary")
parser.add_argument("--jobs", type=int, default=8, help="runs at once")
parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
options = parser.parse_args()

try:
    periods = [float(text) for text in options.periods.split(",")]
    seeds = [int(text) for text in options.seeds.split(",")]
    with open(options.design) as handle:
        entries = json.load(handle)["bench"]["plusargs"]
except (OSError, ValueError, KeyError) as error:
    give_up(f"cannot read the periods, seeds or entries: {error}")
if not periods or not seeds or not entries:
    give_up("no periods, seeds or entries")

# ==================================================================
# Runs
# ==================================================================

# The entry's own seed gives way to the sweep's
def plusargs(entry, seed):
    words = [word for word in entry.split() if not word.startswith("+seed=")]
    return words + [f"+seed={seed}"]


def run(job):
    period, seed, number, entry = job
    name = f"{period:g}_seed{seed}_entry{number}"
    log_path = os.path.join(options.out, name + ".log")
    words = []
    for word in shlex.split(options.run):
        if word == "{plusargs}":
            words += plusargs(entry, seed) + [f"+period_ns={period:g}"]
        else:
            words.append(word)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in text
    relocks = [int(value) for value in RELOCK.findall(text)]
    return {"period": period, "seed": seed, "entry": entry, "passed": passed, "status": status,
            "verdict": verdicts[-1] if verdicts else "none", "seconds": seconds,
            "relocks": relocks, "log": log_path}


os.makedirs(options.out, exist_ok=True)
jobs = [(period, seed, number, entry) for period in periods for seed in seeds
        for number, entry in enumerate(entries, start=1)]
start = time.monotonic()
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    results = list(pool.map(run, jobs))
total = time.monotonic() - start

# ==================================================================
# Summary
# ==================================================================

failed = [result for result in results if not result["passed"]]
for result in failed:
    reason = "timed out" if result["status"] is None else f"exit {result['status']}, {result['verdict']}"
    print(f"FAIL {result['period']:g} ns, seed {result['seed']}, {result['entry']}: {reason} ({result['log']})")

lines = ["Period (ns)  Seeds  Runs  Passed  Relock (used markers)  Longest run (s)"]
for period in periods:
    own = [result for result in results if result["period"] == period]
    relocks = [value for result in own for value in result["relocks"]]
    span = f"{min(relocks)} to {max(relocks)}" if relocks else "none"
    lines.append(f"{period:<12g} {len(seeds):<6} {len(own):<5} {sum(r['passed'] for r in own):<7} "
                 f"{span:<22} {max(r['seconds'] for r in own):.1f}")
every_relock = [value for result in results for value in result["relocks"]]
summary = "\n".join(lines)
with open(os.path.join(options.out, "summary.txt"), "w") as handle:
    handle.write(summary + "\n")
print(summary)
if not every_relock:
    print("FAIL no run reported a relock")
print(f"bench sweep: {len(results) - len(failed)} of {len(results)} runs passed over "
      f"{len(periods)} periods and seeds {options.seeds} in {total:.0f} s"
      + (f", relock {min(every_relock)} to {max(every_relock)} used markers" if every_relock else ""))
sys.exit(1 if failed or not every_relock else 0)
