#!/usr/bin/env python3
# ====================================================================
# asrc_model.py
# Bit-exact reference model of the resampler
# ====================================================================

import argparse
import math

# taps per phase of the eight-tap block; a coefficient row's length gives
# the tap count of the filter below, so six-tap rows model the six-tap part
TAPS = 8
PHASES = 256
DEPTH = 512

MASK32 = (1 << 32) - 1
CLAMP_C = (1 << 31) - 1
CLAMP_F = 1 << 30

# clk_bb period when the caller gives none; clk_link's nominal period
# is clk_bb's unless given
PERIOD_NS = 7.2727

# loop gains chosen with the closed-loop runs below
LOOP_KP = 0x2345
LOOP_KI = 0x0467


# --------------------------------------------------------------------
# Number formats
# --------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate16(value):
    return clamp(value, -32768, 32767)


# --------------------------------------------------------------------
# NCO
# --------------------------------------------------------------------

def nco_step(index, phase, step):
    """One clk_bb edge of the NCO. step is a signed 32-bit value."""
    total = phase + step
    carry = total >> 32
    assert carry in (-1, 0, 1)
    return (index + 1 + carry) % DEPTH, total & MASK32, carry


def nco_sequence(index, phase, step, count):
    """Read positions for count cycles from (index, phase) at a fixed step."""
    positions = []
    for _ in range(count):
        positions.append((index, phase))
        index, phase, _ = nco_step(index, phase, step)
    return positions


# --------------------------------------------------------------------
# Polyphase filter
# --------------------------------------------------------------------

def filter_accumulate(buffer, index, phase_fraction, coefs):
    """Exact sum for the NCO phase (32-bit) over the taps of the row;
    buffer has 512 samples."""
    row = coefs[phase_fraction >> 24]
    return sum(buffer[(index + k) % DEPTH] * c for k, c in enumerate(row))


def filter_output(buffer, index, phase_fraction, coefs):
    acc = filter_accumulate(buffer, index, phase_fraction, coefs)
    return saturate16((acc + (1 << 14)) >> 15)


# --------------------------------------------------------------------
# Phase detector and loop filter
# --------------------------------------------------------------------

def phase_error(write_marker, index, phase_fraction):
    distance = (write_marker - index) % DEPTH
    return (distance - 256) * 256 - (phase_fraction >> 24)


def loop_update(error, freq, kp, ki, fmin, fmax):
    """Returns the proportional correction C and the new frequency word."""
    correction = clamp(error * kp * 256, -CLAMP_C, CLAMP_C)
    low = max(to_signed(fmin, 32), -CLAMP_F)
    high = min(to_signed(fmax, 32), CLAMP_F)
    return correction, clamp(freq + error * ki, low, high)


def saturate_error16(error):
    return clamp(error, -32768, 32767)


# --------------------------------------------------------------------
# Host access timing, bank swap and FILL
# --------------------------------------------------------------------

# A request whose last byte is sampled at clk_ring edge k takes effect at
# the fifth clk_bb edge after clk_ring edge k + 2, or at the sixth when the
# request synchronizer's first stage misses its first edge.
ACCEPT_EDGES = (5, 6)

# The select moves four edges after a swap is accepted at edge A, so the
# first NCO position read under it is the one loaded at A + 3, and its
# output, the first of the incoming bank, leaves 12 edges later. Every
# earlier output uses the outgoing bank.
SWAP_TO_OUTPUT = 15


def swap_window():
    """Output edges, counted from the first clk_bb edge after clk_ring edge
    k + 2 as edge 1, from which the incoming bank may and must be used."""
    return tuple(edges + SWAP_TO_OUTPUT for edges in ACCEPT_EDGES)


def fill_reading(loop_edges):
    """FILL as read by the host, from the distances (16 * Wc - I) mod 512
    taken at each edge of the loop region's clock since rst_bb_n. That clock
    runs while run is 1 and during a log read, so with run at 0 FILL holds
    the distance of the last such edge, and reads 0 if there was none."""
    return loop_edges[-1] % DEPTH if loop_edges else 0


# --------------------------------------------------------------------
# Closed loop at sample level
# --------------------------------------------------------------------

