# ============================================================================
# test_model.py : checks of the reference model and the vectors
# ============================================================================

import copy
import dataclasses
import math
import os
import shutil
import sys
import tempfile
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import echo_channel as channel                                   # noqa: E402
import make_cases                                                # noqa: E402
from jicin_ec_model import (ADDR_BULK_DELAY, ADDR_CTRL,          # noqa: E402
                            ADDR_LOOP_GAIN, ADDR_MU_SHIFT, ADDR_SPAN, ADDR_STEP,
                            CTRL_ADAPT, CTRL_LINK_UP, CTRL_LOOP, ENGINES, GRADE_1,
                            GRADES, ID_VALUE, PHASE_WRAP, POWER_MAX, POWER_STEPS,
                            POWER_VALID, TAPS_PER_ENG, WRITE_WORDS, EchoCanceller,
                            PowerUnit, Registers, engines_of, farrow, farrow_raw,
                            first_period, grade_of, id_value, power_word, read_hex,
                            read_writes, replay, res_power,
                            res_power_step, res_power_words, session_writes,
                            signed16, stamps_at, stream_stamps)

GRADE_2 = GRADES[2]

# Case folders: both grades of the six-engine block and grade 1 of the
# five-engine derivative
CASE_SETS = [(grade, ENGINES) for grade in GRADES.values()] + [(GRADE_1, 5)]


def case_named(name, grade=GRADE_1, engines=ENGINES):
    return next(case for case in make_cases.build_cases(grade, engines) if case.name == name)


def case_prefix(name, grade=GRADE_1, engines=ENGINES):
    return os.path.join(make_cases.case_dir(grade, engines), name)


def timing_error(trace, case, plan, grade=GRADE_1):
    """Interpolation instant less the reference time of the receive sample,
    in reference samples."""
    errors = []
    for record in trace:
        ideal = ((record.n * grade.rx_ps + grade.lead_ps)
                 / case.tx_period + 0.5 - plan.regs.delay_used)
        errors.append(record.b + record.phase / PHASE_WRAP - ideal)
    return np.asarray(errors)


def rms(values):
    return make_cases.rms(values)


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------
def test_farrow_worked_case():
    assert farrow(-8192, 8191, 8191, -8192, 0x8000) == 7679


def test_farrow_passes_samples_at_zero_phase():
    for x0 in (-8192, -1, 0, 1, 4000, 8191):
        assert farrow(1234, x0, -777, 55, 0) == (6 * x0 * (1 << 16) + (1 << 18)) >> 19


def test_dr04_interpolator_never_overflows():
    mu = np.arange(1 << 16, dtype=np.int64)
    peak_high, peak_low = 0, 0
    for pattern in range(16):
        xm, x0, x1, x2 = (8191 if pattern >> bit & 1 else -8192 for bit in range(4))
        c3 = -xm + 3 * x0 - 3 * x1 + x2
        c2 = 3 * xm - 6 * x0 + 3 * x1
        c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
        t2 = c2 + ((mu * c3) >> 16)
        t1 = c1 + ((mu * t2) >> 16)
        raw = (6 * x0 * (1 << 16) + mu * t1 + (1 << 18)) >> 19
        for index in (0, 1, 0x7FFF, 0x8000, 0xFFFF):
            assert raw[index] == farrow_raw(xm, x0, x1, x2, index)
        peak_high = max(peak_high, int(raw.max()))
        peak_low = min(peak_low, int(raw.min()))
    assert -8192 <= peak_low and peak_high <= 8191
    assert (peak_low, peak_high) == (-7680, 7679)


# ----------------------------------------------------------------------------
# Phase step and slips
# ----------------------------------------------------------------------------
def run_step_session(step, delay):
    rng = np.random.default_rng(5)
    n_rx = 120
    n_tx = n_rx + 8
    ref = channel.reference_samples(rng, n_tx, 2000.0)
    regs = Registers(ctrl=0, span=1, bulk_delay=delay, step=step & 0xFFFFFFFF)
    canceller = EchoCanceller()
    stamps = stream_stamps(n_rx, n_tx, 32000, 32000, 16000)
    _, trace = canceller.run_session(regs, [0] * n_rx, ref, stamps)
    assert not canceller.window_error
    return trace


def check_steps(trace, step):
    slips = 0
    for before, after in zip(trace, trace[1:]):
        total = before.phase + step
        assert after.phase == total % PHASE_WRAP
        if total >= PHASE_WRAP:
            assert (after.b - before.b, after.slip) == (2, 1)
        elif total < 0:
            assert (after.b - before.b, after.slip) == (0, -1)
        else:
            assert (after.b - before.b, after.slip) == (1, 0)
        slips += after.slip != 0
    return slips


def test_slip_forward():
    step = 0x6000_0000
    trace = run_step_session(step, 300)
    assert check_steps(trace, step) >= 40
    assert all(record.slip >= 0 for record in trace)


def test_slip_backward():
    step = -0x6000_0000
    trace = run_step_session(step, 8)
    assert check_steps(trace, step) >= 40
    assert all(record.slip <= 0 for record in trace)


def test_slip_case_counts_both_directions():
    for grade, engines in CASE_SETS:
        param = read_hex(case_prefix("slip", grade, engines) + ".param.hex")
        forward = [param[16 + 16 * s + 13] for s in range(param[0])]
        back = [param[16 + 16 * s + 14] for s in range(param[0])]
        assert forward[0] > 0 and back[0] == 0, grade.number
        assert forward[1] == 0 and back[1] > 0, grade.number


# ----------------------------------------------------------------------------
# Timing loop (DR-02)
# ----------------------------------------------------------------------------
def test_dr02_loop_holds_lock_at_lag_10():
    for grade in GRADES.values():
        case = case_named("lag10", grade)
        _, plan, streams, ref, stamps = next(make_cases.session_inputs(case, grade))
        results = {}
        for label, ctrl in (("loop", plan.regs.ctrl), ("open", CTRL_ADAPT)):
            canceller = EchoCanceller()
            regs = dataclasses.replace(plan.regs, ctrl=ctrl)
            residuals, trace = canceller.run_session(regs, streams.rx, ref, stamps)
            assert not canceller.window_error
            results[label] = (rms(residuals[-256:]), timing_error(trace, case, plan, grade))

        bypass = rms([4 * r for r in streams.rx[-256:]])
        final_rms, error = results["loop"]
        assert final_rms < 0.25 * bypass, grade.number
        assert np.max(np.abs(error[-1000:])) < 0.1, grade.number
        assert abs(results["open"][1][-1]) > 0.3, grade.number


