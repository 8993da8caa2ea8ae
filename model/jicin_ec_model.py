# ============================================================================
# jicin_ec_model.py : bit-exact period model of Jicin-EC
# ============================================================================

import argparse
import dataclasses
import fractions
import math
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
ENGINES      = 6              # the 384-tap block; the derivative has 5
TAPS_PER_ENG = 64
BUFFER_SIZE  = 512
FRESH_LIMIT  = 512
FILL_LIMIT   = 511
PHASE_WRAP   = 1 << 32
RECENTRE_K   = 126322568
WINDOW_LOW   = 4
WINDOW_HIGH  = 508

# ID register: [31:16] 0x4A45, [15:8] ENGINES, [7:0] release (0x01 for
# release 1.0, 0x02 for release 1.1, 0x03 for release 2.0, 0x04 for 2.1 and
# 0x05 for 3.0).
ID_TAG       = 0x4A45
RELEASE      = 0x05


def id_value(engines=ENGINES):
    return (ID_TAG << 16) | (engines << 8) | RELEASE


def engines_of(id_word):
    """Engine count of an ID word of this release."""
    if id_word >> 16 != ID_TAG or id_word & 0xFF != RELEASE:
        raise ValueError(f"ID 0x{id_word:08x} is not one of release 3.0")
    return (id_word >> 8) & 0xFF


ID_VALUE     = id_value()

# RES_POWER: running mean of the squared residual (release 1.1), updated
# 17 core_clk edges after the sequential square takes its residual (2.0),
# with VALID in bit 31 from the first update after a core reset (2.1).
POWER_SHIFT  = 8
POWER_MAX    = 1 << 30        # (-32768)^2, the largest square of a residual
POWER_STEPS  = 17
POWER_VALID  = 1 << 31

CTRL_LINK_UP = 1 << 0
CTRL_CLEAR   = 1 << 1
CTRL_ADAPT   = 1 << 2
CTRL_LOOP    = 1 << 3

ADDR_CTRL       = 0x004
ADDR_SPAN       = 0x008
ADDR_BULK_DELAY = 0x00C
ADDR_STEP       = 0x010
ADDR_LOOP_GAIN  = 0x014
ADDR_MU_SHIFT   = 0x018


# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The block runs the same cycles at both grades, so every time that it sees
# is held in core_clk cycles and turned into ps at the grade's period.
#
# A reference edge counts in a receive stamp when it comes at least 8.5
# cycles before the receive edge and not when it comes 4.25 cycles or more
# after it (8 ns and 4 ns at grade 1). The model puts the decision halfway.
# A link-up keeps the reference samples whose edges come less than the
# flush lead before the first receive edge taken.
COUNT_EARLY_CYCLES = fractions.Fraction(17, 2)
COUNT_LATE_CYCLES  = fractions.Fraction(17, 4)
STAMP_SPLIT_CYCLES = fractions.Fraction(-17, 8)
FLUSH_LEAD_CYCLES  = fractions.Fraction(799, 32)
LEAD_CYCLES        = 17
RX_CYCLES          = 34
TX_OFFSET          = fractions.Fraction(3125, 10 ** 7)     # 312.5 ppm

# A stamp counts the core_clk edges between two converter edges, so it
# depends on where they fall between core_clk edges. The bench starts the
# streams of a session from a falling edge of core_clk, with the first
# reference edge six periods of the slower stream later.
START_PHASE        = fractions.Fraction(1, 2)
START_PERIODS      = 6


