# Reference model tests

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import courser as cm  # noqa: E402

DECAY_RATIO = 1 - 1 / 256

# Arrival error of the refinement at high SNR, in samples. The damped window biases the ratio
# toward the half bin by up to 0.136 bin near whole bins, and by under 0.03 bin from 0.25 to 0.75.
ARRIVAL_TOLERANCE = 0.15
MID_ARRIVAL_TOLERANCE = 0.04

# Bin error from rounding. Four roundings a hop (two in the update, two in the oldest terms), each
# within half an LSB a part, decay by r^2 a hop. They add up to 6.6 rms a bin if independent, and
# to at most 4 x 0.71 / (1 - r^2) = 363 if they all line up.
ROUNDING_RMS = 8
ROUNDING_BOUND = 363

# The table's twiddles are rounded to 2^-14, so their 256th power misses g by up to 0.004. A tone
# on its own bin then reads up to 1.02% off the exact damped DFT.
TWIDDLE_RELATIVE = 0.012


# Stimulus helpers

def configure(threshold=0xFFFF):
    words = []
    for address, word in enumerate(cm.table_words()):
        words += cm.table_write(address, word)
    words += cm.register_write(cm.REG_DECAY, cm.decay_value())
    for channel in range(cm.CHANNELS):
        words += cm.register_write(cm.REG_THRESHOLD + channel, threshold)
    words += cm.register_write(cm.REG_CONTROL, 1)
    return words


def chirp(length, start, amplitude, chirps=8):
    # Evaluate the continuous chirp, so that a start between samples is exact
    t = np.arange(length, dtype=float) - start
    inside = (t >= 0) & (t < chirps * 256)
    return np.where(inside, amplitude * np.exp(2j * np.pi * t * (t - 1) / 2 / 256), 0)


def quantize(signal):
    i = np.clip(np.rint(signal.real), -128, 127).astype(int)
    q = np.clip(np.rint(signal.imag), -128, 127).astype(int)
    return i, q


def interleave(signals):
    # Send one sample of every channel in turn
    quantized = {c: quantize(s) for c, s in signals.items()}
    length = max(len(s) for s in signals.values())
    words = []
    for n in range(length):
        for channel, (i, q) in quantized.items():
            if n < len(i):
                words.append(cm.sample_word(channel, int(i[n]), int(q[n])))
    return words


def detections(records):
    found = {}
    for record in records:
        fields = cm.decode_record(record)
        if fields["type"] == cm.REC_DETECTION:
            found.setdefault(fields["chan"], []).append(fields)
    return found


def arrival_error(fields, start):
    return (cm.arrival(fields) - start + 128) % 256 - 128


def window(channel):
    # Read the last 256 dechirped samples from the delay line, newest first
    newest = channel.hop - 1
    samples = []
    for age in range(cm.PAIRS):
        row = channel.delay[(newest - age) % cm.PAIRS]
        samples.append(complex(row[2], row[3]))
        samples.append(complex(row[0], row[1]))
    return np.array(samples)


# Table and dechirp

def test_table_against_float():
    words = cm.table_words()
    for m in range(64):
        real, imag = cm.unpack_complex(words[m])
        exact = DECAY_RATIO * np.exp(2j * np.pi * m / 256) * 2**14
        assert abs(real - exact.real) <= 0.5 and abs(imag - exact.imag) <= 0.5
    for p in range(256):
        real, imag = cm.unpack_complex(words[256 + p])
        exact = np.exp(2j * np.pi * p / 256) * 2**14
        assert abs(real - exact.real) <= 0.5 and abs(imag - exact.imag) <= 0.5
    assert cm.decay_value() == 12031
    print("table: 64 twiddles and 256 chirp words within half an LSB")