def detector_gains(lag, shift=0.05, count=40000):
    """Mean detector output for a timing error of the echo estimate, on the
    slope of the echo and on the slope of the reference."""
    rng = np.random.default_rng(9)
    ref = channel.band_limited(rng, count, 1000.0)

    def delayed(delay):
        return channel.EchoPath(np.array([1.0]), delay).at_receive_times(ref, count, 1, 1, 0)

    estimate = delayed(lag + 0.3)
    residual = delayed(lag + 0.3 - shift) - estimate
    echo_slope = (np.roll(estimate, -1) - np.roll(estimate, 1)) / 2
    ref_slope = (np.roll(ref, -1) - np.roll(ref, 1)) / 2
    inner = slice(100, count - 100)
    return (float(np.mean(residual[inner] * echo_slope[inner])),
            float(np.mean(residual[inner] * ref_slope[inner])))


def test_dr02_reference_slope_has_no_gain_at_lag_10():
    echo_gain, ref_gain = detector_gains(10)
    assert echo_gain > 0
    assert abs(ref_gain) < 0.02 * echo_gain
    near_echo, near_ref = detector_gains(1)
    assert near_ref > 0.2 * near_echo


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def test_vectors_match_generator():
    stale = []
    for grade, engines in CASE_SETS:
        folder = make_cases.case_dir(grade, engines)
        outputs, _ = make_cases.generate_all(grade, engines)
        for name, text in outputs.items():
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                stale.append(path + " (missing)")
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(path)
        present = {name for name in os.listdir(folder) if name.endswith(".hex")}
        stale += sorted(os.path.join(folder, name) + " (not generated)"
                        for name in present - set(outputs))
    assert not stale, "regenerate with model/make_cases.py: " + ", ".join(stale)


def test_both_grades_have_the_same_cases():
    names = {grade.number: sorted(os.listdir(make_cases.case_dir(grade))) for grade in GRADES.values()}
    hex_names = {number: [name for name in found if name.endswith(".hex")]
                 for number, found in names.items()}
    assert hex_names[1] == hex_names[2] and len(hex_names[1]) == 60


def test_five_engines_have_the_cases_of_grade_1():
    names = [sorted(name for name in os.listdir(make_cases.case_dir(GRADE_1, engines))
                    if name.endswith(".hex")) for engines in (ENGINES, 5)]
    assert names[0] == names[1] and len(names[1]) == 60


def test_replay_from_files_matches_expected():
    for grade, engines in CASE_SETS:
        for case in make_cases.build_cases(grade, engines):
            prefix = case_prefix(case.name, grade, engines)
            expected = [signed16(v) for v in read_hex(prefix + ".exp.hex")]
            produced = [e for residuals, _ in replay(prefix) for e in residuals]
            if case.name in make_cases.EXACT_EVENTS:
                first = min(event[1] for event in make_cases.EXACT_EVENTS[case.name])
                assert produced[:first] == expected[:first], (grade.number, engines, case.name)
            else:
                assert produced == expected, (grade.number, engines, case.name)


# ----------------------------------------------------------------------------
# Event model
# ----------------------------------------------------------------------------
TX_SLOW_PS = GRADE_1.tx_slow_ps


def short_stream(n_rx=400, seed=5):
    rng = np.random.default_rng(seed)
    n_tx = channel.tx_count(n_rx, GRADE_1.rx_ps, TX_SLOW_PS, GRADE_1.lead_ps)
    rx = [int(v) for v in rng.integers(-2000, 2000, n_rx)]
    ref = [int(v) for v in rng.integers(-2000, 2000, n_tx)]
    stamps = stream_stamps(n_rx, n_tx, GRADE_1.rx_ps, TX_SLOW_PS, GRADE_1.lead_ps)
    plan = make_cases.Plan(make_cases.regs(CTRL_ADAPT, 1, 64, 0, 0x0801, 2), n_rx, None)
    return plan, rx, ref, stamps


def test_event_model_without_events_is_the_session():
    plan, rx, ref, stamps = short_stream()
    residuals, marks = make_cases.event_run([], plan, rx, ref, stamps, TX_SLOW_PS)
    alone, _ = EchoCanceller().run_session(plan.regs, rx, ref, stamps)
    assert residuals == alone and marks == []


def test_event_model_link_down_and_up_by_hand():
    # Samples 0 to 199 leave, 200 to 239 are flushed, and the link-up takes
    # 240 with a re-centre and bypass values until the reference is fresh.
    plan, rx, ref, stamps = short_stream()
    residuals, marks = make_cases.event_run([("down", 200), ("up", 240)], plan, rx, ref,
                                            stamps, TX_SLOW_PS)
    # The reference edge of sample 240 comes 13.6 ns ahead, so it is kept
    # and counted: b - 1 = w_first - 64, and 64 bypass residuals follow.
    assert len(residuals) == 200 + 160
    assert marks == [(200, 240, 64)]
    assert residuals[200:264] == [4 * r for r in rx[240:304]]
    alone, _ = EchoCanceller().run_session(plan.regs, rx[:200], ref, stamps[:200])
    assert residuals[:200] == alone


def test_event_model_receive_gap_by_hand():
    # Samples 150 and 151 are lost, so residual 150 is the re-centre of
    # sample 152, a bypass value, and one residual less per lost sample.
    plan, rx, ref, stamps = short_stream()
    residuals, marks = make_cases.event_run([("gap", 150, 2, 1)], plan, rx, ref, stamps,
                                            TX_SLOW_PS)
    assert len(residuals) == len(rx) - 2
    assert residuals[150] == 4 * rx[152]
    assert marks[0][:2] == (150, 152) and marks[0][2] >= 1
    alone, _ = EchoCanceller().run_session(plan.regs, rx, ref, stamps)
    assert residuals[:150] == alone[:150]


def test_event_model_gap_stamp_cycles_move_the_phase():
    # One more stamp cycle at the re-centre moves its phase by K, which
    # changes the residuals once the reference is fresh again.
    plan, rx, ref, stamps = short_stream()
    one, _ = make_cases.event_run([("gap", 150, 2, 1)], plan, rx, ref, stamps, TX_SLOW_PS)
    none, _ = make_cases.event_run([("gap", 150, 2, 0)], plan, rx, ref, stamps, TX_SLOW_PS)
    assert one[:151] == none[:151] and one != none