@dataclasses.dataclass(frozen=True)
class Grade:
    """Timeline of one speed grade. core_ps is the nominal core_clk period,
    and period_ns the one that the bench is given and drives, whose edges
    fall on its rounded multiples."""
    number:    int
    core_ps:   fractions.Fraction
    period_ns: str
    folder:    str

    @property
    def bench_core_ps(self):
        return fractions.Fraction(self.period_ns) * 1000

    def ps(self, cycles):
        return round(cycles * self.core_ps)

    def ps_outward(self, cycles):
        return math.ceil(cycles * self.core_ps)

    @property
    def rx_ps(self):
        return self.ps(RX_CYCLES)

    @property
    def tx_slow_ps(self):
        return self.rx_ps + round(self.rx_ps * TX_OFFSET)

    @property
    def tx_fast_ps(self):
        return self.rx_ps - round(self.rx_ps * TX_OFFSET)

    # Whole cycles of the bench's own clock, rounded down: an edge exactly
    # 17 cycles ahead would count 16 or 17 by a fraction of a ps.
    @property
    def lead_ps(self):
        return math.floor(LEAD_CYCLES * self.bench_core_ps)

    @property
    def stamp_split_ps(self):
        return self.ps(STAMP_SPLIT_CYCLES)

    @property
    def count_early_ps(self):
        return self.ps_outward(COUNT_EARLY_CYCLES)

    @property
    def count_late_ps(self):
        return self.ps_outward(COUNT_LATE_CYCLES)

    @property
    def flush_lead_ps(self):
        return self.ps(FLUSH_LEAD_CYCLES)

    def origin(self, rx_ps, tx_ps, lead_ps):
        """Place of receive edge 0 of a session after a core_clk rising edge
        of the bench, in cycles from 0 to 1."""
        start = START_PERIODS * max(rx_ps, tx_ps) + lead_ps
        return (START_PHASE + start / self.bench_core_ps) % 1


GRADES = {
    1: Grade(1, fractions.Fraction(16000, 17), "0.94118", ""),       # 1.0625 GHz
    2: Grade(2, fractions.Fraction(16000, 19), "0.84211", "sg2"),    # 1.1875 GHz
}
GRADE_1 = GRADES[1]


def grade_of(rx_period_ps):
    """The grade whose receive period a parameter file holds."""
    for grade in GRADES.values():
        if grade.rx_ps == rx_period_ps:
            return grade
    raise ValueError(f"receive period {rx_period_ps} ps belongs to no speed grade")


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Farrow interpolator
# ----------------------------------------------------------------------------
def farrow_raw(xm, x0, x1, x2, mu):
    c3 = -xm + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm - 6 * x0 + 3 * x1
    c1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    t2 = c2 + ((mu * c3) >> 16)
    t1 = c1 + ((mu * t2) >> 16)
    acc = 6 * x0 * (1 << 16) + mu * t1
    return (acc + (1 << 18)) >> 19


def farrow(xm, x0, x1, x2, mu):
    return sat(farrow_raw(xm, x0, x1, x2, mu), 14)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Registers:
    ctrl:       int = 0
    span:       int = None        # resets to the engine count
    bulk_delay: int = 64
    step:       int = 0
    loop_gain:  int = 0x0A02
    mu_shift:   int = 2
    engines:    int = ENGINES

    def __post_init__(self):
        if self.span is None:
            self.span = self.engines

    @property
    def clear(self):
        return bool(self.ctrl & CTRL_CLEAR)

    @property
    def adapt(self):
        return bool(self.ctrl & CTRL_ADAPT)

    @property
    def loop(self):
        return bool(self.ctrl & CTRL_LOOP)

    @property
    def span_used(self):
        return min(max(self.span & 7, 1), self.engines)

    @property
    def delay_used(self):
        return min(max(self.bulk_delay & 0x1FF, 8), 488)

    @property
    def step_signed(self):
        step = self.step & 0xFFFFFFFF
        return step - PHASE_WRAP if step & 0x80000000 else step

    @property
    def kp_shift(self):
        return self.loop_gain & 0x1F

    @property
    def ki_shift(self):
        return (self.loop_gain >> 8) & 0x1F

    @property
    def mu_used(self):
        return self.mu_shift & 0xF

    def write(self, address, value, strobe=0xF):
        """An AXI write: byte strobes first, then the clamps of SPAN and
        BULK_DELAY on the merged field, as the register file stores it."""
        mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        fields = {ADDR_CTRL: ("ctrl", 0xF), ADDR_SPAN: ("span", 0x7),
                  ADDR_BULK_DELAY: ("bulk_delay", 0x1FF), ADDR_STEP: ("step", 0xFFFFFFFF),
                  ADDR_LOOP_GAIN: ("loop_gain", 0x1F1F), ADDR_MU_SHIFT: ("mu_shift", 0xF)}
        if address not in fields:
            raise ValueError(f"register 0x{address:03x} holds no setting")
        name, width = fields[address]
        merged = (getattr(self, name) & ~mask | value & mask) & width
        if address == ADDR_SPAN:
            merged = min(max(merged, 1), self.engines)
        elif address == ADDR_BULK_DELAY:
            merged = min(max(merged, 8), 488)
        setattr(self, name, merged)