def test_dechirp_against_float():
    rng = np.random.default_rng(11)
    length = 512
    signal = rng.normal(0, 40, length) + 1j * rng.normal(0, 40, length)
    i, q = quantize(signal)
    model = cm.Courser()
    model.feed(configure())
    model.feed([cm.sample_word(0, int(a), int(b)) for a, b in zip(i, q)])

    # Dechirp in floating point with the phase count n(n-1)/2
    n = np.arange(length)
    reference = (i + 1j * q) * np.exp(-2j * np.pi * (n * (n - 1) // 2 % 256) / 256)
    got = window(model.channels[0])
    expected = reference[::-1][:256]
    limited = (np.abs(expected.real) > 127) | (np.abs(expected.imag) > 127)
    error = np.abs(got - expected)[~limited]
    print(f"dechirp: worst error {error.max():.3f} LSB over {error.size} samples")

    # Allow half an LSB for the final rounding and 0.01 LSB a part for the table's rounding
    assert error.max() <= 0.75


# Bin update

def bin_stimulus(seed, length=900):
    rng = np.random.default_rng(seed)
    n = np.arange(length)
    signal = 60 * np.exp(2j * np.pi * (n * (n - 1) / 2 - 37.3 * n) / 256)
    signal += rng.normal(0, 20, length) + 1j * rng.normal(0, 20, length)
    i, q = quantize(signal)
    return [cm.sample_word(0, int(a), int(b)) for a, b in zip(i, q)]


def test_bins_against_exact_dft():
    samples = bin_stimulus(12)
    model = cm.Courser()
    model.feed(configure())
    age = np.arange(256)
    kernel = DECAY_RATIO**age[None, :] * np.exp(2j * np.pi * np.arange(256)[:, None] * age[None, :] / 256)
    fed = 0
    for stop in range(300, len(samples) + 1, 100):
        model.feed(samples[fed:stop])
        fed = stop
        channel = model.channels[0]
        exact = kernel @ window(channel)
        got = channel.bins_re + 1j * channel.bins_im
        allowed = ROUNDING_BOUND + TWIDDLE_RELATIVE * np.abs(exact)
        excess = np.abs(got - exact) / allowed
        print(f"bins: after sample {stop}, worst error {excess.max():.2f} of the allowed")
        assert excess.max() <= 1


@pytest.mark.parametrize("seed", [12, 13, 14])
def test_bin_rounding(seed):
    words = cm.table_words()
    base = np.array([complex(*cm.unpack_complex(words[m])) for m in range(64)]) / 2**14
    k = np.arange(256)
    twiddle = base[k % 64] * 1j**(k // 64)
    g = cm.decay_value() / 32768
    model = cm.Courser()
    model.feed(configure())
    channel = model.channels[0]

    # Run the same recursion without rounding on the model's dechirped samples
    samples = bin_stimulus(seed)
    dechirped = []
    state = np.zeros(256, dtype=complex)
    worst_rms = 0.0
    worst = 0.0
    for h in range(len(samples) // 2):
        model.feed(samples[2 * h:2 * h + 2])
        row = channel.delay[h % cm.PAIRS]
        dechirped += [complex(row[0], row[1]), complex(row[2], row[3])]
        oldest = dechirped[2 * h - 256:2 * h - 254] if h >= cm.PAIRS else [0, 0]
        d1 = dechirped[2 * h] - g * oldest[0]
        d0 = dechirped[2 * h + 1] - g * oldest[1]
        state = twiddle * (twiddle * state + d1) + d0
        error = np.abs(channel.bins_re + 1j * channel.bins_im - state)
        worst_rms = max(worst_rms, np.sqrt(np.mean(error**2)))
        worst = max(worst, error.max())
    print(f"rounding: seed {seed}, worst rms {worst_rms:.2f}, worst bin {worst:.1f}")
    assert worst_rms <= ROUNDING_RMS
    assert worst <= ROUNDING_BOUND


# Detection

@pytest.mark.parametrize("start", [0, 1, 77, 128, 129, 200, 255, 300])
def test_chirp_peak_bin(start):
    rng = np.random.default_rng(start)
    length = start + 600
    signal = chirp(length, start, 40) + rng.normal(0, 2, length) + 1j * rng.normal(0, 2, length)
    model = cm.Courser()
    model.feed(configure(threshold=20))
    records = model.feed(interleave({7: signal}))
    found = detections(records).get(7, [])
    assert len(found) == 1
    error = arrival_error(found[0], start)
    print(f"chirp at {start}: bin {found[0]['bin']}, arrival error {error:+.3f}")
    assert found[0]["bin"] == (-start) % 256
    assert abs(error) <= ARRIVAL_TOLERANCE


@pytest.mark.parametrize("offset", [0.0, 0.1, 0.25, 0.4, 0.5, 0.6, 0.75, 0.9])
def test_fractional_arrival(offset):
    base = 91
    start = base + offset
    length = base + 600
    signal = chirp(length, start, 100)
    model = cm.Courser()
    model.feed(configure(threshold=100))
    records = model.feed(interleave({2: signal}))
    found = detections(records).get(2, [])
    assert len(found) == 1
    error = arrival_error(found[0], start)
    print(f"chirp at {start:.2f}: arrival {cm.arrival(found[0]):.3f}, error {error:+.3f}")
    assert abs(error) <= ARRIVAL_TOLERANCE
    if 0.25 <= offset <= 0.75:
        assert abs(error) <= MID_ARRIVAL_TOLERANCE


def test_one_record_per_preamble_at_minus_3_db():
    # Amplitude 16 and noise power 512 (16 a part) put the SNR at -3 dB a sample
    amplitude = 16
    sigma = 16
    threshold = 40
    runs = 6
    length = 2900
    planted = 0
    hits = 0
    misses = []
    false_records = []
    duplicates = []
    worst_error = 0.0
    for seed in range(runs):
        rng = np.random.default_rng(100 + seed)
        starts = {c: float(rng.integers(50, 350)) for c in range(cm.CHANNELS)}
        signals = {}
        for channel, start in starts.items():
            noise = rng.normal(0, sigma, length) + 1j * rng.normal(0, sigma, length)
            signals[channel] = chirp(length, start, amplitude) + noise
        model = cm.Courser()
        model.feed(configure(threshold=threshold))
        found = detections(model.feed(interleave(signals)))
        for channel, start in starts.items():
            planted += 1
            records = found.get(channel, [])
            matching = [f for f in records if abs(arrival_error(f, start)) <= 0.5]
            false_records += [(seed, channel, f) for f in records if f not in matching]
            if not matching:
                misses.append((seed, channel, start))
            else:
                hits += 1
                worst_error = max(worst_error, abs(arrival_error(matching[0], start)))
            duplicates += [(seed, channel, f) for f in matching[1:]]
        print(f"-3 dB: seed {100 + seed}, {hits} of {planted} preambles found so far")
    print(f"-3 dB: {planted} preambles, {hits} found, {len(false_records)} false records, "
          f"{len(duplicates)} duplicates, worst arrival error {worst_error:.3f} sample")
    for entry in false_records + duplicates + misses:
        print(f"-3 dB: {entry}")
    assert not misses
    assert not false_records
    assert not duplicates


# Records and restarts

def test_lost_hop_restarts_channel():
    rng = np.random.default_rng(13)
    length = 420
    start = 103
    signal = chirp(length, start, 40) + rng.normal(0, 2, length) + 1j * rng.normal(0, 2, length)
    model = cm.Courser(lost=[(4, 12)])
    model.feed(configure(threshold=20))
    records = [cm.decode_record(r) for r in model.feed(interleave({4: signal}))]
    kinds = [(r["type"], r.get("cause")) for r in records]
    assert kinds[:4] == [(1, 0), (1, 3), (3, None), (1, 1)]
    assert records[2]["hop"] == 12 and records[2]["count"] == 1
    assert records[3]["hop"] == 12 and records[3]["chan"] == 4 and records[3]["count"] == 3
    found = [r for r in records if r["type"] == cm.REC_DETECTION]
    assert len(found) == 1 and found[0]["bin"] == (-start) % 256
    print(f"lost hop: detection at hop {found[0]['hop']}, bin {found[0]['bin']}")


def test_even_sample_dropped_at_engine_start():
    model = cm.Courser()
    model.feed(configure())
    channel = model.channels[3]
    model.feed(interleave({3: np.full(6, 20)}))
    assert model.passes == 3 and channel.fill == 3

    # An even sample held when RUN is set forms no hop, and its pair still counts as a hop
    model.feed(cm.register_write(cm.REG_CONTROL, 0))
    model.feed([cm.sample_word(3, 20, 0)])
    model.feed(cm.register_write(cm.REG_CONTROL, 1))
    model.feed([cm.sample_word(3, 20, 0)])
    assert model.passes == 3 and channel.hop == 4 and channel.fill == 0

    # The next pair is the first of the new window
    model.feed([cm.sample_word(3, 20, 0), cm.sample_word(3, 20, 0)])
    assert model.passes == 4 and channel.hop == 5 and channel.fill == 1
    assert not channel.fresh
    print(f"engine start: pair 3 dropped, pair 4 passed with fill {channel.fill}")


def test_link_reset_restarts_time_base():
    rng = np.random.default_rng(14)
    model = cm.Courser()
    model.feed(configure(threshold=20))
    model.feed(interleave({1: rng.normal(0, 2, 37) + 1j * rng.normal(0, 2, 37)}))
    model.feed([(cm.TAG_HEADER, (cm.OP_REGISTER_WRITE << 12) | cm.REG_DECAY)])
    model.link_reset()

    # Count the new time base from the first sample after the reset
    start = 60
    length = start + 600
    signal = chirp(length, start, 40) + rng.normal(0, 2, length) + 1j * rng.normal(0, 2, length)
    model.feed(interleave({1: signal}))
    records = model.feed(cm.readback(cm.REG_MALFORMED))
    fields = [cm.decode_record(r) for r in records]
    assert (fields[2]["type"], fields[2]["chan"], fields[2]["cause"]) == (cm.REC_RESTART, 15, 2)
    found = [f for f in fields if f["type"] == cm.REC_DETECTION]
    assert len(found) == 1 and found[0]["bin"] == (-start) % 256
    assert fields[-1]["value"] == 1
    print(f"link reset: detection at hop {found[0]['hop']}, bin {found[0]['bin']}")


def test_reset_records_in_each_release_order():
    # smp_rst_n released first: the core reset's record alone
    model = cm.Courser()
    assert model.records == [cm.restart_record(15, 0, cm.CAUSE_CORE_RESET, 1)]

    # rst_n released first: the link's release restarts every channel again
    model = cm.Courser()
    model.link_reset()
    assert model.records == [cm.restart_record(15, 0, cm.CAUSE_CORE_RESET, 1),
                             cm.restart_record(15, 0, cm.CAUSE_LINK_RESET, 2)]

    # A link reset alone keeps RUN and counts on from RESTARTS
    model = cm.Courser()
    model.feed(cm.register_write(cm.REG_CONTROL, 1))
    model.link_reset()
    records = model.feed(cm.readback(cm.REG_CONTROL) + cm.readback(cm.REG_RESTARTS))
    assert records == [cm.restart_record(15, 0, cm.CAUSE_CORE_RESET, 1),
                       cm.restart_record(15, 0, cm.CAUSE_ENGINE_START, 2),
                       cm.restart_record(15, 0, cm.CAUSE_LINK_RESET, 3),
                       cm.readback_record(cm.REG_CONTROL, 1),
                       cm.readback_record(cm.REG_RESTARTS, 3)]


def test_packets_and_registers():
    model = cm.Courser()
    words = configure()
    words += cm.table_write(5, 0x12345678)
    words += [(cm.TAG_PAYLOAD, 1)]
    header = (cm.OP_REGISTER_WRITE << 12) | cm.REG_DECAY
    words += [(cm.TAG_HEADER, header), (cm.TAG_PAYLOAD, 1), (cm.TAG_PAYLOAD, 2),
              (cm.TAG_END, header ^ 3)]
    words += cm.packet(cm.OP_READBACK, 0x120)
    for address in (cm.REG_ID, cm.REG_DECAY, cm.REG_MALFORMED, cm.REG_TABLE_DISCARDS, 0x7F):
        words += cm.readback(address)
    values = [cm.decode_record(r)["value"] for r in model.feed(words)
              if r >> 62 == cm.REC_READBACK]
    assert values == [0xC5D0, 12031, 3, 1, 0]
    assert model.table[5] == cm.table_words()[5]


def test_table_writes_refused_by_bist():
    words = cm.table_words()
    model = cm.Courser()

    def discards_after(packet):
        records = model.feed(packet + cm.readback(cm.REG_TABLE_DISCARDS))
        return cm.decode_record(records[-1])["value"]

    # A host that boots inside a BIST run loses its writes, and each one is counted
    model.hold_table()
    initial = list(model.table)
    assert discards_after(cm.table_write(0, words[0])) == 1
    assert discards_after(cm.table_write(300, words[300])) == 2
    assert model.table == initial

    # The first write after the run takes effect and is not counted
    model.hold_table(False)
    assert discards_after(cm.table_write(300, words[300])) == 2
    assert model.table[300] == words[300] and model.table[0] == initial[0]

    # A write while RUN is 1 is discarded, inside a run or not, and counted once
    model.feed(cm.register_write(cm.REG_CONTROL, 1))
    assert discards_after(cm.table_write(1, words[1])) == 3
    model.hold_table()
    assert discards_after(cm.table_write(2, words[2])) == 4
    assert model.table[1:3] == initial[1:3]
    print(f"bist: {model.counters[cm.REG_TABLE_DISCARDS]} table writes discarded, word 300 written")


# Generated cases

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(p.name for p in tmp_path.iterdir())
    # Skip the hand-written fault patches in their own folder
    committed = sorted(p.name for p in (ROOT / "tests" / "cases").iterdir() if p.is_file())
    assert names == committed
    for name in names:
        assert (tmp_path / name).read_bytes() == (ROOT / "tests" / "cases" / name).read_bytes(), name
    print(f"cases: {len(names)} files match the generator")
