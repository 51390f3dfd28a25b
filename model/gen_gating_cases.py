#!/usr/bin/env python3
# Clock gating cases

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import courser as cm  # noqa: E402
import gen_cases as gc  # noqa: E402

LINK_RESET_NS = 100
READBACK_REGISTERS = [cm.REG_CONTROL, cm.REG_LOST_HOPS, cm.REG_RESTARTS, cm.REG_MALFORMED,
                      cm.REG_TABLE_DISCARDS, cm.REG_RECORD_DROPS, cm.REG_DETECTIONS]

# A pass that issues a record must end this long before a link reset, because the chip aborts the
# pass in progress and drops the hops that wait, which the model does not know of. Twelve waiting
# passes take 1,536 clk cycles, about 550 bus cycles.
ISSUE_CLEARANCE_CYCLES = 1000


# Stimulus with link resets

class GatingStimulus(gc.Stimulus):
    def __init__(self):
        super().__init__()
        self.word_cycles = []

    def send(self, words):
        for word in words:
            self.word_cycles.append(self.cycle)
            super().send([word])

    def link_reset_at(self, cycle, nanoseconds=LINK_RESET_NS):
        self.events.append((cycle, len(self.events), ("smp_rst_n", nanoseconds)))

    def flush(self):
        for cycle, _, item in sorted(self.events, key=lambda event: (event[0], event[1])):
            if cycle > self.cycle:
                self.idle(cycle - self.cycle)
            if item[0] == "smp_rst_n":
                self.lines.append(f"smp_rst_n {item[1]}")
                self.words.append(item)
                self.word_cycles.append(self.cycle)
            else:
                self.send(item)
        self.events = []
        self.idle(gc.DRAIN_CYCLES)

    def readbacks(self, addresses):
        for address in addresses:
            self.send(cm.readback(address))
        self.idle(gc.DRAIN_CYCLES)


# Model with a trace of issues and losses

class GatingCourser(gc.TracedCourser):
    def __init__(self, lost=()):
        self.word_index = 0
        self.issue_words = []
        self.losses = []
        self.restart_states = []
        super().__init__(lost=lost)

    def detect(self, channel, peak):
        self.issue_words.append((channel.index, self.word_index))
        super().detect(channel, peak)

    def restart_all(self, cause):
        self.restart_states.append((cause, [(c.state, c.span, c.fill) for c in self.channels]))
        super().restart_all(cause)

    def lose_pair(self, channel, hop):
        self.losses.append((channel.index, hop, channel.fill, channel.state, channel.span))
        super().lose_pair(channel, hop)

    def play(self, items):
        for index, item in enumerate(items):
            self.word_index = index
            if item[0] == "smp_rst_n":
                self.link_reset()
            else:
                self.word(*item)
        return self.records


def run_model(stimulus, lost=(), readbacks=False):
    model = GatingCourser(lost=lost)
    records = model.play(stimulus.words)
    if not readbacks:
        records = [r for r in records if r >> 62 != cm.REC_READBACK]
    return model, records


def check_clear_of_resets(name, stimulus, model):
    resets = [cycle for cycle, item in zip(stimulus.word_cycles, stimulus.words) if item[0] == "smp_rst_n"]
    for channel, index in model.issue_words:
        issued = stimulus.word_cycles[index]
        for reset in resets:
            if reset - ISSUE_CLEARANCE_CYCLES < issued <= reset:
                raise SystemExit(f"{name}: channel {channel} issues a record {reset - issued} bus "
                                 f"cycles before a link reset")


def stream_until(stimulus, start, channel, signal, end_cycle, phase=0.0):
    # Send the samples that fall before end_cycle and return how many
    i, q = gc.quantize(signal)
    count = 0
    for n in range(len(signal)):
        cycle = gc.sample_cycle(start, n, phase)
        if cycle >= end_cycle:
            break
        stimulus.at(cycle, [cm.sample_word(channel, int(i[n]), int(q[n]))])
        count += 1
    return count


# Cases