def test_stamp_counts_the_core_edges_between_the_two_edges():
    # Reference edge at 0 and receive edges 16.99, 17.00 and 17.01 cycles
    # later. From mid-cycle each crosses 17 rising edges and counts 16; from
    # 0.995 cycles after an edge the last one crosses 18 and counts 17.
    rx = [15990, 16000, 16010]
    assert stamps_at(rx, [0], GRADE_1, Fraction(1, 2)) == [(1, 16), (1, 16), (1, 16)]
    assert stamps_at(rx, [0], GRADE_1, Fraction(995, 1000)) == [(1, 16), (1, 16), (1, 17)]
    # Just after an edge the 16.99 cycles cross only 16 edges.
    assert stamps_at(rx, [0], GRADE_1, Fraction(1, 1000)) == [(1, 15), (1, 16), (1, 16)]


def test_event_model_reference_reset_by_hand():
    # Reference samples 200 to 203 are lost, the read for sample 201 finds
    # the fresh count at zero and sample 204 re-centres on w = 200, so that
    # b - 1 reaches the first fresh sample 65 periods later, at sample 269.
    plan, rx, ref, stamps = short_stream()
    residuals, marks = make_cases.event_run([("ref", 201, 204, 200, 4)], plan, rx, ref,
                                            stamps, TX_SLOW_PS)
    alone, _ = EchoCanceller().run_session(plan.regs, rx, ref, stamps)
    assert len(residuals) == len(rx)
    assert residuals[:201] == alone[:201]
    assert residuals[201:269] == [4 * r for r in rx[201:269]]
    assert residuals[269] != 4 * rx[269]
    assert marks == [(201, 201, 68)]


def test_regs_vectors_by_hand():
    # Full-scale bypass residuals from P = 0: 2^30 >> 8 = 4194304, then
    # 4194304 + ((32764^2 - 4194304) >> 8) = 8371200.
    for grade, engines in CASE_SETS:
        prefix = case_prefix("regs", grade, engines)
        rx = [signed16(v) for v in read_hex(prefix + ".rx.hex")]
        residuals = [signed16(v) for v in read_hex(prefix + ".exp.hex")]
        power = read_hex(prefix + ".power.hex")
        assert residuals[:3] == [-32768, 32764, -32768]
        assert power[:2] == [POWER_VALID | 4194304, POWER_VALID | 8371200]
        first, resume, second = make_cases.REGS_FIRST, make_cases.REGS_RESUME, make_cases.REGS_SECOND
        assert residuals == [4 * r for r in rx[:first] + rx[resume: resume + second]]
        param = read_hex(prefix + ".param.hex")
        assert param[:4] == [0, grade.rx_ps, grade.rx_ps, grade.lead_ps], grade.number


def test_event_cases_carry_their_marks():
    for grade, engines in CASE_SETS:
        for name, events in make_cases.EXACT_EVENTS.items():
            param = read_hex(case_prefix(name, grade, engines) + ".param.hex")
            assert param[0] == 1, name
            assert param[46] == 1, name
            ups = [event[-1] for event in events if event[0] in ("up", "core")]
            after_gaps = [event[1] + event[2] for event in events if event[0] == "gap"]
            held = [event[1] for event in events if event[0] == "ref"]
            assert sorted(param[49: 49 + 3 * param[47]: 3]) == sorted(ups + after_gaps + held), name


def test_param_layout():
    for grade, engines in CASE_SETS:
        check_param_layout(grade, engines)


def check_param_layout(grade, engines=ENGINES):
    for case in make_cases.build_cases(grade, engines):
        prefix = case_prefix(case.name, grade, engines)
        param = read_hex(prefix + ".param.hex")
        assert param[1:4] == [grade.rx_ps, case.tx_period, grade.lead_ps], case.name
        assert len(param) == 64
        lengths = [len(read_hex(prefix + suffix)) for suffix in (".rx.hex", ".tx.hex", ".exp.hex")]
        offsets = [0, 0, 0]
        for session in range(param[0]):
            fields = param[16 + 16 * session: 32 + 16 * session]
            assert fields[9:12] == offsets
            offsets = [offsets[0] + fields[0], offsets[1] + fields[1], offsets[2] + fields[0]]
            assert 0 < fields[8] <= fields[0]
        if case.name in make_cases.EXACT_EVENTS:
            # one session whose residuals at the port lose the dropped samples
            assert param[0] == 1 and param[24] <= lengths[2] < param[16]
            offsets[2] = lengths[2]
        assert offsets == lengths


def phase_word_misses(prefix):
    """Sessions whose parameter word 15 is not the replayed phase of their
    last period."""
    param = read_hex(prefix + ".param.hex")
    sessions = replay(prefix)
    return [index for index, (_, trace) in enumerate(sessions)
            if param[16 + 16 * index + 15] != trace[-1].phase]


def test_phase_word_is_the_last_phase():
    for grade, engines in CASE_SETS:
        for case in make_cases.build_cases(grade, engines):
            assert not phase_word_misses(case_prefix(case.name, grade, engines)), \
                (grade.number, engines, case.name)


def test_phase_word_check_sees_a_wrong_word():
    with tempfile.TemporaryDirectory() as folder:
        for suffix in (".param.hex", ".rx.hex", ".tx.hex", ".exp.hex"):
            shutil.copy(os.path.join(make_cases.CASE_DIR, "lag10" + suffix), folder)
        path = os.path.join(folder, "lag10.param.hex")
        param = read_hex(path)
        param[16 + 15] ^= 2
        with open(path, "w") as handle:
            handle.write("\n".join(f"{word:08x}" for word in param) + "\n")
        assert phase_word_misses(os.path.join(folder, "lag10")) == [0]


def test_window_margin_check_rejects_a_backlog_at_delay_488():
    for grade in GRADES.values():
        case = case_named("bulk", grade)
        case.plans[1].backlog = make_cases.FIFO_BACKLOG
        try:
            make_cases.generate(case, grade)
        except make_cases.CaseError as error:
            assert "window margin" in str(error)
        else:
            raise AssertionError(f"margin check passed a backlog at a bulk delay of 488 "
                                 f"at grade {grade.number}")


# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
def test_grade_1_timeline():
    g = GRADE_1
    assert (g.rx_ps, g.tx_slow_ps, g.tx_fast_ps, g.lead_ps) == (32000, 32010, 31990, 16000)
    assert (g.stamp_split_ps, g.count_early_ps, g.count_late_ps, g.flush_lead_ps) == \
        (-2000, 8000, 4000, 23500)


