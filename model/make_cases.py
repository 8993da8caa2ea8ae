#!/usr/bin/env python3
# ============================================================================
# make_cases.py : generates the vector files in tests/cases
# ============================================================================
"""Generates every vector file in tests/cases/ (grade 1) and tests/cases/sg2/
(grade 2) of the six-engine block, and tests/cases/e5/ of the five-engine
derivative (grade 1): NAME.param.hex, NAME.rx.hex, NAME.tx.hex, NAME.exp.hex
and NAME.power.hex, and the files of regs, from the echo channel and the
reference model.
The files are generated, so edit this script and run it again rather than
editing them."""

import argparse
import dataclasses
import fractions
import functools
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import echo_channel as channel                                   # noqa: E402
from jicin_ec_model import (ADDR_CTRL, ADDR_LOOP_GAIN,            # noqa: E402
                            ADDR_MU_SHIFT, ADDR_STEP, CTRL_ADAPT, CTRL_CLEAR,
                            CTRL_LINK_UP, CTRL_LOOP, ENGINES, GRADE_1, GRADES,
                            PARAM_TAG, START_PERIODS, START_PHASE,
                            TAPS_PER_ENG, WRITE_WORDS, EchoCanceller, PowerUnit,
                            Registers, first_period, id_value, res_power_words,
                            stamps_at, stream_stamps)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")


# The five-engine derivative runs at grade 1 only.
ENGINE_CHOICES = {6: tuple(GRADES), 5: (1,)}


def case_dir(grade, engines=ENGINES):
    folder = os.path.join(CASE_DIR, grade.folder)
    return folder if engines == ENGINES else os.path.join(folder, f"e{engines}")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Stream periods, the reference lead and every other time come from the
# grade's timeline in the model.
REF_RMS      = 2000.0
FAR_RMS      = 60.0
NOISE_RMS    = 3.0
RMS_WINDOW   = 256
MARGIN       = 2
FIFO_BACKLOG = 21             # full receive FIFO and the period in flight
EXACT_SLACK  = 1.25           # RMS bound over the model's own final RMS

ADAPT_LOOP = CTRL_ADAPT | CTRL_LOOP


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class Write:
    sample:  int              # receive sample whose visible cycle V(n) places it
    offset:  int              # cycles from V(n) to the first cycle it holds
    address: int
    value:   int
    strobe:  int = 0xF


@dataclasses.dataclass
class Plan:
    regs:      Registers
    n_rx:      int
    response:  np.ndarray
    reference: str = "random"
    backlog:   int = FIFO_BACKLOG
    bound:     bool = True
    writes:    tuple = ()


@dataclasses.dataclass
class Case:
    name:      str
    seed:      int
    tx_period: int
    plans:     list
    summary:   str


def regs(ctrl, span, delay, step, gain, mu, engines=ENGINES):
    return Registers(ctrl=ctrl, span=span, bulk_delay=delay,
                     step=step & 0xFFFFFFFF, loop_gain=gain, mu_shift=mu,
                     engines=engines)


# ----------------------------------------------------------------------------
# Settings written while periods run
# ----------------------------------------------------------------------------
# Each round writes every live setting once, at one offset from the visible
# cycle of its sample, and flips it: MU_SHIFT between 2 and 5, KP_SHIFT
# between 1 and 3 and KI_SHIFT between 8 and 6, each through its own byte
# strobe, STEP by 2^22, ADAPT and LOOP. The other bytes of a LOOP_GAIN write
# carry a pattern that the strobes must mask. ADAPT and LOOP go off last in
# one round and on first in the next, so that the other writes are used.
WRITE_SPACING  = 7
WRITE_MARGIN_PS = 20
LIVE_STEP      = 1 << 22