# ----------------------------------------------------------------------------
# Settings written while periods run
# ----------------------------------------------------------------------------
# Period n takes the settings present in its visible cycle V(n), and the
# sequencer holds them from c0 = V(n) + 1. A write accepted at an axi_clk
# edge holds from the core cycle that begins at that edge, so a write that
# holds from V(n) + offset is used from period n when offset <= 0 and from
# period n + 1 otherwise.
LIVE_SETTINGS = (ADDR_CTRL, ADDR_STEP, ADDR_LOOP_GAIN, ADDR_MU_SHIFT)


def first_period(sample, offset):
    """First period that uses a write holding from V(sample) + offset."""
    return sample if offset <= 0 else sample + 1


# ----------------------------------------------------------------------------
# Stream timing
# ----------------------------------------------------------------------------
def core_edges(time_ps, origin, grade):
    """Rising edges of the bench's core_clk from a point before the session
    up to a time, with time 0 at origin cycles after an edge."""
    return math.floor(origin + fractions.Fraction(int(time_ps)) / grade.bench_core_ps)


def stamps_at(rx_times_ps, tx_times_ps, grade, origin):
    """Stamp of every receive sample: the number of reference samples counted
    at its arrival, and the core cycles since the last of them (saturated at
    33).  Times are those of the clock edges, in ps, and origin places time 0
    between the bench's core_clk edges (Grade.origin).  The cycles are the
    core_clk rising edges after the reference edge up to the receive edge,
    less one, so the link-up stamp 17 cycles less a fraction of a ps after
    its reference edge counts 16."""
    rx_times = np.asarray(rx_times_ps, dtype=np.int64)
    tx_times = np.asarray(tx_times_ps, dtype=np.int64)
    counts = np.searchsorted(tx_times, rx_times + grade.stamp_split_ps, side="right")
    stamps = []
    for t_rx, count in zip(rx_times, counts):
        if count == 0:
            cycles = 33
        else:
            edges = (core_edges(t_rx, origin, grade)
                     - core_edges(tx_times[count - 1], origin, grade))
            cycles = min(33, max(0, edges - 1))
        stamps.append((int(count), cycles))
    return stamps


def stream_stamps(n_rx, n_tx, rx_period_ps, tx_period_ps, tx_lead_ps, grade=GRADE_1):
    """Stamps of a session that follows the stream timing of the cases."""
    rx_times = np.arange(n_rx, dtype=np.int64) * rx_period_ps
    tx_times = np.arange(n_tx, dtype=np.int64) * tx_period_ps - tx_lead_ps
    origin = grade.origin(rx_period_ps, tx_period_ps, tx_lead_ps)
    return stamps_at(rx_times, tx_times, grade, origin)


# ----------------------------------------------------------------------------
# Period record
# ----------------------------------------------------------------------------
TRACE_FIELDS = ("n", "b", "phase", "mu", "F", "x", "y16", "e", "r", "slip",
                "recentre", "adapt", "loop", "corr", "I", "P", "w")


@dataclasses.dataclass
class Period:
    n:        int
    b:        int
    phase:    int
    mu:       int
    F:        int
    x:        int
    y16:      int
    e:        int
    r:        int
    slip:     int
    recentre: int
    adapt:    int
    loop:     int
    corr:     int
    I:        int
    P:        int
    w:        int


