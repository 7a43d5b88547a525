#!/usr/bin/env python3
# ====================================================================
# assertion_faults.py
# Bench runs on planted faults and the control
# ====================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

OPTIONAL = ["case"]


def give_up(text):
    sys.exit(f"assertion_faults: FAIL {text}")


parser = argparse.ArgumentParser(description="Planted faults against the assertions or the bench's checks")
parser.add_argument("table", help="table of planted faults")
parser.add_argument("--key", default="assertion", help="first key of a block, naming what must fail")
parser.add_argument("--run", required=True, help="simulator command with {files}, {top} and {plusargs}")
parser.add_argument("--failed", required=True, help="pattern of a failed check in a log")
parser.add_argument("--models", required=True, help="file list of the kit's models, read first")
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--design", default="design.json",
                    help="design description whose files, defines and include folders are used")
parser.add_argument("--control", action="store_true", help="run the table's plusargs on the unplanted RTL")
parser.add_argument("--period-ns", type=float, required=True, help="clk_bb period of every run")
parser.add_argument("--ticks-per-us", type=float, default=1e6, help="ticks of a reported time in 1 us")
parser.add_argument("--jobs", type=int, default=4, help="runs at once")
parser.add_argument("--timeout", type=float, default=120, help="seconds a run may take")
options = parser.parse_args()
KEY = options.key
KEYS = [KEY, "fault", "file", "find", "replace", "plusargs"]

try:
    failed_pattern = re.compile(options.failed)
except re.error as error:
    give_up(f"pattern of a failed assertion: {error}")
if not {"assertion", "time"} <= set(failed_pattern.groupindex):
    give_up("the pattern of a failed check needs the groups assertion and time")

# ==================================================================
# Table and design
# ==================================================================

cases = []
try:
    table_lines = open(options.table).read().splitlines()
except OSError as error:
    give_up(f"cannot read {options.table}: {error.strerror}")

for number, line in enumerate(table_lines, start=1):
    if not line.strip() or line.startswith("#"):
        continue
    key, _, value = line.partition(" ")
    value = value.strip()
    if key not in KEYS + OPTIONAL or not value:
        give_up(f"{options.table}:{number}: unparsed line")
    if key == KEY:
        cases.append({"line": number})
    elif not cases or key in cases[-1]:
        give_up(f"{options.table}:{number}: {key} outside a block or given twice")
    cases[-1][key] = value

for case in cases:
    missing = [key for key in KEYS if key not in case]
    if missing:
        give_up(f"{options.table}:{case['line']}: block lacks {', '.join(missing)}")
# A second block for one assertion names its case, which is its folder
names = [case.get("case", case[KEY]) for case in cases]
if not cases or len(set(names)) != len(names):
    give_up(f"{options.table}: no blocks, or one case twice")

try:
    with open(options.design) as handle:
        design = json.load(handle)
    rtl_files = design["files"]
    bench = design["bench"]
    defines = list(dict.fromkeys((design.get("defines") or []) + (bench.get("defines") or [])))
    include_folders = list(dict.fromkeys((design.get("inc") or []) + (bench.get("inc") or [])))
    with open(options.models) as handle:
        models = handle.read().split()
except (OSError, ValueError, KeyError) as error:
    give_up(f"cannot read the design or the models: {error}")

# ==================================================================
# Runs
# ==================================================================

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# The description's defines and include folders hold for the RTL and the
# bench alike, and the folders are taken from the copy
def file_list(folder, root):
    switches = [f"+define+{name}" for name in defines]
    switches += [f"+incdir+{os.path.abspath(os.path.join(root, path))}" for path in include_folders]
    sources = [os.path.abspath(os.path.join(root, path)) for path in rtl_files]
    sources += [os.path.abspath(os.path.join(root, path)) for path in bench["files"]]
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(models + switches + sources) + "\n")
    return path


def command(files, plusargs):
    words = []
    for word in shlex.split(options.run):
        if word == "{plusargs}":
            words += plusargs.split() + [f"+period_ns={options.period_ns:g}"]
        else:
            words.append(word.replace("{files}", files).replace("{top}", bench["top"]))
    return words


def simulate(folder, files, plusargs):
    """Returns exit status (None on time-out), seconds and log text"""
    log_path = os.path.join(folder, "run.log")
    words = command(files, plusargs)
    with open(os.path.join(folder, "run.cmd"), "w") as handle:
        handle.write(shlex.join(words) + "\n")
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
        return status, seconds, handle.read()


