#!/usr/bin/env python3
# Testbench case generator

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import courser as cm  # noqa: E402

SMP_CLOCK_HZ = 40e6
RATE_SPS = 130e3
CHIRP_LENGTH = 256
PREAMBLE_CHIRPS = 8
SETTLE_CYCLES = 64
DRAIN_CYCLES = 2000


# Signals

def preamble(length, start, amplitude, chirps=PREAMBLE_CHIRPS):
    n = np.arange(length, dtype=float)
    m = n - start
    phase = m * (m - 1) / 2
    inside = (m >= 0) & (m < chirps * CHIRP_LENGTH)
    return np.where(inside, amplitude * np.exp(2j * np.pi * phase / CHIRP_LENGTH), 0)


def tone(length, bin_index, amplitude):
    # Build the chirp that dechirps to the tone, so the bin is exact
    n = np.arange(length, dtype=float)
    phase = bin_index * n + n * (n - 1) / 2
    return amplitude * np.exp(2j * np.pi * phase / CHIRP_LENGTH)


def noise(rng, length, sigma):
    return rng.normal(0, sigma, length) + 1j * rng.normal(0, sigma, length)


def quantize(signal):
    i = np.clip(np.rint(signal.real), -128, 127).astype(int)
    q = np.clip(np.rint(signal.imag), -128, 127).astype(int)
    return i, q


# Stimulus file

class Stimulus:
    def __init__(self):
        self.lines = []
        self.words = []
        self.cycle = 0
        self.events = []

    def send(self, words):
        for tag, data in words:
            self.lines.append(f"{tag:X}{data:04X}")
            self.words.append((tag, data))
            self.cycle += 1

    def idle(self, cycles):
        while cycles > 0:
            run = min(cycles, 0xFFFF)
            self.lines.append(f"F{run:04X}")
            self.cycle += run
            cycles -= run

    def at(self, cycle, words):
        self.events.append((cycle, len(self.events), words))

    def flush(self):
        for cycle, _, words in sorted(self.events):
            if cycle > self.cycle:
                self.idle(cycle - self.cycle)
            self.send(words)
        self.events = []

        # Leave time for the last passes and records after the last word
        self.idle(DRAIN_CYCLES)

    def configure(self, thresholds):
        for address, word in enumerate(cm.table_words()):
            self.send(cm.table_write(address, word))
        self.send(cm.register_write(cm.REG_DECAY, cm.decay_value()))
        for channel in range(cm.CHANNELS):
            self.send(cm.register_write(cm.REG_THRESHOLD + channel, thresholds[channel]))
        self.send(cm.register_write(cm.REG_CONTROL, 1))
        self.idle(SETTLE_CYCLES)

    def stream(self, start, channel, signal, phase=0.0, first=0):
        i, q = quantize(signal)
        for n in range(first, len(signal)):
            self.at(sample_cycle(start, n, phase), [cm.sample_word(channel, int(i[n]), int(q[n]))])

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def sample_cycle(start, n, phase=0.0):
    return start + int(round((n + phase) * SMP_CLOCK_HZ / RATE_SPS))


# Expected records

class TracedCourser(cm.Courser):
    def __init__(self, lost=()):
        self.peak_hops = {c: [] for c in range(cm.CHANNELS)}
        super().__init__(lost=lost)

    def track(self, channel, peak):
        if peak is not None:
            self.peak_hops[channel.index].append(self.pass_hop)
        super().track(channel, peak)


def quiet_gaps(hops):
    return [after - before - 1 for before, after in zip(hops, hops[1:]) if after > before + 1]


def run_model(stimulus, lost=()):
    model = TracedCourser(lost=lost)
    records = model.feed(stimulus.words)
    last_hop = max(channel.hop for channel in model.channels) - 1
    for channel, hop in model.issue_hops:
        print(f"gen_cases: channel {channel} detection issued at hop {hop} of {last_hop}")
    return model, [r for r in records if r >> 62 != cm.REC_READBACK]


