#!/usr/bin/env python3
import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from acs_model import (CORE_CYCLES_PER_CAP_CYCLE, QUEUE_WORDS, SLOT_INSTANTS, Beat, clamp_sources, clamp_sweeps,
                       frame_stream, job_cycles, read_stim, redetect, run_model, schedule_jobs,
                       write_expect, write_stim)
from aisgen import collision, config_beat, sample_beats, slot_samples

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

MU = 32768
R2 = 1024
AMPLITUDE = 50.0
NOISE = 3.0
POWER_SPREAD_DB = 1.0
GAIN_SPREAD_DB = 6.0
REALTIME_PAIR_CAP_CYCLES = 1280


def traffic(rng, count):
    transmitters = collision(rng, count, amplitude=AMPLITUDE, spread_db=POWER_SPREAD_DB)

    # element patterns differ, so each antenna sees its own gain per transmitter
    for transmitter in transmitters:
        transmitter.steering = transmitter.steering * 10.0 ** (-rng.uniform(0.0, GAIN_SPREAD_DB, 8) / 20.0)
    return slot_samples(rng, transmitters, NOISE), transmitters


def noise_only(rng, instants=SLOT_INSTANTS):
    samples = np.zeros((instants, 8, 2), dtype=np.int64)
    samples[:] = np.clip(np.round(NOISE * rng.standard_normal(samples.shape)), -128, 127)
    return samples


class Stream:
    def __init__(self):
        self.beats = []
        self.pending = {0: (64, 4096, 2, 4), 1: (64, 4096, 2, 4)}
        self.record = {0: None, 1: None}
        self.count = {0: None, 1: None}
        self.transmitters = []

    def config(self, channel, mu=MU, r2=R2, sources=2, sweeps=4, gap=0):
        self.beats.append(config_beat(channel, mu, r2, sources, sweeps, gap))
        self.pending[channel] = (mu, r2, sources, sweeps)

    def raw(self, gap, user, last, data=0):
        self.beats.append(Beat(gap=gap, user=user, last=last, data=data))

    def job_cycles(self, completed):
        cycles = 0
        for mu, r2, sources, sweeps in completed:
            cycles += max(job_cycles(clamp_sources(sources), clamp_sweeps(sweeps, lane_mults), lane_mults)
                          for lane_mults in (1, 2))
        return cycles

    def instant(self, channel, start, row, gap=0):
        if start:
            self.record[channel] = self.pending[channel]
            self.count[channel] = 0
        if self.count[channel] is not None:
            self.count[channel] += 1
        self.beats.extend(sample_beats(channel, start, row, gap))

    def slot(self, samples, start=True, pacing=None, inserts=None):
        length = max(len(rows) for rows in samples.values())

        # spread the previous slot's jobs over this slot, not counting on covariance back-pressure
        if pacing is None:
            completed = [self.record[channel] for channel in samples if start and self.count[channel] == SLOT_INSTANTS]
            needed = (1.1 * self.job_cycles(completed) + 5000) / CORE_CYCLES_PER_CAP_CYCLE
            pacing = max(0, int(np.ceil(needed / length)) - 2 * len(samples))

        for index in range(length):
            if inserts and index in inserts:
                inserts[index](self)
            paced = pacing
            for channel in (0, 1):
                if channel in samples and index < len(samples[channel]):
                    self.instant(channel, int(start and index == 0), samples[channel][index], paced)
                    paced = 0

    def trailing(self, rng, channels=(0, 1)):
        self.slot({channel: noise_only(rng, 1) for channel in channels}, pacing=0)


def collide(rng):
    """Two transmitters collide in every slot of both channels, within 1 dB of each other,
    with S = 4 and K = 4 (mu 32768, r2 1024). Three slots and a trailing start flag give
    six jobs. Each job decodes messages that no single antenna decodes through the same
    re-detector."""
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, sources=4, sweeps=4)
    for number in range(3):
        slots = {}
        for channel in (0, 1):
            slots[channel], transmitters = traffic(rng, 2)
            stream.transmitters.append((channel, number, transmitters, slots[channel]))
        stream.slot(slots)
    stream.trailing(rng)
    return stream