def case_link_reset(rng):
    before = 290
    after = 302
    sigma = 4.0
    amplitudes = [60, 40, 80, 50, 100, 45, 70, 55, 90, 35, 65, 75]

    # Before the reset, most channels track a preamble at various spans and a few have given their
    # record and hold off. After it, every channel starts a new preamble in its new time base.
    first_starts = [150, 8, 200, 120, 12, 170, 90, 16, 230, 60, 4, 140]
    second_starts = [3 + 2 * c for c in range(cm.CHANNELS)]

    stimulus = GatingStimulus()
    stimulus.configure([12] * cm.CHANNELS)
    start = stimulus.cycle
    reset_cycle = gc.sample_cycle(start, before, 0.0)
    counts = []
    for channel in range(cm.CHANNELS):
        signal = gc.preamble(before + 2, first_starts[channel], amplitudes[channel])
        signal = signal + gc.noise(rng, before + 2, sigma)
        counts.append(stream_until(stimulus, start, channel, signal, reset_cycle, channel / cm.CHANNELS))

    # Leave a register write open across the reset, so that the link reset drops it and its end
    # word comes alone afterwards
    open_packet = cm.register_write(cm.REG_THRESHOLD + 3, 0x0123)
    stimulus.at(reset_cycle - 200, open_packet[:2])
    stimulus.link_reset_at(reset_cycle)

    restart = reset_cycle + 10
    stimulus.at(restart + 40, open_packet[2:])
    for channel in range(cm.CHANNELS):
        signal = gc.preamble(after, second_starts[channel], amplitudes[channel])
        signal = signal + gc.noise(rng, after, sigma)
        stimulus.stream(restart, channel, signal, phase=channel / cm.CHANNELS)
    stimulus.flush()
    stimulus.readbacks(READBACK_REGISTERS)

    model, records = run_model(stimulus, readbacks=True)
    check_clear_of_resets("link_reset", stimulus, model)
    reset_index = next(i for i, r in enumerate(records)
                       if r >> 62 == cm.REC_RESTART and cm.decode_record(r)["cause"] == cm.CAUSE_LINK_RESET)
    before_reset = [r for r in records[:reset_index] if r >> 62 == cm.REC_DETECTION]
    after_reset = [r for r in records[reset_index:] if r >> 62 == cm.REC_DETECTION]
    gc.check_arrivals("link_reset", before_reset, {c: first_starts[c] for c in
                                                   {cm.decode_record(r)["chan"] for r in before_reset}})
    gc.check_arrivals("link_reset", after_reset, dict(enumerate(second_starts)))
    for record in after_reset:
        fields = cm.decode_record(record)
        if fields["hop"] >= after // 2:
            raise SystemExit(f"link_reset: channel {fields['chan']} reports hop {fields['hop']} after the reset")
    states = next(states for cause, states in model.restart_states if cause == cm.CAUSE_LINK_RESET)
    held = [c for c, (state, _, _) in enumerate(states) if state == cm.HOLDOFF]
    tracking = [c for c, (state, _, fill) in enumerate(states) if state == cm.TRACK and fill == cm.PAIRS]
    if len(held) < 2 or len(tracking) < 6:
        raise SystemExit(f"link_reset: {len(held)} channels hold off and {len(tracking)} track at the reset")
    if min(counts) != max(counts):
        raise SystemExit(f"link_reset: channels send {min(counts)} to {max(counts)} samples before the reset")
    notes = (f"All channels, {counts[0]} samples at {gc.RATE_SPS / 1e3:.0f} kS/s, then smp_rst_n "
             f"alone for {LINK_RESET_NS} ns, then {after} samples from sample 0, noise sigma "
             f"{sigma:g}, threshold 12. Before the reset, channels {', '.join(map(str, held))} have "
             f"given their record and hold off, and the other {len(tracking)} track a preamble. After "
             f"it, channel c has a preamble at sample 3 + 2 c. A register write is open across the "
             f"reset and its end word comes alone after it. Readbacks of the counters end the case.")
    return stimulus, records, notes