# ----------------------------------------------------------------------------
# Echo canceller
# ----------------------------------------------------------------------------
class EchoCanceller:

    def __init__(self, engines=ENGINES):
        self.engines = engines
        self.coef = np.zeros(engines * TAPS_PER_ENG, dtype=np.int64)
        self.coef_valid = False
        self.buffer = [0] * BUFFER_SIZE
        self.w = 0
        self.periods = 0
        self.recentres = 0
        self.window_error = False
        self.stats = {"sat14": 0, "sat16": 0, "sat23": 0, "sat31": 0,
                      "sat32": 0, "x_peak": 0}

    # ------------------------------------------------------------------------
    # Link-up
    # ------------------------------------------------------------------------
    def link_up(self, regs):
        self.span = regs.span_used
        if not self.coef_valid or regs.clear:
            self.coef[:] = 0
            self.coef_valid = True
        self.w_first = self.w
        self.fresh_start = self.w

    def write_reference(self, sample):
        self.buffer[self.w % BUFFER_SIZE] = sample
        self.w += 1

    def fresh(self, index):
        fresh_count = min(self.w - self.fresh_start, FRESH_LIMIT)
        age = (self.w - index) % BUFFER_SIZE
        return fresh_count == FRESH_LIMIT or 1 <= age <= fresh_count

    # ------------------------------------------------------------------------
    # Session
    # ------------------------------------------------------------------------
    def run_session(self, regs, rx, ref, stamps, recentre_at=(),
                    fresh_at=(), writes=(), measured_after=((0, 0),)):
        """Run the periods of one link session.  rx holds the receive
        samples, ref the reference samples in order of arrival, stamps the
        (count, cycles) stamp of every receive sample.  recentre_at and
        fresh_at name the periods that follow a FIFO event: a re-centre, and
        a restart of the fresh count after a reference reset.  writes holds
        (first period, address, value) or (first period, address, value,
        strobe) for every register write while the periods run.
        measured_after holds (first period, count): from that period on, a
        stamp measures the reference stream when it counts more than count
        reference samples, and a re-centre on a stamp that does not is
        repeated at the next period.  Returns the residuals and the period
        records."""
        if regs.engines != self.engines:
            raise ValueError(f"settings of a {regs.engines}-engine block given to "
                             f"a model of {self.engines} engines")
        self.link_up(regs)
        span = self.span
        taps = TAPS_PER_ENG * span
        fill_needed = taps + 2
        delay = regs.delay_used
        recentre_at = set(recentre_at)
        measured_after = sorted(measured_after)
        live = dataclasses.replace(regs, ctrl=regs.ctrl | CTRL_LINK_UP)
        pending = sorted(((tuple(write) + (0xF,))[:4] for write in writes),
                         key=lambda write: write[0])
        for period, address, _, _ in pending:
            if not 0 <= period < len(rx):
                raise ValueError(f"write of 0x{address:03x} for period {period}, "
                                 "outside the session")
            if address not in LIVE_SETTINGS:
                raise ValueError(f"write of 0x{address:03x} while periods run")

        n_rx = len(rx)
        pad = self.engines * TAPS_PER_ENG + 4
        history = np.zeros(n_rx + pad, dtype=np.int64)
        coef = self.coef
        coef_high = (1 << 22) - 1
        coef_low = -(1 << 22)

        residuals = []
        trace = []
        yl = {-1: 0}
        integ = {-1: 0}
        prop = {-1: 0}
        written = 0
        c0 = 0
        b = phase = 0
        fill = 0
        recentre_next = True
        first = True
        slip = 0
        stats = self.stats

        for n in range(n_rx):
            while pending and pending[0][0] == n:
                _, address, value, strobe = pending.pop(0)
                live.write(address, value, strobe)
                if not live.ctrl & CTRL_LINK_UP:
                    raise ValueError(f"CTRL write for period {n} takes the link down")
            step = live.step_signed
            kp = live.kp_shift
            ki = live.ki_shift
            mu_shift = live.mu_used

            count, cycles = stamps[n]
            threshold = max((limit for first_period, limit in measured_after
                             if first_period <= n), default=0)
            measured = count > threshold
            while written < count:
                self.write_reference(ref[written])
                written += 1
            w_a = self.w_first + count
            if n in fresh_at:
                self.fresh_start = w_a

            # base, phase and interpolated sample
            recentre = recentre_next or n in recentre_at
            if recentre:
                if first:
                    b = w_a - delay
                    phase = 0
                    c0 = cycles
                    first = not measured
                else:
                    dc = cycles - c0
                    if dc >= 0:
                        b = w_a - delay
                        phase = dc * RECENTRE_K
                    else:
                        b = w_a - delay - 1
                        phase = (34 + dc) * RECENTRE_K
                self.recentres += int(measured)
                x = 0
                fill = 0
                slip = 0
            else:
                mu = phase >> 16
                buf = self.buffer
                raw = farrow_raw(buf[(b - 1) % BUFFER_SIZE], buf[b % BUFFER_SIZE],
                                 buf[(b + 1) % BUFFER_SIZE],
                                 buf[(b + 2) % BUFFER_SIZE], mu)
                x = sat(raw, 14)
                if x != raw:
                    stats["sat14"] += 1
                if self.fresh(b - 1):
                    fill = min(fill + 1, FILL_LIMIT)
                else:
                    fill = 0
            recentre_next = recentre and not measured
            history[pad + n] = x
            if fill and abs(x) > stats["x_peak"]:
                stats["x_peak"] = abs(x)

            # engines, tree and residual
            active = min(fill, taps)
            if active:
                window = history[pad + n - active + 1: pad + n + 1][::-1]
                total = int(np.dot(coef[:active], window))
            else:
                total = 0
            y16 = (total + (1 << 17)) >> 18
            if fill == 0:
                e = 4 * rx[n]
            else:
                e = sat(4 * rx[n] - y16, 16)
                if e != 4 * rx[n] - y16:
                    stats["sat16"] += 1
            residuals.append(e)

            # coefficient update
            adapt = live.adapt and self.coef_valid and fill >= fill_needed
            if adapt:
                err_sign = sign(residuals[n - 2]) if n >= 2 else 0
                if err_sign:
                    delayed = history[pad + n - 2 - taps + 1: pad + n - 1][::-1]
                    update = coef[:taps] + err_sign * (delayed >> mu_shift)
                    clipped = np.clip(update, coef_low, coef_high)
                    stats["sat23"] += int(np.count_nonzero(clipped != update))
                    coef[:taps] = clipped

            # timing detector for period n - 1
            yl[n] = sat(y16, 18)
            m = n - 1
            if m >= 0:
                slope = (yl[n] - yl.get(m - 1, 0)) >> 1
                product = residuals[m] * slope
                if live.loop and fill >= fill_needed:
                    value = integ[m - 1] + (product >> ki)
                    integ[m] = sat(value, 31)
                    if integ[m] != value:
                        stats["sat31"] += 1
                    prop[m] = product >> kp
                else:
                    integ[m] = integ[m - 1]
                    prop[m] = 0

            # phase step to period n + 1
            corr = sat(integ.get(n - 3, 0) + prop.get(n - 3, 0), 31)
            delta = sat(step + corr, 32)
            if delta != step + corr:
                stats["sat32"] += 1
            total_phase = phase + delta
            record = Period(n=n, b=b - self.w_first, phase=phase,
                            mu=phase >> 16, F=fill, x=x, y16=y16, e=e,
                            r=rx[n], slip=slip, recentre=int(recentre),
                            adapt=int(adapt), loop=int(live.loop and fill >= fill_needed),
                            corr=corr, I=integ.get(n - 1, 0),
                            P=prop.get(n - 1, 0), w=w_a - self.w_first)
            trace.append(record)
            if total_phase >= PHASE_WRAP:
                b, phase, slip = b + 2, total_phase - PHASE_WRAP, 1
            elif total_phase < 0:
                b, phase, slip = b, total_phase + PHASE_WRAP, -1
            else:
                b, phase, slip = b + 1, total_phase, 0
            self.next_base = b - self.w_first
            if not WINDOW_LOW <= w_a - b <= WINDOW_HIGH:
                self.window_error = True
                recentre_next = True
            self.periods += 1

        while written < len(ref):
            self.write_reference(ref[written])
            written += 1
        return residuals, trace


