#!/usr/bin/env python3
# ====================================================================
# compare_traces.py
# Verdicts and port traces of two RTLs, event by event
# ====================================================================
"""Compares the runs of each event on a reference RTL and a candidate.

Each run left EVENT.log, EVENT.status (exit code and seconds) and
EVENT.trace in its RTL's folder. A run passes with exit code 0 and its
PASS line. Two traces are equal when every output holds the same value
at every clk_bb and clk_ring edge and both end at the same edges. The
first difference is printed with its edge, time and both values."""

import argparse
import re
import sys

BB_PORTS = ["dac_i_valid", "dac_i_data", "dac_q_valid", "dac_q_data", "scan_out"]
RING_PORTS = ["ring_out_valid", "ring_out_data"]


class TraceError(Exception):
    pass


def read_trace(path):
    """Header, changes per clock and the end counts of one trace."""
    changes = {"B": [], "R": []}
    header = None
    end = None
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "EVENT":
                header = " ".join(fields[1:])
            elif kind in changes and len(fields) == 3 + (5 if kind == "B" else 2) and end is None:
                changes[kind].append((int(fields[1]), fields[2], tuple(fields[3:])))
            elif kind == "END" and len(fields) == 3:
                end = (int(fields[1]), int(fields[2]))
            elif kind == "ABORT":
                raise TraceError(f"{path} ends in {line.strip()}")
            else:
                raise TraceError(f"{path} line {number} unreadable: {line.strip()[:60]}")
    if header is None:
        raise TraceError(f"{path} has no EVENT line")
    if end is None:
        raise TraceError(f"{path} has no END line, so its run did not finish")
    return header, changes, end


def first_difference(reference, candidate):
    """Edge, time and both values where two change lists first part."""
    held_reference = held_candidate = None
    i = j = 0
    while i < len(reference) or j < len(candidate):
        edge = min(reference[i][0] if i < len(reference) else sys.maxsize,
                   candidate[j][0] if j < len(candidate) else sys.maxsize)
        time = None
        if i < len(reference) and reference[i][0] == edge:
            held_reference = reference[i][2]
            time = reference[i][1]
            i += 1
        if j < len(candidate) and candidate[j][0] == edge:
            held_candidate = candidate[j][2]
            time = time or candidate[j][1]
            j += 1
        if held_reference != held_candidate:
            return edge, time, held_reference, held_candidate
    return None


def describe(ports, values):
    if values is None:
        return "nothing traced"
    return " ".join(f"{port}={value}" for port, value in zip(ports, values))


def parted_ports(ports, reference, candidate):
    if reference is None or candidate is None:
        return ports
    return [port for port, a, b in zip(ports, reference, candidate) if a != b]


def run_verdict(folder, event):
    """None for a passed run, else the reason; and its seconds."""
    try:
        with open(f"{folder}/{event}.status") as handle:
            status, seconds = handle.read().split()[:2]
    except (OSError, ValueError):
        return "no status, the run did not finish", None
    try:
        with open(f"{folder}/{event}.log") as handle:
            log = handle.read()
    except OSError:
        return "no log", seconds
    if status != "0":
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        first = f", first: {errors[0].strip()}" if errors else ""
        return f"exit code {status}, {len(errors)} error lines{first}", seconds
    if not re.search(rf"^PASS power events {re.escape(event)}$", log, re.M):
        return "no PASS line", seconds
    return None, seconds


def valid_counts(folder, event):
    """Windows and the fewest valid outputs of a channel that had to resume."""
    try:
        with open(f"{folder}/{event}.log") as handle:
            log = handle.read()
    except OSError:
        return ""
    found = re.search(r"(\d+) windows, fewest valid I (-?\d+) Q (-?\d+)", log)
    if not found:
        return ""
    return f"{found[1]} windows, fewest valid I {found[2]} and Q {found[3]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="folder of the reference RTL's runs")
    parser.add_argument("candidate", help="folder of the candidate RTL's runs")
    parser.add_argument("events", nargs="+")
    parser.add_argument("--names", nargs=2, default=["release 2.0", "RTL"],
                        help="names of the reference and the candidate")
    parser.add_argument("--traces-only", action="store_true",
                        help="judge the traces alone, not the runs' own verdicts")
    args = parser.parse_args()
    reference_name, candidate_name = args.names

    failed = 0
    for event in args.events:
        problems = []
        seconds = []
        if not args.traces_only:
            for name, folder in ((reference_name, args.reference), (candidate_name, args.candidate)):
                reason, time = run_verdict(folder, event)
                seconds.append(f"{float(time):.1f} s" if time else "? s")
                if reason:
                    problems.append(f"{name} run failed: {reason}")
        try:
            reference = read_trace(f"{args.reference}/{event}.trace")
            candidate = read_trace(f"{args.candidate}/{event}.trace")
        except TraceError as error:
            problems.append(str(error))
            reference = candidate = None

        edges = ""
        if reference and candidate:
            if reference[0] != candidate[0]:
                problems.append(f"different runs: {reference[0]} against {candidate[0]}")
            parts = []
            for kind, clock, ports in (("B", "clk_bb", BB_PORTS), ("R", "clk_ring", RING_PORTS)):
                difference = first_difference(reference[1][kind], candidate[1][kind])
                if difference:
                    parts.append((float(difference[1]), clock, ports, difference))
            if parts:
                time, clock, ports, (edge, _, held_reference, held_candidate) = min(parts)
                names = ", ".join(parted_ports(ports, held_reference, held_candidate))
                problems.append(
                    f"first difference at {clock} edge {edge} ({time:.3f} ns) in {names}: "
                    f"{reference_name} {describe(ports, held_reference)}, "
                    f"{candidate_name} {describe(ports, held_candidate)}")
            elif reference[2] != candidate[2]:
                problems.append(f"runs end at different edges: clk_bb and clk_ring {reference[2]} "
                                f"against {candidate[2]}")
            edges = f"{reference[2][0]} clk_bb and {reference[2][1]} clk_ring edges"

        timing = f" ({' and '.join(seconds)})" if seconds else ""
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {event}: {problem}")
        else:
            windows = valid_counts(args.candidate, event)
            print(f"PASS {event}: outputs equal at {edges}{', ' + windows if windows else ''}{timing}")

    print(f"{len(args.events) - failed} of {len(args.events)} events equal"
          f"{'' if args.traces_only else ' and passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