def live_writes(base, first_sample, offsets):
    state = dataclasses.replace(base, ctrl=base.ctrl | CTRL_LINK_UP)
    writes = []
    sample = first_sample
    for round_index, offset in enumerate(offsets):
        order = ("MU_SHIFT", "KP_SHIFT", "KI_SHIFT", "STEP", "ADAPT", "LOOP")
        if round_index % 2:
            order = order[::-1][:2] + order[:4]
        for setting in order:
            strobe = 0xF
            if setting == "MU_SHIFT":
                address, value = ADDR_MU_SHIFT, 7 - state.mu_shift
            elif setting in ("ADAPT", "LOOP"):
                address = ADDR_CTRL
                value = state.ctrl ^ (CTRL_ADAPT if setting == "ADAPT" else CTRL_LOOP)
            elif setting == "KP_SHIFT":
                address, strobe = ADDR_LOOP_GAIN, 0x1
                value = 0x5A5A5A00 | (4 - state.kp_shift)
            elif setting == "KI_SHIFT":
                address, strobe = ADDR_LOOP_GAIN, 0x2
                value = 0xA5A500A5 | (14 - state.ki_shift) << 8
            else:
                address = ADDR_STEP
                change = LIVE_STEP if state.step == base.step else -LIVE_STEP
                value = (state.step + change) & 0xFFFFFFFF
            state.write(address, value, strobe)
            writes.append(Write(sample, offset, address, value, strobe))
            sample += WRITE_SPACING
    return tuple(writes)