def write_records(path, records):
    path.write_text("".join(f"{r:016X}\n" for r in records))


def detections(records):
    found = {}
    for record in records:
        fields = cm.decode_record(record)
        if fields["type"] == cm.REC_DETECTION:
            found.setdefault(fields["chan"], []).append(fields)
    return found


def check_arrivals(name, records, planted):
    found = detections(records)
    for channel, starts in planted.items():
        starts = starts if isinstance(starts, list) else [starts]
        got = found.get(channel, [])
        if len(got) != len(starts):
            raise SystemExit(f"{name}: channel {channel} gave {len(got)} detection records")
        for fields, start in zip(got, starts):
            error = (cm.arrival(fields) - start + 128) % 256 - 128
            if abs(error) > 0.5:
                raise SystemExit(f"{name}: channel {channel} arrival off by {error:.3f} samples")
    extra = set(found) - set(planted)
    if extra:
        raise SystemExit(f"{name}: unexpected detections on channels {sorted(extra)}")


# Cases

def case_workload(rng):
    length = 1040
    sigma = 8.0
    starts = [19 + 49 * c for c in range(cm.CHANNELS)]
    amplitudes = [8, 12, 16, 24, 32, 10, 20, 28, 8, 14, 18, 26]
    stimulus = Stimulus()
    stimulus.configure([12] * cm.CHANNELS)
    start = stimulus.cycle
    for channel in range(cm.CHANNELS):
        signal = preamble(length, starts[channel], amplitudes[channel]) + noise(rng, length, sigma)
        stimulus.stream(start, channel, signal, phase=channel / cm.CHANNELS)
    stimulus.flush()
    model, records = run_model(stimulus)
    check_arrivals("workload", records, dict(enumerate(starts)))
    notes = (f"{length} samples a channel at {RATE_SPS / 1e3:.0f} kS/s, noise sigma {sigma:g} a part, "
             f"threshold 12. Preambles start at samples {starts[0]} + 49 c with amplitudes "
             f"{', '.join(str(a) for a in amplitudes)}.")
    return stimulus, records, notes


def case_tones(rng):
    length = 340
    bins = [0, 1, 127, 128, 254, 255]
    channels = [3, 4, 5, 6, 7, 8]
    stimulus = Stimulus()
    stimulus.configure([100] * cm.CHANNELS)
    start = stimulus.cycle
    for channel, bin_index in zip(channels, bins):
        stimulus.stream(start, channel, tone(length, bin_index, 100))
    stimulus.flush()
    model, records = run_model(stimulus)
    found = detections(records)
    for channel, bin_index in zip(channels, bins):
        got = found.get(channel, [])
        if len(got) != 1 or got[0]["bin"] != bin_index:
            raise SystemExit(f"tones: channel {channel} gave {got}, expected bin {bin_index}")
    notes = (f"{length} samples a channel at {RATE_SPS / 1e3:.0f} kS/s, amplitude 100, no noise, "
             f"threshold 100. Channels {', '.join(map(str, channels))} carry bins "
             f"{', '.join(map(str, bins))}, sent in the same bus cycles.")
    return stimulus, records, notes