def test_grade_2_timeline():
    # Every time is grade 1's in cycles of 16000/19 ps: 34 cycles of
    # receive period, 312.5 ppm of it (8.95 ps) to the ps, -2.125 cycles of
    # split, 8.5 and 4.25 cycles of window rounded outward, 24.97 cycles
    # of flush lead.
    g = GRADE_2
    assert g.core_ps == Fraction(16000, 19) and g.bench_core_ps == Fraction("842.11")
    assert (g.rx_ps, g.tx_slow_ps, g.tx_fast_ps, g.lead_ps) == (28632, 28641, 28623, 14315)
    assert (g.stamp_split_ps, g.count_early_ps, g.count_late_ps, g.flush_lead_ps) == \
        (-1789, 7158, 3579, 21026)
    for grade in GRADES.values():
        offset = (grade.tx_slow_ps - grade.rx_ps) / grade.rx_ps
        assert grade.rx_ps - grade.tx_fast_ps == grade.tx_slow_ps - grade.rx_ps
        assert abs(offset - 312.5e-6) < 2e-6, grade.number
        assert abs(grade.flush_lead_ps / grade.core_ps - Fraction(799, 32)) < Fraction(1, 1000)


def test_grade_2_lead_is_whole_cycles_rounded_down():
    # 17 cycles of the bench's 842.11 ps are 14315.87 ps. The lead of
    # 16000 x 17/19 = 14315.79 ps rounded up to 14316 ps would put the
    # receive edge after the 17th cycle, where the ceil of elapsed over the
    # core period counts 17 and the block 16.
    g = GRADE_2
    assert g.lead_ps < 17 * g.bench_core_ps < g.lead_ps + 1
    assert math.ceil(14316 / g.core_ps) - 1 == 17
    assert math.ceil(g.lead_ps / g.core_ps) - 1 == 16
    for grade in GRADES.values():
        for case in make_cases.build_cases(grade):
            _, _, _, _, stamps = next(make_cases.session_inputs(case, grade))
            assert stamps[0] == (1, 16), (grade.number, case.name)


def test_grade_of_the_receive_period():
    assert grade_of(32000) is GRADE_1 and grade_of(28632) is GRADE_2
    try:
        grade_of(30000)
    except ValueError:
        pass
    else:
        raise AssertionError("a receive period of no grade was taken")


def test_stamp_split_follows_the_grade():
    # A reference edge 1.8 ns before the receive edge counts at grade 2
    # (split at -1789 ps), and not at grade 1 (split at -2000 ps).
    origin = Fraction(1, 2)
    assert stamps_at([1800], [0], GRADE_2, origin)[0][0] == 1
    assert stamps_at([1780], [0], GRADE_2, origin)[0][0] == 0
    assert stamps_at([1800], [0], GRADE_1, origin)[0][0] == 0


def test_flush_boundary_of_resets_ctrl_at_945():
    # The link-up at 945 finds a reference edge 27.04 cycles (25.45 ns)
    # ahead of its receive edge at grade 1 and 27.10 cycles (22.82 ns) at
    # grade 2. Both grades flush it. At grade 2 a flush lead of 23.5 ns
    # would keep it.
    for grade, cycles in ((GRADE_1, 27.04), (GRADE_2, 27.10)):
        tx = case_named("resets_ctrl", grade).tx_period
        t_rx = 945 * grade.rx_ps
        first_kept = math.floor((t_rx - grade.flush_lead_ps + grade.lead_ps) / tx) + 1
        flushed = (first_kept - 1) * tx - grade.lead_ps
        assert round(float((t_rx - flushed) / grade.core_ps), 2) == cycles, grade.number
        assert t_rx - flushed > grade.flush_lead_ps
        assert first_kept * tx - grade.lead_ps > t_rx - grade.flush_lead_ps
    assert t_rx - flushed < 23500


class GradeWithFlushLead(type(GRADE_2)):
    """A grade with grade 1's flush lead of 23.5 ns."""

    @property
    def flush_lead_ps(self):
        return 23500


def test_flush_lead_decides_the_residuals_of_resets_ctrl():
    # Grade 2's residuals after the link-up at 945 differ with grade 1's
    # flush lead, which keeps one more reference sample.
    grade = GRADE_2
    case = case_named("resets_ctrl", grade)
    _, plan, streams, ref, stamps = next(make_cases.session_inputs(case, grade))
    events = make_cases.EXACT_EVENTS["resets_ctrl"]
    own, _ = make_cases.event_run(events, plan, streams.rx, ref, stamps, case.tx_period, None, grade)
    other, _ = make_cases.event_run(events, plan, streams.rx, ref, stamps, case.tx_period, None,
                                    GradeWithFlushLead(**dataclasses.asdict(grade)))
    param = read_hex(case_prefix("resets_ctrl", grade) + ".param.hex")
    marks = [param[48 + 3 * i: 51 + 3 * i] for i in range(param[47])]
    relink = next(mark[0] for mark in marks if mark[1] == 945)
    assert own[:relink] == other[:relink] and own[relink:] != other[relink:]


def test_grade_2_recentre_stamps_count_core_edges():
    # The re-centres after the receive gaps of resets_ctrl (423) and
    # resets_data (513) count 21 and 11 cycles at grade 1. At grade 2 their
    # edges fall otherwise between the core_clk edges and count 20 and 10,
    # where the ceil of elapsed time over the period still gives 21 and 11.
    for name, sample, counts in (("resets_ctrl", 423, (21, 20)), ("resets_data", 513, (11, 10))):
        for grade, cycles in zip((GRADE_1, GRADE_2), counts):
            case = case_named(name, grade)
            _, _, _, ref, stamps = next(make_cases.session_inputs(case, grade))
            count, seen = stamps[sample]
            assert seen == cycles, (name, grade.number)
            elapsed = sample * grade.rx_ps + grade.lead_ps - (count - 1) * case.tx_period
            assert math.ceil(elapsed / grade.core_ps) - 1 == counts[0], (name, grade.number)


def test_event_edges_keep_their_margins():
    for grade in GRADES.values():
        for name in make_cases.EXACT_EVENTS:
            make_cases.check_event_edges(case_named(name, grade), grade)


def test_event_edge_check_rejects_a_moved_event():
    # A re-centre at 1000 (grade 1) or 994 (grade 2) of overflow has a
    # reference edge in the stamp window, and one at 2649 (grade 2) a
    # reference edge within 2 ps of a core_clk edge. A link-up at 930 of
    # resets_ctrl at grade 2 has one within 2 cycles of the flush lead.
    trials = ((GRADE_1, "overflow", ("gap", 998, 2, 0), "stamp window"),
              (GRADE_2, "overflow", ("gap", 992, 2, 0), "stamp window"),
              (GRADE_2, "overflow", ("gap", 2647, 2, 0), "core_clk edge"),
              (GRADE_2, "resets_ctrl", ("up", 930), "flush lead"))
    for grade, name, event, message in trials:
        saved = make_cases.EXACT_EVENTS[name]
        make_cases.EXACT_EVENTS[name] = [event]
        try:
            make_cases.check_event_edges(case_named(name, grade), grade)
        except make_cases.CaseError as error:
            assert message in str(error), str(error)
        else:
            raise AssertionError(f"{name} at grade {grade.number}: {event} passed")
        finally:
            make_cases.EXACT_EVENTS[name] = saved