def build_cases(grade=GRADE_1, engines=ENGINES):
    slow_tx = grade.tx_slow_ps         # reference slower than receive
    fast_tx = grade.tx_fast_ps         # reference faster
    slow = channel.matched_step(grade.rx_ps, slow_tx)
    fast = channel.matched_step(grade.rx_ps, fast_tx)
    taps = TAPS_PER_ENG * engines
    spread = channel.profile_spread(np.random.default_rng(11), taps)
    boundaries = channel.profile_boundaries(taps)
    lag10 = 0.6 * channel.profile_lag(10, taps)
    near = 0.6 * channel.profile_lag(4, taps)
    every = engines                    # SPAN of all engines
    settings = functools.partial(regs, engines=engines)
    cases = []

    cases.append(Case("workload", 101, slow_tx, [
        Plan(settings(ADAPT_LOOP, every, 64, slow, 0x0A02, 2), 3000, spread),
    ], f"sustained traffic, echo over all {taps} taps, adapt and loop on"))

    cases.append(Case("backlog", 102, fast_tx, [
        Plan(settings(ADAPT_LOOP, every, 96, fast, 0x0A02, 2), 2000, boundaries),
    ], "echo at the engine boundaries, periods back to back (DR-01)"))

    # The step leaves half of the offset to the loop, so that holding lock
    # needs the loop.
    cases.append(Case("lag10", 103, slow_tx, [
        Plan(settings(ADAPT_LOOP, 1, 64, slow // 2, 0x0400, 2), 3000, lag10),
    ], "main echo tap at lag 10, loop holds lock (DR-02)"))

    cases.append(Case("span", 104, fast_tx, [
        Plan(settings(ADAPT_LOOP, every, 64, fast, 0x0A02, 2), 1100, spread),
        Plan(settings(CTRL_CLEAR | ADAPT_LOOP, 2, 64, fast, 0x0A02, 2), 700, spread),
        Plan(settings(ADAPT_LOOP, every, 64, fast, 0x0A02, 2), 900, spread),
    ], f"span {every}, span 2 with clear pass, span {every} (DR-03)"))

    # A backlog at a bulk delay of 488 would push the window past its end.
    # Settings written while the periods run: the first session has them
    # hold from c0 and from inside a period, the second from V(n), from
    # c0 + 1 and from inside a period.
    bulk_short = settings(ADAPT_LOOP, 2, 8, slow, 0x0801, 2)
    bulk_long = settings(ADAPT_LOOP, 2, 488, slow, 0x0801, 2)
    cases.append(Case("bulk", 105, slow_tx, [
        Plan(bulk_short, 1000, near, writes=live_writes(bulk_short, 150, (1, 17))),
        Plan(bulk_long, 1300, near, backlog=0, writes=live_writes(bulk_long, 640, (0, 2, 18, 0))),
    ], "bulk delay 8, then 488 (DR-09), settings written while periods run"))

    cases.append(Case("slip", 106, fast_tx, [
        Plan(settings(ADAPT_LOOP, 2, 400, 1 << 27, 0x0801, 2), 800, near, bound=False),
        Plan(settings(ADAPT_LOOP, 2, 100, -(1 << 27), 0x0801, 2), 790, near, bound=False),
    ], "forward slips, then backward slips"))

    # Loop gains of 0 saturate the integrator and the correction, and a step
    # at either end of its range saturates the phase step.
    full = 0.9 * channel.profile_lag(4, taps)
    cases.append(Case("fullscale", 107, slow_tx, [
        Plan(settings(CTRL_ADAPT, every, 64, (1 << 32) // 256, 0x0801, 0), 900,
             full, reference="fullscale", bound=False),
        Plan(settings(ADAPT_LOOP, 2, 488, 0x7FFFFFFF, 0x0000, 0), 641,
             full, reference="fullscale", bound=False, backlog=0),
        Plan(settings(ADAPT_LOOP, every, 8, -(1 << 31), 0x0000, 0), 700,
             full, reference="fullscale", bound=False),
    ], "alternating full-scale reference, mu through 0.5 (DR-04), then steps at both limits"))

    # Events sit where no reference edge falls in the stamp's open window
    # around the receive edge that they re-centre on.
    cases.append(Case("linkdown", 108, slow_tx, [
        Plan(settings(ADAPT_LOOP, 2, 64, slow, 0x0801, 2), 3000, near),
    ], "link-down and link-up in mid-traffic (DR-05)"))

    cases.append(Case("overflow", 109, fast_tx, [
        Plan(settings(ADAPT_LOOP, 2, 64, fast, 0x0801, 2), 2000, near),
    ], "receive FIFO overflow and re-centre (DR-07)"))

    cases.append(Case("resets_data", 110, slow_tx, [
        Plan(settings(ADAPT_LOOP, 2, 64, slow, 0x0801, 2), 3000, near),
    ], "receive reset, then reference reset (DR-06, DR-08)"))

    cases.append(Case("resets_ctrl", 111, fast_tx, [
        Plan(settings(ADAPT_LOOP, 2, 64, fast, 0x0801, 2), 3000, near),
    ], "core reset, then register reset"))

    return cases


# ----------------------------------------------------------------------------
# Events modelled to the residual
# ----------------------------------------------------------------------------
# Each event names the receive sample where it takes effect, as the bench
# places it and checks it:
#   ("down", s)           the link goes down after the residual of sample s - 1
#   ("up", s)             a link-up whose first period takes sample s
#   ("gap", s, n, extra)  receive samples s to s + n - 1 are lost and the next
#                         period re-centres, its stamp counting extra cycles
#   ("core", s, t)        a core reset after the residual of sample s - 1, and
#                         the link-up that follows it takes sample t
#   ("ref", s, t, i, n)   a reference reset: the fresh count is held at zero
#                         from the period of sample s, the period of sample t
#                         is the first after the pair leaves reset and
#                         re-centres, and reference samples i to i + n - 1
#                         are lost
# A link-up keeps the reference samples whose edges come less than the
# grade's flush lead before the edge of receive sample s.
EXACT_EVENTS = {
    "linkdown": [("down", 500), ("up", 545), ("down", 2200), ("up", 2245)],
    "overflow": [("gap", 918, 2, 0)],
    "resets_data": [("gap", 500, 13, 0), ("ref", 2202, 2210, 2201, 11)],
    "resets_ctrl": [("gap", 420, 3, 0), ("core", 427, 452), ("core", 498, 547),
                    ("down", 900), ("up", 945)],
}

MARKS_MAX = 5


def event_run(events, plan, rx, ref, stamps, tx_period, restarts=None, grade=GRADE_1,
              engines=ENGINES):
    """Residuals at the port through the events, and the marks that the
    bench checks: (residual index, receive sample, bypass residuals).  The
    index of the first residual after each core reset goes to restarts."""
    rx_times = np.arange(len(rx), dtype=np.int64) * grade.rx_ps
    tx_times = np.arange(len(ref), dtype=np.int64) * tx_period - grade.lead_ps
    origin = grade.origin(grade.rx_ps, tx_period, grade.lead_ps)
    canceller = EchoCanceller(engines)
    residuals, marks = [], []
    start, first_ref, gaps, resets = 0, 0, [], []

    def session(stop):
        keep = np.zeros(len(rx), dtype=bool)
        keep[start:stop] = True
        for sample, count, _ in gaps:
            keep[sample: sample + count] = False
        kept = np.flatnonzero(keep)
        keep_ref = np.zeros(len(ref), dtype=bool)
        keep_ref[first_ref:] = True
        for *_, lost, count in resets:
            keep_ref[lost: lost + count] = False
        session_stamps = stamps_at(rx_times[kept], tx_times[keep_ref], grade, origin)
        if start == 0 and not resets:
            session_stamps = [stamps[i] for i in kept]
        recentre, fresh = set(), set()
        measured = [(0, 0)]
        for sample, count, extra in gaps:
            index = int(np.searchsorted(kept, sample + count))
            count_now, cycles = session_stamps[index]
            session_stamps[index] = (count_now, min(33, cycles + extra))
            recentre.add(index)
        for held, release, lost, _ in resets:
            fresh.add(int(np.searchsorted(kept, held)))
            recentre.add(int(np.searchsorted(kept, release)))
            measured.append((int(np.searchsorted(kept, held)),
                             int(np.count_nonzero(keep_ref[:lost]))))
        values, _ = canceller.run_session(plan.regs, [rx[i] for i in kept],
                                          [ref[i] for i in np.flatnonzero(keep_ref)],
                                          session_stamps, recentre_at=recentre, fresh_at=fresh,
                                          measured_after=measured)
        for sample, count, _ in gaps:
            add_mark(len(residuals) + int(np.searchsorted(kept, sample + count)), sample + count,
                     values, kept)
        for held, *_ in resets:
            add_mark(len(residuals) + int(np.searchsorted(kept, held)), held, values, kept)
        residuals.extend(values)

    def add_mark(index, sample, values, kept):
        local = index - len(residuals)
        length = 0
        while (local + length < len(values) and
               values[local + length] == 4 * rx[kept[local + length]]):
            length += 1
        marks.append((index, sample, length))

    for event in events:
        if event[0] in ("down", "core"):
            session(event[1])
            gaps, resets = [], []
        if event[0] == "core":
            canceller = EchoCanceller(engines)
            if restarts is not None:
                restarts.append(len(residuals))
        if event[0] in ("up", "core"):
            start = event[-1]
            first_ref = int(np.searchsorted(tx_times, rx_times[start] - grade.flush_lead_ps,
                                            side="right"))
            marks.append((len(residuals), start, 0))
        if event[0] == "gap":
            gaps.append(event[1:])
        if event[0] == "ref":
            resets.append(event[1:])
    session(len(rx))
    for position, mark in enumerate(marks):
        if mark[2] == 0:
            local = 0
            while (mark[0] + local < len(residuals) and
                   residuals[mark[0] + local] == 4 * rx[mark[1] + local]):
                local += 1
            marks[position] = (mark[0], mark[1], local)
    marks.sort()
    if len(marks) > MARKS_MAX:
        raise CaseError(f"{len(marks)} event marks, at most {MARKS_MAX}")
    return residuals, marks


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class CaseError(Exception):
    pass


def rms(values):
    values = np.asarray(values, dtype=np.float64)
    return float(np.sqrt(np.mean(values ** 2)))


# The receive edge of an event that re-centres must find no reference edge
# within 2.125 cycles (2 ns at grade 1) of the stamp's open window, and that
# of a link-up none within 2 cycles of the flush lead, so that neither of the
# model's two choices decides an outcome. Its stamp counts core_clk edges,
# so the receive edge and the reference edge that it counts from must keep
# 2 ps from every core_clk edge, beyond the ps rounding of the bench's edges.
EVENT_MARGIN_CYCLES = fractions.Fraction(17, 8)
FLUSH_MARGIN_CYCLES = 2
EDGE_MARGIN_PS      = 2


def event_edges(events):
    """(receive sample, kind) of the start of the session and of every event
    that re-centres."""
    yield 0, "start"
    for event in events:
        if event[0] == "up":
            yield event[1], "up"
        elif event[0] == "core":
            yield event[2], "up"
        elif event[0] == "gap":
            yield event[1] + event[2], "gap"
        elif event[0] == "ref":
            yield event[2], "ref"


def check_event_edges(case, grade=GRADE_1):
    margin = grade.ps(EVENT_MARGIN_CYCLES)
    flush_margin = grade.ps(FLUSH_MARGIN_CYCLES)
    origin = grade.origin(grade.rx_ps, case.tx_period, grade.lead_ps)
    period = grade.bench_core_ps
    for sample, kind in event_edges(EXACT_EVENTS[case.name]):
        t_rx = sample * grade.rx_ps
        nearest = (t_rx + grade.lead_ps) // case.tx_period
        for j in range(nearest - 1, nearest + 3):
            offset = j * case.tx_period - grade.lead_ps - t_rx
            if -grade.count_early_ps - margin < offset < grade.count_late_ps + margin:
                raise CaseError(f"{case.name}: reference edge {offset} ps from receive sample "
                                f"{sample}, inside the stamp window and its margin")
            if kind == "up" and abs(offset + grade.flush_lead_ps) < flush_margin:
                raise CaseError(f"{case.name}: reference edge {offset} ps from receive sample "
                                f"{sample}, within {flush_margin} ps of the flush lead")

        # A reference reset leaves the stamp at 33 cycles.
        if kind == "ref":
            continue
        counted = (t_rx + grade.lead_ps + grade.stamp_split_ps) // case.tx_period
        for time in (t_rx, counted * case.tx_period - grade.lead_ps):
            place = (origin + fractions.Fraction(time) / period) % 1
            if min(place, 1 - place) * period < EDGE_MARGIN_PS:
                raise CaseError(f"{case.name}: an edge of the stamp of receive sample {sample} "
                                f"falls within {EDGE_MARGIN_PS} ps of a core_clk edge")


def check_window(case, index, plan, trace, next_base, n_tx, grade=GRADE_1):
    """Every window check must clear its limits by MARGIN samples for any
    write index that the stream timing allows."""
    rx_times = np.arange(plan.n_rx, dtype=np.int64) * grade.rx_ps
    tx_times = np.arange(n_tx, dtype=np.int64) * case.tx_period - grade.lead_ps
    earliest = np.searchsorted(tx_times, rx_times - grade.count_early_ps, side="right")
    latest_time = rx_times + grade.count_late_ps + (plan.backlog + 2) * grade.rx_ps
    latest = np.searchsorted(tx_times, latest_time, side="right")
    bases = [record.b for record in trace[1:]] + [next_base]
    low = min(int(w) - b for w, b in zip(earliest, bases))
    high = max(int(w) - b for w, b in zip(latest, bases))
    if low < 4 + MARGIN or high > 508 - MARGIN:
        raise CaseError(f"{case.name} session {index}: window margin "
                        f"w - b spans {low} to {high}, limits 4 and 508")
    return low, high


def write_placement(grade, tx_period, sample):
    """Core_clk edges from the edge before the bench's stream start to the
    visible cycle V(sample), and the distance in ps from the sample's
    rx_clk edge to the nearest core_clk edge. The bench starts a session's
    streams at the falling edge after an axi_clk edge, so V(sample) falls
    on an axi_clk edge when the count is even."""
    period = grade.bench_core_ps
    lead = START_PERIODS * max(grade.rx_ps, tx_period) + grade.lead_ps
    place = START_PHASE + (lead + sample * grade.rx_ps) / period
    edges = math.floor(place)
    distance = min(place - edges, edges + 1 - place) * period
    return edges + 3, distance


def check_writes(case, index, plan, trace, grade=GRADE_1):
    """Start shift of the session (0 or 1 core_clk cycle) that puts the
    cycle from which every write holds on an axi_clk edge."""
    fill_needed = TAPS_PER_ENG * plan.regs.span_used + 2
    shifts = set()
    last = None
    for write in plan.writes:
        if last is not None and write.sample < last + WRITE_SPACING:
            raise CaseError(f"{case.name} session {index}: write at sample {write.sample} "
                            f"within {WRITE_SPACING} samples of the one before")
        last = write.sample
        if write.offset < 0 or write.sample + 5 >= plan.n_rx:
            raise CaseError(f"{case.name} session {index}: write at sample {write.sample}, "
                            f"offset {write.offset}, cannot be placed and read back")
        if trace[first_period(write.sample, write.offset)].F < fill_needed:
            raise CaseError(f"{case.name} session {index}: write at sample {write.sample} "
                            "comes before the settings are used")
        edges, distance = write_placement(grade, case.tx_period, write.sample)
        if distance < WRITE_MARGIN_PS:
            raise CaseError(f"{case.name} session {index}: rx_clk edge of sample {write.sample} "
                            f"{float(distance):.0f} ps from a core_clk edge")
        shifts.add((edges + write.offset) % 2)
    if len(shifts) > 1:
        raise CaseError(f"{case.name} session {index}: writes need both parities of V(n)")
    return shifts.pop() if shifts else 0


def write_records(index, plan, trace):
    """Words of NAME.writes.hex for the writes of one session."""
    words = []
    for write in plan.writes:
        phases = [trace[write.sample + k].phase for k in range(1, 5)]
        words += [index, write.sample, write.offset, write.address, write.value,
                  write.strobe] + phases
    return words


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------
def hex_word(value, digits):
    return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}"


def session_inputs(case, grade=GRADE_1):
    """Streams and stamps of every session of a case, in order."""
    rng = np.random.default_rng(case.seed)
    for index, plan in enumerate(case.plans):
        n_tx = channel.tx_count(plan.n_rx, grade.rx_ps, case.tx_period, grade.lead_ps)
        if plan.reference == "fullscale":
            ref = channel.alternating_full_scale(n_tx)
        else:
            ref = channel.reference_samples(rng, n_tx, REF_RMS)
        path = channel.aligned_path(plan.response, plan.regs.delay_used)
        streams = channel.session_streams(rng, ref, path, plan.n_rx, grade.rx_ps,
                                          case.tx_period, grade.lead_ps,
                                          far_rms=FAR_RMS, noise_rms=NOISE_RMS)
        if streams.clipped:
            raise CaseError(f"{case.name} session {index}: {streams.clipped} "
                            "receive samples clipped")
        stamps = stream_stamps(plan.n_rx, n_tx, grade.rx_ps, case.tx_period, grade.lead_ps,
                               grade)
        if stamps[0][0] != 1:
            raise CaseError(f"{case.name} session {index}: first stamp counts "
                            f"{stamps[0][0]} reference samples, not 1")
        yield index, plan, streams, ref, stamps


def generate(case, grade=GRADE_1, engines=ENGINES):
    """Returns the file contents of one case and a summary of its sessions."""
    canceller = EchoCanceller(engines)
    param = [0] * 64
    param[0:6] = [len(case.plans), grade.rx_ps, case.tx_period, grade.lead_ps, PARAM_TAG,
                  id_value(engines)]
    rx_lines, tx_lines, exp_lines, notes = [], [], [], []
    power_lines = []
    power = PowerUnit()       # from the reset that starts the case
    edge = 0
    write_words = []

    for index, plan, streams, ref, stamps in session_inputs(case, grade):
        n_tx = len(ref)
        writes = [(first_period(write.sample, write.offset), write.address, write.value,
                   write.strobe) for write in plan.writes]
        if writes and case.name in EXACT_EVENTS:
            raise CaseError(f"{case.name}: writes in a case with events")
        residuals, trace = canceller.run_session(plan.regs, streams.rx, ref, stamps,
                                                 writes=writes)
        param[7] |= check_writes(case, index, plan, trace, grade) << index
        write_words += write_records(index, plan, trace)
        if canceller.window_error:
            raise CaseError(f"{case.name} session {index}: window error")
        margin = check_window(case, index, plan, trace, canceller.next_base, n_tx, grade)
        forward = sum(1 for record in trace[1:] if record.slip > 0)
        back = sum(1 for record in trace[1:] if record.slip < 0)
        final_step = canceller.next_base - trace[-1].b
        if final_step != 1:
            raise CaseError(f"{case.name} session {index}: slip after the last period")

        final_rms = rms(residuals[-RMS_WINDOW:])
        event_rms = 0.0
        n_exact = plan.n_rx
        restarts = []
        bound = math.ceil(EXACT_SLACK * final_rms)
        if case.name in EXACT_EVENTS:
            if len(case.plans) != 1:
                raise CaseError(f"{case.name}: events need a case of one session")
            check_event_edges(case, grade)
            residuals, marks = event_run(EXACT_EVENTS[case.name], plan, streams.rx, ref,
                                         stamps, case.tx_period, restarts, grade, engines)
            n_exact = len(residuals)
            event_rms = rms(residuals[-RMS_WINDOW:])
            bound = math.ceil(EXACT_SLACK * event_rms)
            param[46] = 1
            param[47] = len(marks)
            for position, mark in enumerate(marks):
                param[48 + 3 * position: 51 + 3 * position] = mark
        if not plan.bound:
            bound = 0

        base = 16 + 16 * index
        param[base: base + 16] = [
            plan.n_rx, n_tx, plan.regs.ctrl, plan.regs.span, plan.regs.bulk_delay,
            plan.regs.step, plan.regs.loop_gain, plan.regs.mu_shift, n_exact,
            len(rx_lines), len(tx_lines), len(exp_lines), bound, forward, back,
            trace[-1].phase]
        rx_lines += [hex_word(v, 4) for v in streams.rx]
        tx_lines += [hex_word(v, 4) for v in ref]
        exp_lines += [hex_word(v, 4) for v in residuals]
        # RES_POWER runs on over the sessions: a link-down holds it and a
        # link-up does not clear it. Residuals leave one a receive period
        # (34 core_clk edges) apart.
        if index > 0:
            power.event("link_up", edge)
        for position, residual in enumerate(residuals):
            edge += 34
            if position in restarts:
                power.event("core_rst_n", edge - 10)
            power.transfer(edge, residual)
            power_lines.append(hex_word(power.read_word(edge + 18)[0], 8))
        edge = power.earliest_link_down()
        power.event("link_down", edge)
        notes.append(dict(n_rx=plan.n_rx, n_tx=n_tx, final_rms=final_rms, bound=bound,
                          event_rms=event_rms,
                          forward=forward, back=back, margin=margin,
                          bypass_rms=rms([4 * r for r in streams.rx[-RMS_WINDOW:]])))

    notes[-1]["stats"] = dict(canceller.stats)
    param[6] = len(write_words) // WRITE_WORDS
    files = {
        case.name + ".param.hex": "\n".join(hex_word(v, 8) for v in param) + "\n",
        case.name + ".rx.hex": "\n".join(rx_lines) + "\n",
        case.name + ".tx.hex": "\n".join(tx_lines) + "\n",
        case.name + ".exp.hex": "\n".join(exp_lines) + "\n",
        case.name + ".power.hex": "\n".join(power_lines) + "\n",
    }
    if write_words:
        files[case.name + ".writes.hex"] = "\n".join(hex_word(v, 8) for v in write_words) + "\n"
    return files, notes


# ----------------------------------------------------------------------------
# Register test
# ----------------------------------------------------------------------------
# The register test runs with ADAPT off after a clear pass, so every residual
# is the bypass value 4 r(n). A first stream of 46 samples leaves whole (24
# residuals, then two in the output stage and 20 in the receive FIFO), and a
# second one from sample 0 meets a full receive FIFO, so the port takes it
# up again at REGS_RESUME and carries REGS_SECOND residuals before link-down.
REGS_SEED    = 112
REGS_SAMPLES = 4096
REGS_FIRST   = 46
REGS_RESUME  = 23
REGS_SECOND  = 13


def generate_regs(grade=GRADE_1, engines=ENGINES):
    rng = np.random.default_rng(REGS_SEED)
    rx = [-8192, 8191, -8192] + [int(v) for v in rng.integers(-8192, 8192, REGS_SAMPLES - 3)]
    taken = rx[:REGS_FIRST] + rx[REGS_RESUME: REGS_RESUME + REGS_SECOND]
    residuals = [4 * r for r in taken]
    param = [0] * 64
    param[0:6] = [0, grade.rx_ps, grade.rx_ps, grade.lead_ps, PARAM_TAG, id_value(engines)]
    return {
        "regs.param.hex": "\n".join(hex_word(v, 8) for v in param) + "\n",
        "regs.rx.hex": "\n".join(hex_word(v, 4) for v in rx) + "\n",
        "regs.exp.hex": "\n".join(hex_word(v, 4) for v in residuals) + "\n",
        "regs.power.hex": "\n".join(hex_word(v, 8) for v in res_power_words(residuals)) + "\n",
    }


def generate_all(grade=GRADE_1, engines=ENGINES):
    outputs = generate_regs(grade, engines)
    summaries = {}
    for case in build_cases(grade, engines):
        files, notes = generate(case, grade, engines)
        outputs.update(files)
        summaries[case.name] = notes
    return outputs, summaries


def main():
    parser = argparse.ArgumentParser(description="Generate the Jicin-EC vector files")
    parser.add_argument("--grade", type=int, choices=sorted(GRADES),
                        help="speed grade to write (every grade of the engine count "
                        "when left out)")
    parser.add_argument("--engines", type=int, choices=sorted(ENGINE_CHOICES),
                        default=ENGINES, help="engine count of the block (6 by default, "
                        "5 writes tests/cases/e5 at grade 1)")
    parser.add_argument("--out", help="output folder of a single grade "
                        "(tests/cases, tests/cases/sg2 or tests/cases/e5 by default)")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    if args.out and not args.grade:
        parser.error("--out needs --grade")
    numbers = ENGINE_CHOICES[args.engines]
    if args.grade and args.grade not in numbers:
        parser.error(f"{args.engines} engines run at grade {', '.join(map(str, numbers))} only")

    for grade in [GRADES[args.grade]] if args.grade else [GRADES[n] for n in numbers]:
        start = time.time()
        try:
            outputs, summaries = generate_all(grade, args.engines)
        except CaseError as error:
            print(f"make_cases: grade {grade.number}, {args.engines} engines: {error}",
                  file=sys.stderr)
            return 1
        folder = args.out or case_dir(grade, args.engines)
        os.makedirs(folder, exist_ok=True)
        for name, text in outputs.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        if not args.quiet:
            for name, notes in summaries.items():
                for index, note in enumerate(notes):
                    print(f"{name:12s} s{index} rx {note['n_rx']:5d}  rms {note['final_rms']:7.1f}"
                          f"  events {note['event_rms']:7.1f}  bypass {note['bypass_rms']:7.1f}"
                          f"  bound {note['bound']:5d}"
                          f"  slips +{note['forward']} -{note['back']}"
                          f"  w-b {note['margin'][0]}..{note['margin'][1]}")
                print(f"{'':12s} {notes[-1]['stats']}")
        print(f"make_cases: grade {grade.number}, {args.engines} engines, {len(outputs)} files in "
              f"{os.path.relpath(folder, ROOT)} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
