import pytest

from ces_model.clock_recovery import (ADAPTIVE_DIRECTION, CR_GAIN_RESET, DS1_FREQ, E1_FREQ,
                                      SRTS_DIRECTION, Nco, PiLoop, gains_from_register, nco_hz,
                                      simulate_adaptive, simulate_srts)

# the lock tests run at the reset value of CR_GAIN
KP_SHIFT, KI_SHIFT = gains_from_register(CR_GAIN_RESET)


def test_gain_register_fields():
    assert gains_from_register(0x0084) == (4, 8)
    assert gains_from_register(0x001A) == (10, 1)
    assert CR_GAIN_RESET == 0x001A


def test_pi_update_by_hand():
    loop = PiLoop(4, 8, ADAPTIVE_DIRECTION)
    assert loop.update(1) == 256 + 16
    assert loop.update(-2) == (256 - 512) - 32
    assert loop.integral == -256

    loop = PiLoop(4, 8, SRTS_DIRECTION)
    assert loop.update(1) == -(256 + 16)


def test_pi_saturates():
    loop = PiLoop(15, 15, ADAPTIVE_DIRECTION)
    for _ in range(20_000):
        loop.update(7)
    assert loop.integral == 2**31 - 1
    assert loop.correction == 2**31 - 1


def test_nominal_words():
    assert nco_hz(E1_FREQ) == pytest.approx(2_048_000, rel=1e-8)
    assert nco_hz(DS1_FREQ) == pytest.approx(1_544_000, rel=1e-8)


def test_nco_edges_match_cycle_by_cycle():
    stepped = Nco(E1_FREQ, accumulator=0x7000_0000)
    jumped = Nco(E1_FREQ, accumulator=0x7000_0000)
    clock = 0
    rises = []
    for cycle in range(1, 20_000):
        previous, clock = clock, stepped.step()
        if clock and not previous:
            # the registered MSB shows the rise one cycle later
            rises.append(cycle + 1)
    assert rises == [jumped.advance_edges(1) for _ in rises]
    # (0x7000_0000 + 19,999 F - 2^31) / 2^32 = 351.08, plus the rise out of
    # the starting value, which is below 2^31
    assert len(rises) == 352


def _srts_lock(line, ppm):
    trace = simulate_srts(line, ppm, KP_SHIFT, KI_SHIFT, seconds=10.0)
    locked = trace.lock_time(1.0)
    return trace, locked


def test_srts_locks_e1():
    trace, locked = _srts_lock("E1", +50)
    assert locked is not None and locked < 4.0
    assert abs(trace.mean_ppm(5.0)) < 0.05
    assert trace.peak_error(locked) <= 1
    assert trace.peak_ppm(locked) < 15.0


def test_srts_locks_ds1():
    trace, locked = _srts_lock("DS1", -50)
    assert locked is not None and locked < 5.0
    assert abs(trace.mean_ppm(5.0)) < 0.05
    assert trace.peak_error(locked) <= 1
    assert trace.peak_ppm(locked) < 20.0


def _adaptive_lock(line, ppm, slots):
    trace = simulate_adaptive(line, ppm, slots, delay=32, kp_shift=KP_SHIFT, ki_shift=KI_SHIFT,
                              seconds=150.0, cdv_seconds=0.0005)
    return trace, trace.lock_time(2.0)


def test_adaptive_locks_e1():
    trace, locked = _adaptive_lock("E1", +50, 31)
    assert locked is not None and locked < 80.0
    assert abs(trace.mean_ppm(100.0)) < 0.5
    assert trace.peak_error(locked) <= 3
    assert 28 <= min(trace.fills) and max(trace.fills) <= 37


def test_adaptive_locks_ds1():
    trace, locked = _adaptive_lock("DS1", -50, 24)
    assert locked is not None and locked < 100.0
    assert abs(trace.mean_ppm(100.0)) < 0.5
    assert trace.peak_error(locked) <= 3
    assert 28 <= min(trace.fills) and max(trace.fills) <= 37