class LoopRun:
    """Writer and reader on their own clocks, markers, decimation and loop.

    The crossing is a toggle one clk_link cycle after the marker, two
    synchronizer edges, detection at the third clk_bb edge, and the new step
    loaded five edges after detection.
    """

    IDLE, ACQUIRE, TRACK = range(3)

    def __init__(self, ppm, kp=LOOP_KP, ki=LOOP_KI, freq_init=0,
                 fmin=0xFFE00000, fmax=0x00200000, lock_thresh=0x100,
                 spacing=32, decim=0, loop_open=False, period_bb=PERIOD_NS,
                 period_link=None, link_offset_ns=1.3):
        self.period_bb = period_bb
        nominal = period_bb if period_link is None else period_link
        self.period_link = nominal / (1.0 + ppm * 1e-6)
        self.link_offset = link_offset_ns
        self.kp, self.ki = kp, ki
        self.freq_init = to_signed(freq_init, 32)
        self.fmin, self.fmax = fmin, fmax
        self.lock_thresh = lock_thresh
        self.spacing, self.decim = spacing, decim
        self.loop_open = loop_open

    def written(self, time_ns):
        if time_ns < self.link_offset:
            return 0
        return int(math.floor((time_ns - self.link_offset) / self.period_link)) + 1

    def used_markers(self, cycles):
        """Sample index and step-load edge of every used marker."""
        markers = []
        last_used = None
        counted = 0
        first = True
        sample = self.spacing - 1
        end_ns = (cycles + 2) * self.period_bb
        while self.link_offset + sample * self.period_link < end_ns:
            candidate = counted % (self.decim + 1) == 0
            if candidate and last_used is not None and sample - last_used <= 15:
                sample += self.spacing
                continue
            counted += 1
            if candidate:
                last_used = sample
                if first:
                    first = False
                else:
                    toggle_ns = self.link_offset + (sample + 1) * self.period_link
                    first_edge = int(math.floor(toggle_ns / self.period_bb)) + 1
                    markers.append((sample, first_edge + 2))
            sample += self.spacing
        return markers

    def run(self, cycles, stops=(), log_reads=(), short=None):
        """Edge by edge from the start, with run at 1 except in stops.

        stops holds (fall, rise) pairs of clk_bb edges at which a CONTROL
        write clears and sets run (rise None for no restart). The loop
        region's clock passes edge n while run was 1 after edge n - 2, so
        it still passes the edge after run falls, at which tracking ends.
        log_reads holds edges of LOG_DATA_HI reads, which run that clock
        for the few edges of the access. short maps the number of a used
        marker in tracking (from 0) to the samples that the buffer is short
        at that marker alone, as after a stall that the link makes up.
        """
        detect = {edge: sample for sample, edge in self.used_markers(cycles)}
        short = short or {}
        run_low = [(fall, cycles if rise is None else rise) for fall, rise in stops]
        log_window = {edge + k for edge in log_reads for k in range(2, 6)}

        def run_after(edge):
            return not any(fall <= edge < rise for fall, rise in run_low)

        pending = {}
        state = self.ACQUIRE
        steps_seen = 0
        coarse_last = None
        index = 0
        phase = 0
        freq = self.freq_init
        step = freq
        locked = False
        run_length = 0
        quiet = 0
        used_count = 0
        trace = {"lock_cycle": None, "errors": [], "freq": [], "fill": [],
                 "positions": [], "faults": 0, "acquired": None, "reported": []}
        for edge in range(cycles):
            now = edge * self.period_bb
            coarse = (self.written(now - 2 * self.period_bb) // 16) * 16
            stepped = coarse_last is not None and coarse != coarse_last
            coarse_last = coarse
            if not (run_after(edge - 2) or edge in log_window):
                trace["reported"].append(locked and state == self.TRACK)
                continue
            fill = (coarse - index) % DEPTH
            tracking_before = state == self.TRACK

            # read state and fill monitor
            if stepped:
                steps_seen += 1
            if not run_after(edge - 1):
                state = self.IDLE
            elif state == self.IDLE:
                state = self.ACQUIRE
                steps_seen = 0
            elif state == self.TRACK and (fill < 32 or fill > 464):
                state = self.ACQUIRE
                steps_seen = 0
                trace["faults"] += 1

            # marker detection
            error = None
            if edge in detect and state != self.IDLE:
                marker = detect[edge]
                if state == self.ACQUIRE and steps_seen >= 20:
                    index = (marker - 256) % DEPTH
                    phase = 0
                    freq = self.freq_init
                    step = freq
                    state = self.TRACK
                    trace["acquired"] = edge
                elif state == self.TRACK:
                    error = phase_error(marker, index, phase) - 256 * short.get(used_count, 0)
                    used_count += 1
                    trace["errors"].append((edge, error))
                    if not self.loop_open:
                        pending[edge + 5] = loop_update(
                            error, freq, self.kp, self.ki, self.fmin, self.fmax)

            # lock monitor, which sees tracking as it was before the edge
            if not tracking_before:
                locked = False
                run_length = 0
                quiet = 0
            elif error is not None:
                quiet = 0
                if abs(error) <= self.lock_thresh:
                    run_length += 1
                else:
                    run_length = 0
                    locked = False
                if run_length >= 8 and not locked:
                    locked = True
                    if trace["lock_cycle"] is None:
                        trace["lock_cycle"] = edge
            else:
                quiet += 1
                if quiet >= 4096:
                    locked = False
                    run_length = 0

            # NCO edge
            trace["positions"].append((index, phase))
            if state != self.IDLE:
                index, phase, _ = nco_step(index, phase, step)
            if edge in pending:
                correction, freq = pending.pop(edge)
                step = freq + correction
            else:
                step = self.freq_init if self.loop_open else freq
            trace["freq"].append(freq)
            trace["fill"].append(fill)
            trace["reported"].append(locked and state == self.TRACK)
        trace["locked"] = locked
        return trace


def status_reads(reported, reads):
    """STATUS bits 0 and 8 returned by reads registered at the given clk_bb
    edges. Bit 0 is locked while tracking, reported[n] being its value after
    edge n. lock_lost is set at the edge after that bit falls and cleared
    by a read that returned it; a set wins, so a read in the cycle of the
    set returns 0 and the next read returns 1. All start at 0 (rst_bb_n)."""
    results = []
    read_edges = set(reads)
    lost = False
    for edge in range(len(reported)):
        before = edge >= 1 and reported[edge - 1]
        if edge in read_edges:
            results.append((edge, int(before), int(lost)))
        if edge >= 2 and reported[edge - 2] and not before:
            lost = True
        elif edge in read_edges:
            lost = False
    return results


def summarise(ppm, kp, ki, cycles, spacing=32, decim=0, period_bb=PERIOD_NS, period_link=None):
    trace = LoopRun(ppm, kp, ki, spacing=spacing, decim=decim, period_bb=period_bb,
                    period_link=period_link).run(cycles)
    lock = trace["lock_cycle"]
    late = [abs(e) for edge, e in trace["errors"] if lock is not None and edge > lock]
    fill = fill_reading(trace["fill"])
    expected = round(ppm * 1e-6 * (1 << 32))
    return {
        "ppm": ppm, "kp": kp, "ki": ki, "spacing": spacing, "decim": decim,
        "acquired": trace["acquired"], "lock": lock, "locked": trace["locked"],
        "max_error_after_lock": max(late) if late else None,
        "freq": trace["freq"][-1], "freq_expected": expected,
        "fill": fill, "faults": trace["faults"],
    }


# --------------------------------------------------------------------
# Channel switches
# --------------------------------------------------------------------

# The DAC output at edge t + 12 is the filter output for the position
# loaded into the NCO at edge t
OUTPUT_LATENCY = 12


def first_valid_after_switch(loaded, taken, taps=TAPS):
    """Edge of the first valid output of a channel switched on by a CONTROL
    write taken at edge A: j + 12, where j is the (taps/2)-th edge at or
    after A whose loaded index lies in another buffer word than the one
    loaded at the edge before. loaded[n] is the index loaded at edge n,
    counted from the write counter's start."""
    advances = 0
    for edge in range(taken, len(loaded)):
        if loaded[edge] // 2 != loaded[edge - 1] // 2:
            advances += 1
            if advances == taps // 2:
                return edge + OUTPUT_LATENCY
    return None


def switch_cases(taps=TAPS, cycles=8000, period_bb=PERIOD_NS, period_link=None):
    """First valid output after a switch-on at eight edges in a row once the
    loop is locked at +300 ppm, with the word advance at the edge before."""
    trace = LoopRun(300, period_bb=period_bb, period_link=period_link).run(cycles)
    loaded = [index for index, _ in trace["positions"][1:]]
    start = trace["lock_cycle"]
    if start is None:
        return []
    cases = []
    for taken in range(start, start + 8):
        entered = loaded[taken - 1] // 2 != loaded[taken - 2] // 2
        cases.append((taken, first_valid_after_switch(loaded, taken, taps), entered))
    return cases


# --------------------------------------------------------------------
# STATUS lock bits
# --------------------------------------------------------------------

def status_cases(period_bb=PERIOD_NS, period_link=None):
    """Bits 0 and 8 in the cases that the testbench covers."""
    cases = []
    periods = {"period_bb": period_bb, "period_link": period_link}

    # run falls at edge A while locked, a log read and a restart follow
    loop = LoopRun(300, lock_thresh=0x180, spacing=16, **periods)
    lock = loop.run(4000)["lock_cycle"]
    fall = lock + 500
    reads = [fall + k for k in range(5)] + [fall + 100, fall + 300, fall + 401, fall + 402]
    trace = loop.run(fall + 1000, stops=[(fall, fall + 400)], log_reads=[fall + 200])
    cases.append(("run falls at edge A", fall, status_reads(trace["reported"], reads)))

    # one marker 3 samples short, read before and 9 used markers after it
    loop = LoopRun(300, lock_thresh=0x180, **periods)
    trace = loop.run(6000)
    errors = trace["errors"]
    number = next(n for n, (edge, _) in enumerate(errors) if edge > trace["lock_cycle"] + 100)
    step_edge = errors[number][0]
    trace = loop.run(6000, short={number: 3})
    after = trace["errors"][number + 9][0] + 20
    reads = [step_edge - 10, after, after + 1, after + 2]
    cases.append(("one marker short by 3 samples", step_edge,
                  status_reads(trace["reported"], reads)))

    # open loop about 2200 ppm off, LOCK_THRESH at reset, read after 2500 cycles
    loop = LoopRun(300, freq_init=0x00A3D70B, loop_open=True, **periods)
    trace = loop.run(4000)
    read = trace["acquired"] + 2600
    cases.append(("open loop 2500 ppm fast", trace["acquired"],
                  status_reads(trace["reported"], [read, read + 1])))
    return cases


# --------------------------------------------------------------------
# Gain choice
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="closed-loop runs of the model")
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--sweep", action="store_true", help="try other gains too")
    parser.add_argument("--status", action="store_true",
                        help="STATUS locked and lock_lost in the testbench's cases")
    parser.add_argument("--switch", action="store_true",
                        help="first valid output after a channel switch, at the tap count")
    parser.add_argument("--taps", type=int, choices=(6, 8), default=TAPS, help="taps per phase")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS, help="clk_bb period")
    parser.add_argument("--link-period-ns", type=float, default=None,
                        help="nominal clk_link period, offset by each run's ppm; default clk_bb's")
    args = parser.parse_args()
    periods = {"period_bb": args.period_ns, "period_link": args.link_period_ns}
    link = args.period_ns if args.link_period_ns is None else args.link_period_ns
    print(f"clk_bb {args.period_ns:.4f} ns, clk_link {link:.4f} ns nominal")

    if args.status:
        for name, origin, results in status_cases(**periods):
            print(f"{name}, edge {origin}")
            for edge, locked, lost in results:
                print(f"  read at {edge - origin:+5d}: locked {locked} lock_lost {lost}")
        return

    if args.switch:
        print(f"{args.taps} taps, switch-on after {args.taps // 2} word advances")
        for taken, first, entered in switch_cases(args.taps, args.cycles, **periods):
            where = "enters" if entered else "stays in"
            print(f"  write taken at edge {taken}: first valid output at A + {first - taken} "
                  f"(edge before A {where} a new word)")
        return

    gains = [(LOOP_KP, LOOP_KI)]
    if args.sweep:
        gains += [(kp, ki) for kp in (0x0800, 0x2000, 0x4000, 0x8000)
                  for ki in (0x0100, 0x0400, 0x1000)]
    header = "ppm    KP     KI     K   decim acquired lock  max|e| F         F(ppm)    fill faults"
    print(header)
    for kp, ki in gains:
        for ppm, spacing, decim in ((300, 32, 0), (-300, 32, 0), (300, 9, 1), (-300, 9, 1)):
            s = summarise(ppm, kp, ki, args.cycles, spacing, decim, **periods)
            print(f"{ppm:+5d} 0x{kp:04X} 0x{ki:04X} {spacing:3d} {decim:5d} "
                  f"{str(s['acquired']):8s} {str(s['lock']):5s} "
                  f"{str(s['max_error_after_lock']):6s} {s['freq']:9d} "
                  f"{s['freq'] / (1 << 32) * 1e6:8.1f} {s['fill']:5d} {s['faults']:3d}")


if __name__ == "__main__":
    main()