def config_mid(rng):
    """Configuration beats in the middle of a slot apply from the next start flag only.
    Channel 0 runs slot 0 with S = 2, K = 3. In slot 0 it receives two beats, S = 5, K = 9
    and then S field 11 (read as 8), K = 1, so the last one sets slot 1. A beat in slot 1
    restores S = 2, K = 3 for slot 2. Channel 1 runs S = 3, K = 2, and a beat with both
    fields 0 (read as S = 1, K = 1) in slot 0 sets its slot 1 only. Every slot carries a
    two-transmitter collision."""
    stream = Stream()
    stream.config(0, sources=2, sweeps=3)
    stream.config(1, sources=3, sweeps=2)
    changes = {
        0: {200: lambda s: (s.config(0, sources=5, sweeps=9), s.config(0, sources=11, sweeps=1)),
            300: lambda s: s.config(1, sources=0, sweeps=0)},
        1: {200: lambda s: s.config(0, sources=2, sweeps=3),
            300: lambda s: s.config(1, sources=3, sweeps=2)},
    }
    for number in range(3):
        slots = {}
        for channel in (0, 1):
            slots[channel], transmitters = traffic(rng, 2)
            stream.transmitters.append((channel, number, transmitters, slots[channel]))
        stream.slot(slots, inserts=changes.get(number))
    stream.trailing(rng)
    return stream


def framing(rng):
    """Slot framing and malformed beats, one transmitter per slot, S = 1, K = 2.
    Both channels start with 40 instants and no start flag, which are ignored. Channel 0
    then has slot 0 of 512 instants, slot 1 short (480), slot 2 long (530) and slot 3 of
    512. Channel 1 has slots 0 to 2 of 512 and slot 3 short (300). A trailing flag closes
    slot 3 of both. Jobs are channel 0 slots 0 and 3 and channel 1 slots 0, 1 and 2.
    Malformed events are a first beat with TLAST before any flag, a first beat followed by
    a configuration beat in channel 1 slot 1 (its K = 5 applies to slot 2), and in channel
    0 slot 3 a first beat followed by another first beat and a first beat followed by a
    second beat of channel 1. A second beat with TUSER[2] = 1 in slot 0 is not a start
    flag. The status words count 1 malformed in the first job, 1 malformed and 1 discard
    in channel 1 slot 1, 1 discard in channel 1 slot 2, and 2 malformed and 1 discard in
    channel 0 slot 3."""
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, sources=1, sweeps=2)

    lead = {channel: noise_only(rng, 40) for channel in (0, 1)}
    stream.slot(lead, start=False, inserts={20: lambda s: s.raw(0, 0, 1, 0x0123456789ABCDEF)})

    def lone_first(channel):
        return lambda s: s.raw(0, channel << 1, 0, 0x1111)

    def false_flag(s):
        s.beats[-1].user |= 4

    lengths = {0: [512, 480, 530, 512], 1: [512, 512, 512, 300]}
    inserts = {
        0: {100: false_flag},
        1: {250: lambda s: (lone_first(1)(s), s.config(1, sources=1, sweeps=5))},
        3: {100: lambda s: (lone_first(0)(s), lone_first(0)(s)),
            200: lambda s: (lone_first(0)(s), s.raw(0, 2, 1, 0x2222))},
    }
    for number in range(4):
        slots = {}
        for channel in (0, 1):
            samples, transmitters = traffic(rng, 1)
            count = lengths[channel][number]
            if count > SLOT_INSTANTS:
                samples = np.concatenate([samples, noise_only(rng, count - SLOT_INSTANTS)])
            slots[channel] = samples[:count]
            stream.transmitters.append((channel, number, transmitters, samples[:SLOT_INSTANTS]))
        stream.slot(slots, inserts=inserts.get(number))
    stream.trailing(rng)
    return stream


# one instant of each channel every 1280 cap_clk cycles, less the four beats
REAL_RATE_PACING = 1276
IDLE_INSTANTS = 80