def test_bench_start_places_the_streams_mid_cycle():
    # Streams start from a falling core_clk edge, six periods of the slower
    # stream ahead: 0.563 and 0.499 cycles after a rising edge at grade 1
    # (slow and fast reference), 0.566 and 0.502 at grade 2.
    for grade, places in ((GRADE_1, (0.563, 0.499)), (GRADE_2, (0.566, 0.502))):
        for tx, place in zip((grade.tx_slow_ps, grade.tx_fast_ps), places):
            origin = grade.origin(grade.rx_ps, tx, grade.lead_ps)
            first_ref = (origin - grade.lead_ps / grade.bench_core_ps) % 1
            assert round(float(first_ref), 3) == place, grade.number


# ----------------------------------------------------------------------------
# ID and RES_POWER
# ----------------------------------------------------------------------------
def test_id_value_of_release_2_1():
    assert ID_VALUE == 0x4A45_0605
    assert (ID_VALUE >> 16, (ID_VALUE >> 8) & 0xFF, ID_VALUE & 0xFF) == (0x4A45, ENGINES, 0x05)


def test_id_follows_the_engine_count():
    assert id_value(5) == 0x4A45_0505 and id_value() == ID_VALUE
    assert engines_of(0x4A45_0505) == 5 and engines_of(ID_VALUE) == ENGINES
    for word in (0x4A45_0504, 0x4A46_0505):
        try:
            engines_of(word)
        except ValueError:
            continue
        raise AssertionError(f"ID 0x{word:08x} taken as one of release 3.0")


def test_id_in_every_parameter_file():
    names = [case.name for case in make_cases.build_cases()] + ["regs"]
    for grade, engines in CASE_SETS:
        for name in names:
            param = read_hex(case_prefix(name, grade, engines) + ".param.hex")
            assert len(param) == 64 and param[4] == 0x4A454331, name
            assert param[5] == id_value(engines), (engines, name)


def test_res_power_first_steps_by_hand():
    # e = 100, e^2 = 10000: 10000 >> 8 = 39, 9961 >> 8 = 38, 9923 >> 8 = 38
    assert res_power([100, 100, 100]) == [39, 77, 115]
    # the sign of the residual does not matter
    assert res_power([-100, 100, -100]) == [39, 77, 115]
    # e = -32768, e^2 = 2^30: 2^30 >> 8 = 2^22, then (2^30 - 2^22) >> 8 = 2^22 - 2^14
    assert res_power([-32768, -32768]) == [1 << 22, (1 << 23) - (1 << 14)]
    # e = 32767: 1073676289 >> 8 = 4194048
    assert res_power([32767]) == [4194048]


def test_res_power_constant_residual_settles_from_below():
    # From below the last steps are +1, so P stops exactly at e^2 - 255
    # once e^2 >= 255, and at 0 below that (e = 15: 225 >> 8 = 0).
    for e, final in ((100, 9745), (-100, 9745), (16, 1), (15, 0), (1, 0),
                     (0, 0), (-32768, (1 << 30) - 255), (32767, 32767 ** 2 - 255)):
        values = res_power([e] * 6000)
        assert values[-1] == final, (e, values[-1])
        assert e * e - 255 <= values[-1] <= e * e
        assert all(a <= b <= e * e for a, b in zip(values, values[1:]))
    # e = 100 reaches 9745 and stays: the step (10000 - 9745) >> 8 is 0
    values = res_power([100] * 6000)
    first = values.index(9745)
    assert values[first - 1] == 9744 and set(values[first:]) == {9745}


def test_res_power_constant_residual_settles_from_above():
    # From above the last steps are -1, so P stops exactly at e^2.
    assert res_power([100] * 3, power=10500) == [10498, 10496, 10494]  # -500 >> 8 = -2
    assert res_power([100] * 6000, power=10500)[-1] == 10000
    assert res_power([0] * 6000, power=POWER_MAX)[-1] == 0


def test_res_power_rounds_toward_minus_infinity():
    # (0 - 1) >> 8 = -1: P = 1 falls to 0 (truncation toward zero would keep 1)
    assert res_power_step(1, 0) == 0
    assert res_power_step(255, 0) == 254
    assert res_power_step(256, 0) == 255
    assert res_power_step(257, 0) == 255          # -257 >> 8 = -2
    assert res_power_step(512, 0) == 510
    assert res_power_step(0, 0) == 0
    assert res_power_step(10001, 100) == 10000     # -1 >> 8 = -1
    assert res_power_step(9999, 100) == 9999       # 1 >> 8 = 0
    # from 2^30 with e = 0: 2^30 - 2^22
    assert res_power_step(POWER_MAX, 0) == (1 << 30) - (1 << 22)


def test_res_power_stays_within_0_and_2_to_the_30():
    assert POWER_MAX == 1 << 30
    assert res_power_step(POWER_MAX, -32768) == POWER_MAX
    rng = np.random.default_rng(17)
    sequences = [
        [-32768] * 5000,
        [-32768, 0] * 3000,
        [-32768] * 4000 + [0] * 4000,
        [int(v) for v in rng.integers(-32768, 32768, 8000)],
        [int(v) for v in rng.choice([-32768, 32767, 0, -1, 1], 8000)],
    ]
    for sequence in sequences:
        for start in (0, POWER_MAX):
            values = res_power(sequence, power=start)
            assert min(values) >= 0 and max(values) <= POWER_MAX
            assert max(values) < (1 << 31)           # bit 31 is left to VALID
    try:
        res_power_step(0, 32768)
    except ValueError:
        pass
    else:
        raise AssertionError("a residual outside 16 bits was taken")


def test_res_power_takes_residuals_in_order():
    # The same residuals in another order give another P. 4000^2 >> 8 =
    # 62500, and -62500 >> 8 = -245 (-244.1 rounded toward minus infinity).
    assert res_power([4000, 0]) == [62500, 62255]
    assert res_power([0, 4000]) == [0, 62500]


def core_restarts(name, param):
    """Residual indices at which a core reset of the case starts P again."""
    samples = [event[2] for event in make_cases.EXACT_EVENTS.get(name, ()) if event[0] == "core"]
    marks = [param[48 + 3 * i: 51 + 3 * i] for i in range(param[47])] if param[0] == 1 else []
    return sorted(mark[0] for mark in marks if mark[1] in samples)