def case_run_restart(rng):
    length = 594
    stop_pair = 140
    streaming = 10
    holding = 11
    stream_start = 60
    strong_start = 6
    sigma = 3.0

    # Channel 10 tracks a preamble that runs on through the stop, about 100 passes into its span.
    # Channel 11 has given its record and holds off, and its second preamble starts after RUN rises.
    stop_cycle_sample = 2 * stop_pair + 1
    signals = {c: gc.noise(rng, length, sigma) for c in (streaming, holding)}
    signals[streaming] = signals[streaming] + gc.preamble(length, stream_start, 40)
    signals[holding] = signals[holding] + gc.preamble(
        length, strong_start, 100, chirps=(stop_cycle_sample + 1 - strong_start) / gc.CHIRP_LENGTH)

    stimulus = GatingStimulus()
    stimulus.configure([12] * cm.CHANNELS)
    start = stimulus.cycle

    # Clear RUN after the odd samples, let the waiting passes finish, load the table again and set
    # RUN with the engine idle
    stop = gc.sample_cycle(start, stop_cycle_sample, 0.6)
    stimulus.at(stop, cm.register_write(cm.REG_CONTROL, 0))
    load = stop + 1000
    for address, word in enumerate(cm.table_words()):
        stimulus.at(load + 4 * address, cm.table_write(address, word))
    run = load + 4 * 512 + 200
    stimulus.at(run, cm.register_write(cm.REG_CONTROL, 1))

    # Start channel 11's second preamble at the first sample after RUN rises
    run_sample = next(n for n in range(length) if gc.sample_cycle(start, n, 0.5) > run)
    weak_start = run_sample + 3
    signals[holding] = signals[holding] + gc.preamble(length, weak_start, 30)
    stimulus.stream(start, streaming, signals[streaming])
    stimulus.stream(start, holding, signals[holding], phase=0.5)
    stimulus.flush()

    model, records = run_model(stimulus)
    gc.check_arrivals("run_restart", records, {streaming: [stream_start], holding: [strong_start, weak_start]})
    states = [states for cause, states in model.restart_states if cause == cm.CAUSE_ENGINE_START][-1]
    span = states[streaming][1]
    if states[streaming][0] != cm.TRACK or span < 90 or states[holding][0] != cm.HOLDOFF:
        raise SystemExit(f"run_restart: trackers at the restart: {states[streaming]}, {states[holding]}")
    found = gc.detections(records)
    if found[streaming][0]["hop"] <= run_sample // 2:
        raise SystemExit(f"run_restart: channel {streaming}'s record keeps the best peak of hop "
                         f"{found[streaming][0]['hop']}, from before the restart")
    notes = (f"Channels {streaming} and {holding}, {length} samples at {gc.RATE_SPS / 1e3:.0f} kS/s, "
             f"noise sigma {sigma:g}, threshold 12. RUN is cleared after sample {stop_cycle_sample}, the "
             f"table is loaded again 1000 bus cycles later, with samples between its packets, and RUN "
             f"is set with the engine idle. Channel {streaming} tracks a preamble of amplitude 40 at "
             f"sample {stream_start}, {span} passes into its span at the stop, that runs on through "
             f"the restart. Channel {holding} has a preamble of amplitude 100 at sample "
             f"{strong_start}, whose record comes before the stop, and one of amplitude 30 at sample "
             f"{weak_start}, after RUN is set again.")
    return stimulus, records, notes


def case_lost_hop(rng):
    length = 566
    streaming = 10
    losing = 11
    burst_pair = 130
    lost_hop = burst_pair + 1
    strong_start = 2 * (burst_pair - 62)
    weak_start = 2 * (lost_hop + 1) + 7
    stream_start = 24
    strong = 120
    weak = 20
    sigma = 4.0

    signals = {c: gc.noise(rng, length, sigma) for c in (streaming, losing)}
    signals[streaming] = signals[streaming] + gc.preamble(length, stream_start, 40)
    ending = (2 * (lost_hop + 1) - strong_start) / gc.CHIRP_LENGTH
    signals[losing] = signals[losing] + gc.preamble(length, strong_start, strong, chirps=ending)
    signals[losing] = signals[losing] + gc.preamble(length, weak_start, weak)

    stimulus = GatingStimulus()
    stimulus.configure([12] * cm.CHANNELS)
    start = stimulus.cycle
    phase = 0.5
    stimulus.stream(start, streaming, signals[streaming])
    stimulus.stream(start, losing, signals[losing][:2 * burst_pair], phase=phase)

    # Send two pairs of channel 11 back to back, one bus cycle after channel 10's odd sample of the
    # first, so that the first waits behind channel 10's pass and the second is lost
    burst = [cm.sample_word(losing, int(i), int(q))
             for i, q in zip(*gc.quantize(signals[losing][2 * burst_pair:2 * lost_hop + 2]))]
    stimulus.at(gc.sample_cycle(start, 2 * burst_pair + 1) + 1, burst)
    stimulus.stream(start, losing, signals[losing], phase=phase, first=2 * lost_hop + 2)
    stimulus.flush()

    model, records = run_model(stimulus, lost=[(losing, lost_hop)])
    gc.check_arrivals("lost_hop", records, {streaming: [stream_start], losing: [weak_start]})
    channel, hop, fill, state, span = model.losses[0]
    if fill != cm.PAIRS or state != cm.TRACK or not 55 <= span <= 65:
        raise SystemExit(f"lost_hop: loss at fill {fill}, state {state}, span {span}")
    notes = (f"Channels {streaming} and {losing}, {length} samples at {gc.RATE_SPS / 1e3:.0f} kS/s, "
             f"noise sigma {sigma:g}, threshold 12. Channel {losing} sends pairs {burst_pair} and "
             f"{lost_hop} back to back right after channel {streaming}'s pair {burst_pair}, so that "
             f"its hop waits behind channel {streaming}'s pass and pair {lost_hop} is lost with its "
             f"fill at {fill} and its tracker at span {span}. Its preamble of amplitude {strong} at "
             f"sample {strong_start} ends with the loss, and one of amplitude {weak} starts at sample "
             f"{weak_start}. Channel {streaming} has a preamble of amplitude 40 at sample "
             f"{stream_start}.")
    return stimulus, records, notes