def workload(rng):
    """Sustained load: three slots of two-transmitter collisions on both channels with
    S = 4 and K = 8. One instant pair (both channels) is offered every 44 cap_clk cycles,
    about 92,000 core cycles a slot, so the jobs of one slot run while the next is
    captured. The engine is busy about 44% of a slot with LANE_MULTS = 2 and 85% with 1.
    A fourth slot follows at the channelizer's own rate, one pair every 1280 cap_clk cycles
    (5208 core cycles), for 80 instants of each channel, with no flag after it, so it never
    becomes a job. Once the jobs of slot 2 have ended, capture and covariance keep running
    at that rate with the lanes and the re-detector idle. This idle window lasts about
    370,000 core cycles with LANE_MULTS = 2 and 340,000 with 1."""
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, sources=4, sweeps=8)
    for number in range(4):
        slots = {}
        for channel in (0, 1):
            slots[channel], transmitters = traffic(rng, 2)
            if number < 3:
                stream.transmitters.append((channel, number, transmitters, slots[channel]))
            else:
                slots[channel] = slots[channel][:IDLE_INSTANTS]
        stream.slot(slots, pacing=40 if number < 3 else REAL_RATE_PACING)
    return stream


def sweep_k(rng):
    """Sweep period from message latency. Channel 0 only, one transmitter per slot, S = 1.
    Slot 0 runs K = 2 and slot 1 K = 10, so the status message of slot 1 follows its
    start flag by 8 sweep periods (8 x 528 or 8 x 1040 cycles) more than that of slot 0
    follows its own."""
    stream = Stream()
    stream.config(0, sources=1, sweeps=2)
    for number in range(2):
        samples, transmitters = traffic(rng, 1)
        stream.transmitters.append((0, number, transmitters, samples))
        stream.slot({0: samples}, inserts={100: lambda s: s.config(0, sources=1, sweeps=10)} if number == 0 else None)
    stream.trailing(rng, channels=(0,))
    return stream


def sensitive(rng):
    """Output that depends on every bit of the lane arithmetic. Both channels, one slot each
    and a trailing flag, three colliding transmitters per slot, S = 4 and K = 8 with mu
    65535 and r2 16384. This step size and target put the weight loop past its edge of
    stability, where the saturations of the accumulators and the error bound it, so that a
    difference of one LSB in an error, a partial sum or an update grows over the sweeps
    into different weights. The beams still decode several messages with exact
    arithmetic, and a changed weight changes which sources and phases decode them. The
    core reset runs play it after each reset, and reset it in mid-sweep."""
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, mu=65535, r2=16384, sources=4, sweeps=8)
    slots = {}
    for channel in (0, 1):
        slots[channel], transmitters = traffic(rng, 3)
        stream.transmitters.append((channel, 0, transmitters, slots[channel]))
    stream.slot(slots)
    stream.trailing(rng)
    return stream


def largest_stream(rng, sweeps):
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, sources=8, sweeps=sweeps)
    for number in range(3):
        slots = {}
        for channel in (0, 1):
            slots[channel], transmitters = traffic(rng, 2)
            stream.transmitters.append((channel, number, transmitters, slots[channel]))
        stream.slot(slots, pacing=REALTIME_PAIR_CAP_CYCLES - 4)
    stream.trailing(rng)
    return stream


def largest(rng):
    """Largest configuration on both channels over three slots at the real sample rate
    (one instant of each channel every 5,208 core cycles, 2.67 M cycles a slot): S = 8,
    K field 255. LANE_MULTS = 2 runs K = 255. LANE_MULTS = 1 clamps the field to 127,
    which also covers a field above the bound. About 10 M core cycles in all."""
    return largest_stream(rng, 255)


def largest_m1(rng):
    """As largest with the K field at 127, the bound of LANE_MULTS = 1."""
    return largest_stream(rng, 127)


def dup_queue(rng):
    """Duplicate suppression and a full queue. Both channels, S = 8, K = 4, eight slots and
    a trailing flag. Every slot holds three colliding transmitters, so several sources and
    both phases decode the same message and all copies after the first are suppressed.
    expect_m2.hex and expect_m1.hex hold the output with m_axis_tready high.
    expect_m2_full.hex and expect_m1_full.hex hold it when m_axis_tready stays low until
    every job has ended, with a queue of exactly 256 words: the queue overflows, messages
    and their later copies are dropped and counted, and status messages that still fit
    carry the drops."""
    stream = Stream()
    for channel in (0, 1):
        stream.config(channel, sources=8, sweeps=4)
    for number in range(8):
        slots = {}
        for channel in (0, 1):
            slots[channel], transmitters = traffic(rng, 3)
            stream.transmitters.append((channel, number, transmitters, slots[channel]))
        stream.slot(slots)
    stream.trailing(rng)
    return stream