def test_power_vectors_follow_the_residuals():
    for grade, engines in CASE_SETS:
        for case in make_cases.build_cases(grade, engines):
            prefix = case_prefix(case.name, grade, engines)
            residuals = [signed16(v) for v in read_hex(prefix + ".exp.hex")]
            power = read_hex(prefix + ".power.hex")
            restarts = core_restarts(case.name, read_hex(prefix + ".param.hex"))
            expected = []
            for start, stop in zip([0] + restarts, restarts + [len(residuals)]):
                expected += res_power_words(residuals[start:stop])
            assert power == expected, case.name
            assert all(word >> 30 == 2 for word in power), case.name


# ----------------------------------------------------------------------------
# Release 2.0: RES_POWER update edges
# ----------------------------------------------------------------------------
# e = 100 gives P = 39, then 77, then 115 (see the hand-worked steps above).

def test_power_update_17_edges_after_a_transfer():
    assert POWER_STEPS == 17
    unit = PowerUnit()
    assert unit.transfer(100, 100) == 117
    assert unit.read(100) == (0,)
    assert unit.read(117) == (0,)          # accepted at u: the value before
    assert unit.read(118) == (39,)         # accepted at u + 1: the new value
    assert unit.earliest_link_down() == 118


def test_power_back_to_back_transfers_update_17_edges_apart():
    unit = PowerUnit()
    assert unit.transfer(100, 100) == 117
    assert unit.transfer(101, 100) == 134   # max(101, 117) + 17
    reads = {edge: unit.read(edge) for edge in (117, 118, 134, 135)}
    assert reads == {117: (0,), 118: (39,), 134: (39,), 135: (77,)}
    assert unit.earliest_link_down() == 135


def test_power_transfer_at_an_update_edge_and_after_it():
    unit = PowerUnit()
    assert unit.transfer(100, 100) == 117
    assert unit.transfer(117, 100) == 134   # taken at the update edge
    assert unit.transfer(135, 100) == 152   # idle again: k + 17
    assert unit.values() == [39, 77, 115]


def test_power_core_reset_between_a_transfer_and_its_update():
    unit = PowerUnit()
    unit.transfer(0, 100)                   # update at 17, P = 39
    unit.transfer(100, 100)                 # update at 117, never comes
    assert unit.event("core_rst_n", 110) == [100]
    assert unit.read(110) == (39,)          # first edge of the reset
    assert unit.read(111) == (39, 0)        # cleared at 110 or 111
    assert unit.read(112) == (0,)
    assert unit.read(118) == (0,)           # the dropped update is not taken
    assert unit.earliest_link_down() is None
    assert unit.transfer(200, 100) == 217   # u(0) is minus infinity again
    assert unit.read(218) == (39,)          # from 0, not from 39


def test_power_core_reset_at_and_after_the_update_edge():
    # The first edge of the reset is the update edge: the update is dropped.
    unit = PowerUnit()
    unit.transfer(100, 100)
    assert unit.event("core_rst_n", 117) == [100]
    assert unit.read(118) == (0,)
    # One edge later the update has come, and the reset clears it.
    unit = PowerUnit()
    unit.transfer(100, 100)
    assert unit.event("core_rst_n", 118) == []
    assert [unit.read(edge) for edge in (118, 119, 120)] == [(39,), (39, 0), (0,)]


def test_power_core_reset_drops_both_of_a_back_to_back_pair():
    unit = PowerUnit()
    unit.transfer(100, 100)
    unit.transfer(101, -100)
    assert unit.event("core_rst_n", 117) == [100, -100]
    unit = PowerUnit()
    unit.transfer(100, 100)
    unit.transfer(101, -100)
    assert unit.event("core_rst_n", 120) == [-100]
    assert unit.read(122) == (0,)


def test_power_other_resets_and_link_events_hold():
    unit = PowerUnit()
    unit.transfer(100, 100)
    for edge, kind in enumerate(PowerUnit.HOLDS, start=105):
        assert unit.event(kind, edge) == []
    assert unit.read(118) == (39,)
    assert unit.transfer(200, 100) == 217
    assert unit.read(218) == (77,)          # runs on over the events
    try:
        unit.event("scan_en", 300)
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown event was taken")


def test_power_unit_follows_res_power():
    rng = np.random.default_rng(23)
    residuals = [int(v) for v in rng.integers(-32768, 32768, 500)]
    unit = PowerUnit()
    edge = 0
    for index, residual in enumerate(residuals):
        edge += 1 if index % 7 == 3 else 34
        unit.transfer(edge, residual)
    assert unit.values() == res_power(residuals)


# ----------------------------------------------------------------------------
# Release 2.1: RES_POWER.VALID
# ----------------------------------------------------------------------------
def test_valid_clear_until_the_first_update():
    unit = PowerUnit()
    assert unit.read_word(50) == (0,) and unit.valid(50) is False
    assert unit.first_update() is None
    assert unit.transfer(100, 100) == 117
    assert unit.first_update() == 117
    assert unit.read_word(117) == (0,)                       # at u(1)
    assert unit.valid(117) is False
    assert unit.read_word(118) == (POWER_VALID | 39,)         # at u(1) + 1
    assert unit.valid(118) is True
    assert unit.transfer(118, 100) == 135
    assert unit.first_update() == 117
    assert unit.read_word(135) == (POWER_VALID | 39,)
    assert unit.read_word(136) == (POWER_VALID | 77,)


def test_valid_with_a_measured_zero():
    # e = 15: 225 >> 8 = 0, so P stays 0 and only VALID tells the update
    for residual in (0, 15, -15):
        unit = PowerUnit()
        unit.transfer(100, residual)
        assert unit.read_word(117) == (0,)
        assert unit.read_word(118) == (POWER_VALID,)
        assert unit.read(118) == (0,)


def test_valid_cleared_by_a_core_reset():
    unit = PowerUnit()
    unit.transfer(100, 100)
    assert unit.event("core_rst_n", 200) == []
    assert unit.read_word(200) == (POWER_VALID | 39,)        # first edge of the reset
    assert unit.read_word(201) == (POWER_VALID | 39, 0)      # VALID and P clear together
    assert unit.valid(201) is None
    assert unit.read_word(202) == (0,)
    assert unit.first_update() is None
    assert unit.transfer(300, 100) == 317
    assert unit.first_update() == 317
    assert unit.read_word(317) == (0,)
    assert unit.read_word(318) == (POWER_VALID | 39,)


def test_valid_stays_clear_when_the_reset_drops_the_first_update():
    unit = PowerUnit()
    unit.transfer(100, 100)
    assert unit.event("core_rst_n", 117) == [100]
    for edge in (117, 118, 119, 400):
        assert unit.read_word(edge) == (0,), edge
    assert unit.first_update() is None


