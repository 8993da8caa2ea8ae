# ============================================================================
# echo_channel.py : sample streams of an echo path with clock offset
# ============================================================================

import dataclasses

import numpy as np

SAMPLE_MAX   = 8191
SAMPLE_MIN   = -8192
SINC_HALF    = 32
SINC_BETA    = 8.6
SHAPE_TAPS   = 9
SHAPE_CUTOFF = 0.2


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def shaping_filter():
    # Nine taps keep the reference autocorrelation within eight samples.
    k = np.arange(SHAPE_TAPS) - (SHAPE_TAPS - 1) / 2
    taps = 2 * SHAPE_CUTOFF * np.sinc(2 * SHAPE_CUTOFF * k) * np.hanning(SHAPE_TAPS + 2)[1:-1]
    return taps / np.sqrt(np.sum(taps ** 2))


def band_limited(rng, count, rms):
    white = rng.standard_normal(count + SHAPE_TAPS - 1)
    return rms * np.convolve(white, shaping_filter(), mode="valid")


def to_samples(values):
    rounded = np.rint(values)
    clipped = np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX)
    return [int(v) for v in clipped], int(np.count_nonzero(rounded != clipped))


def reference_samples(rng, count, rms):
    samples, _ = to_samples(band_limited(rng, count, rms))
    return samples


def alternating_full_scale(count):
    pattern = (SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MAX, SAMPLE_MIN)
    return [pattern[j % 4] for j in range(count)]


# ----------------------------------------------------------------------------
# Echo path
# ----------------------------------------------------------------------------
def windowed_sinc(offset):
    inside = np.abs(offset) < SINC_HALF
    ratio = np.where(inside, offset / SINC_HALF, 0.0)
    window = np.i0(SINC_BETA * np.sqrt(1.0 - ratio ** 2)) / np.i0(SINC_BETA)
    return np.where(inside, np.sinc(offset) * window, 0.0)


@dataclasses.dataclass
class EchoPath:
    response: np.ndarray      # gains at lags of one reference sample
    delay:    float           # reference samples ahead of lag 0

    def at_receive_times(self, ref, n_rx, rx_period_ps, tx_period_ps, tx_lead_ps):
        """Echo at receive sample i, taken at i * rx_period_ps, of reference
        sample j sent at j * tx_period_ps - tx_lead_ps."""
        through = np.convolve(np.asarray(ref, dtype=float), self.response)[:len(ref)]
        position = (np.arange(n_rx) * rx_period_ps + tx_lead_ps) / tx_period_ps - self.delay
        echo = np.zeros(n_rx)
        for shift in range(-SINC_HALF, SINC_HALF + 1):
            index = np.floor(position).astype(np.int64) + shift
            valid = (index >= 0) & (index < len(through))
            weight = windowed_sinc(position - index)
            echo += np.where(valid, through[np.clip(index, 0, len(through) - 1)], 0.0) * weight
        return echo


def aligned_path(response, bulk_delay, fraction=0.3):
    """Echo path whose lag k falls on canceller tap k for a session that
    starts with the stamp of the session protocol."""
    return EchoPath(np.asarray(response, dtype=float), bulk_delay - 0.5 + fraction)


# ----------------------------------------------------------------------------
# Echo profiles
# ----------------------------------------------------------------------------
# Every profile ends within the taps of the block, so features past its last
# tap are left out.
def profile_spread(rng, taps=384):
    lags = np.arange(taps)
    response = 0.03 * np.exp(-lags / 110.0) * rng.choice((-1.0, 1.0), taps)
    response[1:6] += (0.12, 0.42, -0.22, 0.10, -0.04)
    for lag, gain in ((97, 0.07), (181, -0.06), (262, 0.05), (318, -0.04), (371, 0.03)):
        if lag < taps:
            response[lag] += gain
    return response


def profile_boundaries(taps=384):
    response = np.zeros(taps)
    cluster = (0.06, 0.14, 0.24, -0.11, 0.05)
    for start, scale in ((62, 1.0), (126, -0.8), (190, 0.7), (254, -0.6), (318, 0.5)):
        if start + len(cluster) <= taps:
            response[start: start + 5] += scale * np.asarray(cluster)
    return response


def profile_lag(lag, taps=384):
    response = np.zeros(taps)
    response[lag - 1: lag + 2] = (0.08, 0.55, -0.10)
    return response


# ----------------------------------------------------------------------------
# Session streams
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Streams:
    rx:      list
    ref:     list
    echo:    np.ndarray
    clipped: int


def session_streams(rng, ref, path, n_rx, rx_period_ps, tx_period_ps, tx_lead_ps,
                    far_rms=60.0, noise_rms=3.0):
    echo = path.at_receive_times(ref, n_rx, rx_period_ps, tx_period_ps, tx_lead_ps)
    far = band_limited(rng, n_rx, far_rms)
    noise = noise_rms * rng.standard_normal(n_rx)
    rx, clipped = to_samples(echo + far + noise)
    return Streams(rx=rx, ref=list(ref), echo=echo, clipped=clipped)


def tx_count(n_rx, rx_period_ps, tx_period_ps, tx_lead_ps, extra=3):
    """Reference samples that cover the receive stream and a few beyond."""
    return ((n_rx - 1) * rx_period_ps + tx_lead_ps) // tx_period_ps + 1 + extra


def matched_step(rx_period_ps, tx_period_ps):
    """Phase step per period for the ratio of the two clocks."""
    return round((rx_period_ps / tx_period_ps - 1.0) * (1 << 32))