CASES = {
    "collide": (collide, 11),
    "config_mid": (config_mid, 12),
    "framing": (framing, 13),
    "workload": (workload, 14),
    "sweep_k": (sweep_k, 15),
    "dup_queue": (dup_queue, 30),
    "sensitive": (sensitive, 54),
    "largest": (largest, 17),
    "largest_m1": (largest_m1, 18),
}

FULL_QUEUE_CASES = ("dup_queue",)


def single_antenna_payloads(samples):
    payloads = set()
    for antenna in range(8):
        for message in redetect(samples[:, antenna, 0], samples[:, antenna, 1]):
            payloads.add(tuple(message.payload))
    return payloads


def estimated_cycles(beats, lane_mults):
    framing = frame_stream(beats, lane_mults)
    schedule_jobs(framing, lane_mults, check=False)
    return max([framing.end_time] + [job.end_time for job in framing.jobs])


def make_case(name):
    builder, seed = CASES[name]
    started = time.time()
    stream = builder(np.random.default_rng(seed))
    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)
    stim_path = os.path.join(directory, "stim.hex")
    write_stim(stim_path, stream.beats, ["elias_acs input beats of case %s, made by model/make_cases.py" % name])
    beats = read_stim(stim_path)

    lines = []
    for lane_mults in (2, 1):
        run = run_model(beats, lane_mults)

        # the hdlc rules leave a 0 after seven or more ones open, so the case must not depend on it
        if run_model(beats, lane_mults, flag_after_long_ones=True).words != run.words:
            raise RuntimeError("%s depends on the reading of a 0 after seven ones" % name)
        write_expect(os.path.join(directory, "expect_m%d.hex" % lane_mults), run.words)
        written = sum(len(result.written) for result in run.results)
        suppressed = sum(len(result.suppressed) for result in run.results)
        lines.append("  LANE_MULTS %d: %d jobs, %d messages, %d suppressed, %d words, about %.2f M core cycles"
                     % (lane_mults, len(run.results), written, suppressed, len(run.words),
                        estimated_cycles(beats, lane_mults) / 1e6))
        for result in run.results:
            job = result.job
            sent = {tuple(transmitter.payload) for channel, number, transmitters, samples in stream.transmitters
                    for transmitter in transmitters if channel == job.channel and number == job.number}
            singles = set()
            for channel, number, transmitters, samples in stream.transmitters:
                if channel == job.channel and number == job.number:
                    singles = single_antenna_payloads(samples)
            decoded = {tuple(message.payload) for source, message in result.written}
            if name == "collide" and not (decoded & sent) - singles:
                raise RuntimeError("collide: channel %d slot %d decodes nothing beyond a single antenna"
                                   % (job.channel, job.number))
            lines.append("    channel %d slot %d S %d K %d: sent %d, decoded %d (%d not sent), single antenna %d, "
                         "suppressed %d, status %s"
                         % (job.channel, job.number, job.sources, job.sweeps, len(sent), len(decoded & sent),
                            len(decoded - sent), len(singles & sent), len(result.suppressed), result.status))

        if name in FULL_QUEUE_CASES:
            sizes = (QUEUE_WORDS - 1, QUEUE_WORDS, QUEUE_WORDS + 1)
            runs = {queue_words: run_model(beats, lane_mults, queue_words=queue_words) for queue_words in sizes}
            full = runs[QUEUE_WORDS].words
            write_expect(os.path.join(directory, "expect_m%d_full.hex" % lane_mults), full)
            dropped = sum(len(result.dropped) for result in runs[QUEUE_WORDS].results)
            exact = runs[sizes[0]].words != full or runs[sizes[2]].words != full
            lines.append("  LANE_MULTS %d full queue: %d words kept, %d messages dropped, differs with 255 or 257 words: %s"
                         % (lane_mults, len(full), dropped, exact))

    size = sum(os.path.getsize(os.path.join(directory, entry)) for entry in os.listdir(directory))
    lines.insert(0, "%s: %d beats, %.0f kB, made in %.1f s" % (name, len(beats), size / 1000.0, time.time() - started))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="make the Elias-ACS test cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        sys.exit("unknown case %s" % ", ".join(unknown))

    with ProcessPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        for report in pool.map(make_case, arguments.cases):
            print(report, flush=True)


if __name__ == "__main__":
    main()