# ----------------------------------------------------------------------------
# RES_POWER
# ----------------------------------------------------------------------------
def res_power_step(power, residual):
    """One update of RES_POWER for a residual transferred on the residual
    port: P(n) = P(n-1) + ((e(n)^2 - P(n-1)) >>> 8).  The difference is
    exact and the shift is arithmetic, so it rounds toward minus infinity
    (Python's >> on int does exactly that)."""
    if not -(1 << 15) <= residual < (1 << 15):
        raise ValueError(f"residual {residual} is not a signed 16-bit value")
    if not 0 <= power <= POWER_MAX:
        raise ValueError(f"RES_POWER {power} outside 0 to 2^30")
    return power + ((residual * residual - power) >> POWER_SHIFT)


def res_power(residuals, power=0):
    """RES_POWER after each residual of a sequence, starting from power
    (0 after a core reset).  Returns one value per residual."""
    values = []
    for residual in residuals:
        power = res_power_step(power, residual)
        values.append(power)
    return values


def power_word(power, valid):
    """The RES_POWER register word: VALID in bit 31, bit 30 at 0, P below."""
    if not 0 <= power < POWER_MAX:
        raise ValueError(f"RES_POWER {power} does not fit bits 29:0")
    if power and not valid:
        raise ValueError(f"RES_POWER {power} without VALID")
    return (POWER_VALID if valid else 0) | power