def failures(text):
    """First time and count of each failed assertion"""
    found = {}
    for match in failed_pattern.finditer(text):
        name = match["assertion"]
        first, count = found.get(name, (float(match["time"]), 0))
        found[name] = (first, count + 1)
    return found


def verdict_line(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else None


def microseconds(ticks):
    return f"{ticks / options.ticks_per_us:.3f} us"


# A planted fault must make exactly one change in its copy of rtl/ or
# of the bench
def plant(case):
    folder = os.path.join(options.out, case.get("case", case[KEY]))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    if not case["file"].startswith(("rtl/", "tb/")):
        return folder, f"{case['file']} is neither under rtl/ nor under tb/"
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    shutil.copytree("tb", os.path.join(folder, "tb"))
    path = os.path.join(folder, case["file"])
    try:
        source = open(path).read()
    except OSError as error:
        return folder, f"cannot read {case['file']}: {error.strerror}"
    count = source.count(case["find"])
    if count != 1:
        return folder, f"the find text occurs {count} times in {case['file']}, not once"
    planted = source.replace(case["find"], case["replace"])
    if planted == source:
        return folder, f"the edit leaves {case['file']} unchanged"
    with open(path, "w") as handle:
        handle.write(planted)
    return folder, None


# A planted run must reach the bench's verdict, fail, and show its own
# check failing. Others may fail beside it.
def judge_fault(case):
    name = case[KEY]
    folder, problem = plant(case)
    if problem:
        return False, f"FAIL {name}: could not plant, {problem}"
    status, seconds, text = simulate(folder, file_list(folder, folder), case["plusargs"])
    where = f"{case['plusargs']}, {seconds:.1f} s, {folder}/run.log"
    if status is None:
        return False, f"FAIL {name}: timed out after {options.timeout:g} s ({where})"
    if status < 0 or verdict_line(text) is None:
        return False, f"FAIL {name}: the run did not reach the bench's verdict, exit {status} ({where})"
    if status == 0 and verdict_line(text) == "BENCH PASS":
        return False, f"FAIL {name}: the run passed the planted fault ({where})"
    found = failures(text)
    if name not in found:
        others = ", ".join(sorted(found)) or f"no {KEY}"
        return False, f"FAIL {name}: the run failed on {others} alone ({where})"
    first, count = found.pop(name)
    also = f"; also {', '.join(sorted(found))}" if found else ""
    return True, (f"PASS {name}: {case['fault']}, first failure at {microseconds(first)}, "
                  f"{count} in all{also}, bench says {verdict_line(text)} ({where})")


# A control run must exit 0 with BENCH PASS and no failed check
def judge_control(plusargs):
    folder = os.path.join(options.out, "control", run_name(plusargs))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    status, seconds, text = simulate(folder, file_list(folder, "."), plusargs)
    where = f"{seconds:.1f} s, {folder}/run.log"
    if status is None:
        return False, f"FAIL {plusargs}: timed out after {options.timeout:g} s ({where})"
    found = failures(text)
    verdict = verdict_line(text)
    if status == 0 and verdict == "BENCH PASS" and not found:
        return True, f"PASS {plusargs} ({where})"
    reason = f"failed {', '.join(sorted(found))}" if found else f"exit {status}, verdict {verdict or 'none'}"
    return False, f"FAIL {plusargs}: {reason} ({where})"


# ==================================================================
# Main
# ==================================================================

os.makedirs(options.out, exist_ok=True)
start = time.monotonic()

if options.control:
    work = list(dict.fromkeys(case["plusargs"] for case in cases))
    judge = judge_control
else:
    work = cases
    judge = judge_fault

with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    results = list(pool.map(judge, work))

for _, line in results:
    print(line)

failed = sum(1 for passed, _ in results if not passed)
total = time.monotonic() - start
if options.control:
    print(f"control: {len(work) - failed} of {len(work)} runs passed on the unplanted RTL "
          f"at clk_bb {options.period_ns:g} ns in {total:.0f} s")
else:
    print(f"planted faults: {len(work) - failed} of {len(work)} {KEY}s failed on their own fault "
          f"at clk_bb {options.period_ns:g} ns in {total:.0f} s")
sys.exit(1 if failed else 0)