# Each case lies in a folder of its own, under the name of the test that plays it
CASES = {
    "link_reset": ("link_reset", "link_reset", case_link_reset, 11),
    "run_restart": ("run_restart", "restart_run", case_run_restart, 12),
    "lost_hop": ("lost_hop", "restart_run", case_lost_hop, 13),
}


# README

def readme(rows):
    lines = [
        "Clock gating cases",
        "==================",
        "",
        "These cases hold the chip in the states where a clock gate that misses one term of its enable",
        "changes what the chip reports: a link reset in mid-traffic, RUN cleared and set again while",
        "trackers follow a peak, and a lost hop while another channel's pass streams. Every file in",
        "this folder and its case folders is generated by ``model/gen_gating_cases.py`` from the",
        "reference model and must not be edited. Run ``python3 model/gen_gating_cases.py`` to write",
        "them again. The subfolder ``faults`` is the exception: it holds hand-written patches, each of",
        "which takes one term out of a clock gate's enable. ``make gating-tests-fails`` plants each",
        "patch in a copy of the RTL and checks that the runs that ``tests/gating.mk`` lists for it end",
        "with BENCH FAIL.",
        "",
        "The files follow the format of the parent folder, with each case in a folder of its own under",
        "the name of the test that plays it, so that the testbench takes the folder through",
        "``+cases=``. A case played by ``tb/gating/link_reset_tb.sv`` may also hold a line",
        "``smp_rst_n N``, at which the testbench waits until every word before it has been driven and",
        "then holds ``smp_rst_n`` low for N ns. Its expected records include the readback records of",
        "the counters that end the stimulus.",
        "",
        "The generator stops with an error if a planted preamble does not give exactly one record at",
        "its arrival, or if the case misses the state that it is written for. It also stops if a",
        f"record is issued less than {ISSUE_CLEARANCE_CYCLES} bus cycles before a link reset, because",
        "the chip aborts the pass in progress and drops the waiting hops, which the model does not",
        "follow.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Folder",
        "     - Test",
        "     - Seed",
        "     - Records",
        "     - Bus cycles",
        "     - Time (ms)",
        "     - Contents",
    ]
    for folder, test, seed, count, cycles, notes in rows:
        lines += [
            f"   * - ``{folder}``",
            f"     - ``{test}``",
            f"     - {seed}",
            f"     - {count}",
            f"     - {cycles}",
            f"     - {cycles / gc.SMP_CLOCK_HZ * 1e3:.2f}",
            f"     - {notes}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the clock gating cases")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases" / "gating"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    out = Path(args.out)

    rows = []
    for name, (folder, test, builder, seed) in CASES.items():
        stimulus, records, notes = builder(np.random.default_rng(seed))
        if name in args.cases:
            (out / folder).mkdir(parents=True, exist_ok=True)
            stimulus.write(out / folder / f"{test}.stim")
            gc.write_records(out / folder / f"{test}.rec", records)
        print(f"gen_gating_cases: {name}: {len(records)} records, {stimulus.cycle} bus cycles")
        rows.append((folder, test, seed, len(records), stimulus.cycle, notes))
    (out / "README.rst").write_text(readme(rows))


if __name__ == "__main__":
    main()