def res_power_words(residuals, power=0):
    """Register words after each residual of a sequence. Every one has
    VALID set, because each follows an update."""
    return [power_word(value, True) for value in res_power(residuals, power)]


class PowerUnit:
    """RES_POWER against core_clk edges, from the residuals transferred at
    edges k(n).  The n-th transfer after a core reset updates P at edge
    u(n) = max(k(n), u(n-1)) + 17, and a read accepted at edge E returns P
    after the updates at edges up to E - 1.  A core reset whose first
    core_clk edge after the assertion is E clears P at E or E + 1 and drops
    every update at E or later.  Every other reset and link event leaves P
    as it is, and the link may go down only after the last update.  Calls
    come in the order of their edges.

    VALID is cleared with P and set by the first update after the clear,
    so a read's word is 0 when the last entry it sees is a clear and
    VALID | P when it is an update."""

    HOLDS = ("axi_rst_n", "rx_rst_n", "tx_rst_n", "link_down", "link_up")

    def __init__(self):
        self.log = []                 # (edge, P, residual or None for a clear)
        self.power = 0
        self.due = None

    def transfer(self, edge, residual):
        """Returns the update edge of a residual transferred at edge."""
        if self.log and self.log[-1][2] is None and edge < self.log[-1][0]:
            raise ValueError(f"transfer at edge {edge} inside the core reset at {self.log[-1][0] - 1}")
        start = edge if self.due is None else max(edge, self.due)
        self.due = start + POWER_STEPS
        self.power = res_power_step(self.power, residual)
        self.log.append((self.due, self.power, residual))
        return self.due

    def event(self, kind, edge):
        """A reset or link event at edge.  Returns the residuals whose update
        a core reset drops."""
        if kind in self.HOLDS:
            return []
        if kind != "core_rst_n":
            raise ValueError(f"unknown event {kind}")
        dropped = []
        while self.log and self.log[-1][2] is not None and self.log[-1][0] >= edge:
            dropped.insert(0, self.log.pop()[2])
        self.log.append((edge + 1, 0, None))
        self.power = 0
        self.due = None
        return dropped

    def read(self, edge):
        """Values that a read accepted at edge may return: two in the second
        edge of a core reset, else one."""
        return tuple(word & (POWER_MAX - 1) for word in self.read_word(edge))

    def read_word(self, edge):
        """Register words that a read accepted at edge may return, VALID
        included: two in the second edge of a core reset, else one."""
        words = (0,)
        for at, power, residual in self.log:
            if at > edge - 1:
                if residual is None and at == edge:
                    return words + (0,) if words != (0,) else words
                break
            words = (power_word(power, residual is not None),)
        return words

    def valid(self, edge):
        """VALID as a read accepted at edge sees it, or None in the second
        edge of a core reset, where either value may be read."""
        flags = {word >> 31 for word in self.read_word(edge)}
        return bool(flags.pop()) if len(flags) == 1 else None

    def first_update(self):
        """Edge u(1) of the first update after the last core reset, or None
        before it is known."""
        edges = [at for at, _, residual in self.log if residual is not None]
        clears = [at for at, _, residual in self.log if residual is None]
        later = [at for at in edges if not clears or at > clears[-1]]
        return later[0] if later else None

    def earliest_link_down(self):
        """First edge at which the link may be down: after the last update."""
        return None if self.due is None else self.due + 1

    def values(self):
        """P after each update still in the log, in order."""
        return [power for _, power, residual in self.log if residual is not None]


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
PARAM_TAG = 0x4A454331


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def signed16(word):
    return word - 0x10000 if word & 0x8000 else word


def session_fields(param, index):
    base = 16 + 16 * index
    names = ("n_rx", "n_tx", "ctrl", "span", "bulk_delay", "step",
             "loop_gain", "mu_shift", "n_exact", "rx_first", "tx_first",
             "exp_first", "rms_bound", "slips_forward", "slips_back")
    return dict(zip(names, param[base: base + len(names)]))


# NAME.writes.hex: one record of WRITE_WORDS words for every write while
# periods run, counted in word 6 of the parameter file.
WRITE_WORDS = 10
WRITE_FIELDS = ("session", "sample", "offset", "address", "value", "strobe")