def case_restart_run(rng):
    length = 840
    stop_pair = 140
    stop_sample = 2 * stop_pair + 1
    strong = 10
    weak = stop_sample + 4
    across = 7
    losing = 5
    burst_pair = 270
    lost_hop = burst_pair + 2
    losing_first = 2 * (stop_pair + 5)
    losing_second = 2 * (lost_hop + 1) + 5
    starts = {2: [300], across: [200], 9: [strong, weak], losing: [losing_second]}
    signals = {c: noise(rng, length, 6.0) for c in range(cm.CHANNELS)}

    # Strong preambles fill the windows before each restart and end with it, and weaker ones at
    # other arrivals follow. Channel 5's strong one gives no record, because the loss comes first. Oldest pairs not taken as zero after a restart would leave the strong
    # preamble's transform, times -g, above the weak one.
    signals[9] = signals[9] + preamble(length, strong, 100, chirps=(weak - strong) / CHIRP_LENGTH)
    signals[9] = signals[9] + preamble(length, weak, 30)
    ending = (2 * (lost_hop + 1) - losing_first) / CHIRP_LENGTH
    signals[losing] = signals[losing] + preamble(length, losing_first, 100, chirps=ending)
    signals[losing] = signals[losing] + preamble(length, losing_second, 30)
    signals[2] = signals[2] + preamble(length, starts[2][0], 30)
    signals[across] = signals[across] + preamble(length, starts[across][0], 30)

    # Channel 7 runs half a sample behind the others. Channel 5 runs a fifth of a sample ahead of
    # them, where the passes of their pairs have ended, so that its burst finds the engine idle.
    phases = {across: 0.5, losing: 0.8}
    stimulus = Stimulus()
    stimulus.configure([12] * cm.CHANNELS)
    start = stimulus.cycle
    for channel, signal in signals.items():
        if channel == losing:
            continue
        stimulus.stream(start, channel, signal, phase=phases.get(channel, 0.0))
    stimulus.stream(start, losing, signals[losing][:2 * burst_pair], phase=phases[losing])

    # Send three pairs of channel 5 with no idle word between them, once its fill is at 128
    burst = [cm.sample_word(losing, int(i), int(q))
             for i, q in zip(*quantize(signals[losing][2 * burst_pair:2 * lost_hop + 2]))]
    stimulus.at(sample_cycle(start, 2 * burst_pair, phases[losing]), burst)
    stimulus.stream(start, losing, signals[losing], phase=phases[losing], first=2 * lost_hop + 2)

    # Overwrite the twiddle of channel 2's bin while running, which must be discarded
    bin_index = (-starts[2][0]) % 256
    stimulus.at(sample_cycle(start, 39, 0.75), cm.table_write(bin_index % 64, 0))

    # Clear and set RUN right after the odd samples of ten channels, so that nine of their hops
    # still wait for their passes when RUN is set. Channel 7 has its even sample before and its odd
    # sample after.
    stimulus.at(sample_cycle(start, stop_sample, 0.05), cm.register_write(cm.REG_CONTROL, 0))
    stimulus.at(sample_cycle(start, stop_sample, 0.05), cm.register_write(cm.REG_CONTROL, 1))
    stimulus.flush()
    model, records = run_model(stimulus, lost=[(losing, lost_hop)])
    check_arrivals("restart_run", records, starts)
    notes = (f"All channels, {length} samples at {RATE_SPS / 1e3:.0f} kS/s, noise sigma 6, threshold "
             f"12. RUN is cleared and set again in back-to-back packets after sample {stop_sample}, "
             f"when every fill is at 128 and nine channels have hops waiting. Channel 9 has a preamble "
             f"of amplitude 100 at sample {strong} that ends just after that restart and one of "
             f"amplitude 30 at sample {weak}. Channel 7, whose samples fall half a sample later, has "
             f"the pair across the restart dropped and a preamble of amplitude 30 at sample "
             f"{starts[across][0]}. Channel 5 sends pairs {burst_pair} to {lost_hop} back to back and "
             f"loses pair {lost_hop} with its fill at 128. Its preamble of amplitude 100 at sample "
             f"{losing_first} ends with the loss, and one of amplitude 30 starts at sample "
             f"{losing_second}. Channel 2 has a preamble of amplitude 30 at sample {starts[2][0]}, and "
             f"a write of table word {bin_index % 64} before sample 40 is discarded.")
    return stimulus, records, notes