def test_valid_held_by_other_resets_and_link_events():
    # before the first update the events leave VALID at 0, after it at 1
    events = ("axi_rst_n", "rx_rst_n", "tx_rst_n", "link_down", "link_up")
    unit = PowerUnit()
    for edge, kind in enumerate(events, start=10):
        assert unit.event(kind, edge) == []
    assert unit.read_word(60) == (0,)
    unit.transfer(100, 100)
    for edge, kind in enumerate(events, start=120):
        assert unit.event(kind, edge) == []
    assert unit.read_word(200) == (POWER_VALID | 39,)
    assert unit.first_update() == 117


def test_power_word_layout():
    assert power_word(0, False) == 0
    assert power_word(0, True) == 0x8000_0000
    assert power_word(POWER_MAX - 1, True) == 0xBFFF_FFFF
    for power, valid in ((POWER_MAX, True), (1, False), (-1, True)):
        try:
            power_word(power, valid)
        except ValueError:
            pass
        else:
            raise AssertionError(f"word of P = {power}, VALID = {valid} was formed")
    rng = np.random.default_rng(29)
    residuals = [int(v) for v in rng.choice([-32768, 32767, 0, 1, -1], 4000)]
    words = res_power_words(residuals)
    assert all(word >> 30 == 2 for word in words)
    assert [word & (POWER_MAX - 1) for word in words] == res_power(residuals)


def test_power_vectors_start_with_valid_after_each_core_reset():
    # The first word after the start and after each core reset of a case
    # is VALID with the first residual's square over 256.
    for grade, engines in CASE_SETS:
        for case in make_cases.build_cases(grade, engines):
            prefix = case_prefix(case.name, grade, engines)
            residuals = [signed16(v) for v in read_hex(prefix + ".exp.hex")]
            power = read_hex(prefix + ".power.hex")
            for start in [0] + core_restarts(case.name, read_hex(prefix + ".param.hex")):
                assert power[start] == POWER_VALID | (residuals[start] ** 2 >> 8), (case.name, start)


# ----------------------------------------------------------------------------
# Settings written while periods run
# ----------------------------------------------------------------------------
LIVE_CTRL = CTRL_LINK_UP | CTRL_ADAPT | CTRL_LOOP


def live_session(writes, n_rx=400):
    """A lag-4 echo at span 1 with adapt and loop on, so that every setting
    is in use from period 66 on."""
    rng = np.random.default_rng(21)
    n_tx = channel.tx_count(n_rx, GRADE_1.rx_ps, TX_SLOW_PS, GRADE_1.lead_ps)
    ref = channel.reference_samples(rng, n_tx, 2000.0)
    path = channel.aligned_path(0.6 * channel.profile_lag(4), 64)
    streams = channel.session_streams(rng, ref, path, n_rx, GRADE_1.rx_ps, TX_SLOW_PS,
                                      GRADE_1.lead_ps, far_rms=60.0, noise_rms=3.0)
    stamps = stream_stamps(n_rx, n_tx, GRADE_1.rx_ps, TX_SLOW_PS, GRADE_1.lead_ps)
    step = channel.matched_step(GRADE_1.rx_ps, TX_SLOW_PS)
    regs = make_cases.regs(CTRL_ADAPT | CTRL_LOOP, 1, 64, step, 0x0801, 2)
    residuals, trace = EchoCanceller().run_session(regs, streams.rx, ref, stamps,
                                                   writes=writes)
    return residuals, trace, regs


def first_difference(one, other):
    return next((n for n, (a, b) in enumerate(zip(one, other)) if a != b), None)


def test_write_first_period_rule():
    # A write that holds from V(n) or earlier is used by period n, one that
    # holds from c0 = V(n) + 1 or later by period n + 1.
    assert [first_period(100, offset) for offset in (-3, -1, 0, 1, 2, 17, 33)] == \
        [100, 100, 100, 101, 101, 101, 101]


def test_register_write_strobes_and_clamps():
    regs = Registers()
    regs.write(ADDR_LOOP_GAIN, 0x5A5A5A03, 0x1)
    assert (regs.kp_shift, regs.ki_shift) == (3, 10)
    regs.write(ADDR_LOOP_GAIN, 0xA5A506A5, 0x2)
    assert (regs.kp_shift, regs.ki_shift, regs.loop_gain) == (3, 6, 0x0603)
    regs.write(ADDR_STEP, 0x12345678, 0x5)
    assert regs.step == 0x00340078
    regs.write(ADDR_MU_SHIFT, 0xFFFFFFF7)
    assert regs.mu_used == 7 and regs.mu_shift == 7
    regs.write(ADDR_SPAN, 0)
    regs.write(ADDR_BULK_DELAY, 0x1FF)
    assert (regs.span, regs.bulk_delay) == (1, 488)
    regs.write(ADDR_CTRL, 0xFF, 0xE)
    assert regs.ctrl == 0


# ----------------------------------------------------------------------------
# Five engines
# ----------------------------------------------------------------------------
def test_five_engine_span_resets_and_clamps_to_five():
    regs = Registers(engines=5)
    assert regs.span == 5 and Registers().span == ENGINES
    written = []
    for value in range(8):
        regs.write(ADDR_SPAN, value)
        written.append(regs.span)
    assert written == [1, 1, 2, 3, 4, 5, 5, 5]
    assert Registers(span=7, engines=5).span_used == 5


def test_five_engine_profiles_end_within_320_taps():
    taps = TAPS_PER_ENG * 5
    spans = set()
    for case in make_cases.build_cases(GRADE_1, 5):
        for plan in case.plans:
            assert plan.regs.engines == 5, case.name
            assert len(plan.response) <= taps, case.name
            spans.add(plan.regs.span_used)
    assert max(spans) == 5
    spread = case_named("workload", GRADE_1, 5).plans[0].response
    assert np.count_nonzero(spread[4 * TAPS_PER_ENG:]) > 0


def test_model_refuses_settings_of_another_engine_count():
    for engines, settings in ((5, Registers()), (ENGINES, Registers(engines=5))):
        try:
            EchoCanceller(engines).run_session(settings, [0], [0], [(1, 0)])
        except ValueError:
            continue
        raise AssertionError(f"a {engines}-engine model ran {settings.engines}-engine settings")