def read_writes(prefix, param):
    """Records of NAME.writes.hex as dicts, with the PHASE words of periods
    sample + 1 to sample + 4 in "phases"."""
    if param[6] == 0:
        return []
    words = read_hex(prefix + ".writes.hex")
    if len(words) != WRITE_WORDS * param[6]:
        raise ValueError(f"{prefix}.writes.hex: {len(words)} words for {param[6]} writes")
    records = []
    for start in range(0, len(words), WRITE_WORDS):
        record = dict(zip(WRITE_FIELDS, words[start: start + len(WRITE_FIELDS)]))
        if record["offset"] & 0x80000000:
            record["offset"] -= 1 << 32
        record["phases"] = words[start + len(WRITE_FIELDS): start + WRITE_WORDS]
        records.append(record)
    return records


def session_writes(records, session):
    """(first period, address, value, strobe) of the writes of one session."""
    return [(first_period(record["sample"], record["offset"]), record["address"],
             record["value"], record["strobe"])
            for record in records if record["session"] == session]


def replay(prefix):
    """Run the model on the vector files of one case.  Returns the residuals
    and period records of every session."""
    param = read_hex(prefix + ".param.hex")
    if param[4] != PARAM_TAG:
        raise ValueError(f"{prefix}.param.hex: bad format tag")
    records = read_writes(prefix, param)
    rx_all = [signed16(v) for v in read_hex(prefix + ".rx.hex")]
    tx_all = [signed16(v) for v in read_hex(prefix + ".tx.hex")]
    grade = grade_of(param[1])
    engines = engines_of(param[5])
    canceller = EchoCanceller(engines)
    sessions = []
    for index in range(param[0]):
        fields = session_fields(param, index)
        regs = Registers(ctrl=fields["ctrl"], span=fields["span"],
                         bulk_delay=fields["bulk_delay"], step=fields["step"],
                         loop_gain=fields["loop_gain"], mu_shift=fields["mu_shift"],
                         engines=engines)
        rx = rx_all[fields["rx_first"]: fields["rx_first"] + fields["n_rx"]]
        tx = tx_all[fields["tx_first"]: fields["tx_first"] + fields["n_tx"]]
        stamps = stream_stamps(fields["n_rx"], fields["n_tx"], param[1],
                               param[2], param[3], grade)
        sessions.append(canceller.run_session(regs, rx, tx, stamps,
                                              writes=session_writes(records, index)))
    return sessions


def format_trace(trace, session):
    widths = {"phase": 10, "corr": 11, "I": 11, "P": 11}
    lines = [f"# session {session}",
             "# b and w count from the write index at link-up, and I and P are",
             "# those of period n - 1, which are formed in period n",
             " ".join(f"{name:>{widths.get(name, 6)}}" for name in TRACE_FIELDS)]
    for record in trace:
        values = dataclasses.astuple(record)
        lines.append(" ".join(f"{value:>{widths.get(name, 6)}}"
                              for name, value in zip(TRACE_FIELDS, values)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Replay a Jicin-EC case")
    parser.add_argument("case", help="case prefix, e.g. tests/cases/workload")
    parser.add_argument("--dump", help="write the period records to this file")
    args = parser.parse_args()

    sessions = replay(args.case)
    expected = [signed16(v) for v in read_hex(args.case + ".exp.hex")]
    produced = [e for residuals, _ in sessions for e in residuals]
    if args.dump:
        with open(args.dump, "w") as handle:
            for index, (_, trace) in enumerate(sessions):
                handle.write(format_trace(trace, index) + "\n")
    mismatch = next((i for i, (a, b) in enumerate(zip(produced, expected))
                     if a != b), None)
    if len(produced) != len(expected) or mismatch is not None:
        print(f"{args.case}: replay differs from the expected residuals "
              f"(first at {mismatch})")
        return 1
    print(f"{args.case}: {len(produced)} residuals replayed")
    power = read_hex(args.case + ".power.hex")
    if power != res_power_words(produced):
        print(f"{args.case}: RES_POWER of the replay differs from {args.case}.power.hex")
        return 1
    print(f"{args.case}: RES_POWER 0x{power[-1]:08x} after the last residual")
    return 0


if __name__ == "__main__":
    sys.exit(main())