def case_rearm(rng):
    length = 720
    burst = 160
    threshold = 150
    bursts = {0: [8, 400], 6: [20, 332]}
    stimulus = Stimulus()
    stimulus.configure([threshold] * cm.CHANNELS)
    start = stimulus.cycle
    for channel, starts in bursts.items():
        signal = noise(rng, length, 3.0)
        for arrival in starts:
            signal = signal + preamble(length, arrival, 60, chirps=burst / CHIRP_LENGTH)
        stimulus.stream(start, channel, signal, phase=0.5 if channel else 0.0)
    stimulus.flush()
    model, records = run_model(stimulus)

    # Channel 6's second burst begins before 32 quiet passes, so it gives no record
    check_arrivals("rearm", records, {0: bursts[0], 6: bursts[6][:1]})
    gaps = {c: quiet_gaps(model.peak_hops[c]) for c in bursts}
    if max(gaps[0]) < cm.QUIET_PASSES or max(gaps[6]) >= cm.QUIET_PASSES:
        raise SystemExit(f"rearm: quiet gaps {gaps} do not test the hold-off")
    notes = (f"Channels 0 and 6, {length} samples at {RATE_SPS / 1e3:.0f} kS/s, bursts of {burst} "
             f"samples of the chirp, amplitude 60, noise sigma 3, threshold {threshold}. Channel 0 "
             f"has bursts at samples {bursts[0][0]} and {bursts[0][1]}, and rearms between them. "
             f"Channel 6 has bursts at {bursts[6][0]} and {bursts[6][1]}, and its second burst "
             f"gives a peak after only {max(gaps[6])} quiet passes, so it gives no record.")
    return stimulus, records, notes


CASES = {
    "workload": (case_workload, 1),
    "tones": (case_tones, 2),
    "restart_run": (case_restart_run, 4),
    "rearm": (case_rearm, 5),
}


# README

def readme(rows):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in this folder, this one included, is generated by ``model/gen_cases.py`` from the",
        "reference model and must not be edited. Run ``python3 model/gen_cases.py`` to write them again.",
        "The subfolders ``faults`` and ``trials`` are the exceptions. ``faults`` holds hand-written",
        "patches that the sign-off plants in a copy of the project, each of which a testbench run must",
        "catch. ``trials`` holds the sample changes of the cut trial for a metal-only fix and the",
        "configuration of the base-layer trial, none of which is ever released.",
        "",
        "``table.hex`` holds the 512 table words, one 8-digit hex word a line. ``NAME.stim`` holds the",
        "bus words of a case, one a line, as 5 hex digits (tag in the first). A line with tag F stands",
        "for idle cycles, as many as its data field gives. Every stimulus begins with the configuration",
        "packets (table, DECAY, thresholds, RUN set to 1). ``NAME.rec`` holds the expected detection,",
        "lost-hop and restart records in the order that the model issues them, 16 hex digits a line.",
        "The list begins with the restart record of cause 0 that follows the core reset, and readback",
        "records are not listed.",
        "",
        "All cases run each channel at 130 kS/s on a 40 MHz bus. Noise is Gaussian, seeded with the",
        "case's seed, and samples are rounded and limited to 8 bits.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Seed",
        "     - Records",
        "     - Bus cycles",
        "     - Time (ms)",
        "     - Contents",
    ]
    for name, seed, count, cycles, notes in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - {seed}",
            f"     - {count}",
            f"     - {cycles}",
            f"     - {cycles / SMP_CLOCK_HZ * 1e3:.2f}",
            f"     - {notes}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    (out / "table.hex").write_text("".join(f"{w:08X}\n" for w in cm.table_words()))
    print("gen_cases: table.hex")

    rows = []
    for name in CASES:
        builder, seed = CASES[name]
        stimulus, records, notes = builder(np.random.default_rng(seed))
        if name in args.cases:
            stimulus.write(out / f"{name}.stim")
            write_records(out / f"{name}.rec", records)
        print(f"gen_cases: {name}: {len(records)} records, {stimulus.cycle} bus cycles")
        rows.append((name, seed, len(records), stimulus.cycle, notes))
    (out / "README.rst").write_text(readme(rows))


if __name__ == "__main__":
    main()