def test_five_engine_workload_adapts_every_one_of_320_taps():
    case = case_named("workload", GRADE_1, 5)
    _, plan, streams, ref, stamps = next(make_cases.session_inputs(case, GRADE_1))
    canceller = EchoCanceller(5)
    canceller.run_session(plan.regs, streams.rx, ref, stamps)
    assert canceller.coef.shape == (5 * TAPS_PER_ENG,)
    assert np.count_nonzero(canceller.coef[4 * TAPS_PER_ENG:]) > TAPS_PER_ENG // 2


def test_write_of_mu_shift_acts_on_the_update_of_its_period():
    base, _, _ = live_session([])
    for first in (150, 151):
        residuals, _, _ = live_session([(first, ADDR_MU_SHIFT, 6)])
        # The update of period first changes the coefficients that period
        # first + 1 uses.
        assert first_difference(base, residuals) == first + 1


def test_write_of_adapt_holds_the_update_of_its_period():
    base, base_trace, _ = live_session([])
    residuals, trace, _ = live_session([(150, ADDR_CTRL, CTRL_LINK_UP | CTRL_LOOP)])
    assert [record.adapt for record in trace[148:152]] == [1, 1, 0, 0]
    assert first_difference(base, residuals) == 151


def test_write_of_step_sets_the_phase_of_the_next_period():
    _, base, regs = live_session([])
    _, trace, _ = live_session([(150, ADDR_STEP, (regs.step + (1 << 24)) & 0xFFFFFFFF)])
    assert first_difference([r.phase for r in base], [r.phase for r in trace]) == 151
    assert trace[151].phase - base[151].phase == 1 << 24


def test_write_of_loop_settings_first_moves_period_n_plus_3():
    _, base, _ = live_session([])
    phases = [record.phase for record in base]
    for write in ((150, ADDR_LOOP_GAIN, 0x0804), (150, ADDR_LOOP_GAIN, 0x0301),
                  (150, ADDR_CTRL, CTRL_LINK_UP | CTRL_ADAPT)):
        _, trace, _ = live_session([write])
        assert first_difference(phases, [record.phase for record in trace]) == 153, write
    # The detector formed in period 150 is scaled by the gains of 150.
    _, trace, _ = live_session([(150, ADDR_LOOP_GAIN, 0x0804)])
    assert trace[149].P == base[149].P and base[150].P != 0
    assert trace[150].P == base[150].P >> 3


def test_writes_of_one_period_apply_in_order():
    _, base, _ = live_session([(150, ADDR_MU_SHIFT, 6)])
    _, trace, _ = live_session([(150, ADDR_MU_SHIFT, 3), (150, ADDR_MU_SHIFT, 6)])
    assert [record.e for record in trace] == [record.e for record in base]


def test_writes_that_cannot_happen_while_periods_run_are_refused():
    for write in ((150, ADDR_SPAN, 2), (150, ADDR_BULK_DELAY, 100), (150, ADDR_CTRL, CTRL_ADAPT),
                  (400, ADDR_STEP, 0)):
        try:
            live_session([write])
        except ValueError:
            continue
        raise AssertionError(f"write {write} taken")


def test_grade_1_visible_cycles_keep_one_parity():
    # V(n) of the bench's sessions keeps its axi_clk parity over the first
    # 3900 samples at grade 1 and flips at grade 2 where the streams drift
    # across a core_clk edge.
    for grade, tx_period, flip in ((GRADE_1, GRADE_1.tx_slow_ps, 4416),
                                   (GRADE_1, GRADE_1.tx_fast_ps, 3916),
                                   (GRADE_2, GRADE_2.tx_slow_ps, 1410),
                                   (GRADE_2, GRADE_2.tx_fast_ps, 1617)):
        first, _ = make_cases.write_placement(grade, tx_period, 0)
        before, _ = make_cases.write_placement(grade, tx_period, flip - 1)
        after, _ = make_cases.write_placement(grade, tx_period, flip)
        assert first % 2 == before % 2 == 0 and after % 2 == 1, (grade.number, tx_period)


def test_write_records_match_the_replay():
    for grade, engines in CASE_SETS:
        for case in make_cases.build_cases(grade, engines):
            prefix = case_prefix(case.name, grade, engines)
            param = read_hex(prefix + ".param.hex")
            records = read_writes(prefix, param)
            assert len(records) == sum(len(plan.writes) for plan in case.plans)
            assert not write_phase_misses(prefix), (grade.number, case.name)
            if records:
                assert param[7] == 1, (grade.number, case.name)


def write_phase_misses(prefix):
    param = read_hex(prefix + ".param.hex")
    sessions = replay(prefix)
    misses = []
    for position, record in enumerate(read_writes(prefix, param)):
        trace = sessions[record["session"]][1]
        phases = [trace[record["sample"] + k].phase for k in range(1, 5)]
        if phases != record["phases"]:
            misses.append(position)
    return misses


def test_write_phase_check_sees_a_wrong_word():
    with tempfile.TemporaryDirectory() as folder:
        for suffix in (".param.hex", ".rx.hex", ".tx.hex", ".exp.hex", ".writes.hex"):
            shutil.copy(os.path.join(make_cases.CASE_DIR, "bulk" + suffix), folder)
        path = os.path.join(folder, "bulk.writes.hex")
        words = read_hex(path)
        words[3 * WRITE_WORDS + 8] ^= 1
        with open(path, "w") as handle:
            handle.write("\n".join(f"{word:08x}" for word in words) + "\n")
        assert write_phase_misses(os.path.join(folder, "bulk")) == [3]


def test_every_write_is_seen_one_period_either_way():
    # The bench compares every residual and the PHASE of the four periods
    # after each write, so a write used one period early or late must
    # change one of them.
    for grade in GRADES.values():
        case = case_named("bulk", grade)
        canceller = EchoCanceller()
        for index, plan, streams, ref, stamps in make_cases.session_inputs(case, grade):
            writes = [(first_period(w.sample, w.offset), w.address, w.value, w.strobe)
                      for w in plan.writes]
            for position, write in enumerate(plan.writes):
                stop = write.sample + 6
                seen = []
                for move in (0, -1, 1):
                    moved = list(writes)
                    moved[position] = (moved[position][0] + move,) + moved[position][1:]
                    moved = [entry for entry in moved if entry[0] < stop]
                    residuals, trace = copy.deepcopy(canceller).run_session(
                        plan.regs, streams.rx[:stop], ref, stamps[:stop], writes=moved)
                    phases = [record.phase for record in trace[write.sample + 1: stop - 1]]
                    seen.append((residuals, phases))
                assert seen[1] != seen[0] and seen[2] != seen[0], (grade.number, index, write)
            canceller.run_session(plan.regs, streams.rx, ref, stamps, writes=writes)


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------
def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:                               # noqa: BLE001
            failed += 1
            print(f"FAILED {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"passed {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
