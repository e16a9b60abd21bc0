#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

SLOT_INSTANTS = 512
ANTENNAS = 8
SLOT_NUMBER_MODULO = 4096
KEY_TABLE_ENTRIES = 16
QUEUE_WORDS = 256
COUNT_LIMIT = 255

RESET_CONFIG = (64, 4096, 2, 4)

# coarse timing, used only to place events against job ends
CORE_CYCLES_PER_CAP_CYCLE = 40.690 / 10.000
COVARIANCE_CYCLES = 74
FIFO_INSTANTS = 4
SOURCE_OVERHEAD_CYCLES = 300
JOB_TAIL_CYCLES = 200

CRC_RESIDUE = 0xF0B8


class PacingError(Exception):
    pass


def update_delay(lane_mults):
    return 16 if lane_mults == 2 else 8


def sweep_period(lane_mults):
    return 528 if lane_mults == 2 else 1040


def max_sweeps(lane_mults):
    return 255 if lane_mults == 2 else 127


def clamp_sources(value):
    return min(max(value, 1), 8)


def clamp_sweeps(value, lane_mults):
    return min(max(value, 1), max_sweeps(lane_mults))


def job_cycles(sources, sweeps, lane_mults):
    return sources * (SOURCE_OVERHEAD_CYCLES + (sweeps + 1) * sweep_period(lane_mults)) + JOB_TAIL_CYCLES


def timing_margin(duration):
    return min(2000 + 0.05 * duration, 0.5 * duration)


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


# stream beats

@dataclass
class Beat:
    gap: int
    user: int
    last: int
    data: int


def read_stim(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            beats.append(Beat(gap=(value >> 72) & 0xFFFF, user=(value >> 68) & 7,
                              last=(value >> 64) & 1, data=value & ((1 << 64) - 1)))
    return beats


def write_stim(path, beats, comments=()):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write("// %s\n" % comment)
        for beat in beats:
            value = (beat.gap << 72) | (beat.user << 68) | (beat.last << 64) | beat.data
            handle.write("%022x\n" % value)


def write_expect(path, words):
    with open(path, "w") as handle:
        for user, last, data in words:
            handle.write("%09x\n" % ((user << 33) | (last << 32) | data))


def read_expect(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                value = int(line, 16)
                words.append(((value >> 33) & 1, (value >> 32) & 1, value & 0xFFFFFFFF))
    return words


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def beat_antennas(data):
    values = []
    for antenna in range(4):
        word = (data >> (16 * antenna)) & 0xFFFF
        values.append((signed_byte(word & 0xFF), signed_byte(word >> 8)))
    return values


# ingress and slot framing

@dataclass
class Job:
    channel: int
    number: int
    sequence: int
    half: int
    mu: int
    r2: int
    sources: int
    sweeps: int
    samples: np.ndarray
    complete_time: float
    end_time: float = 0.0


@dataclass
class ChannelState:
    framed: bool = False
    sequence: int = -1
    number: int = 0
    count: int = 0
    long: bool = False
    record: tuple = RESET_CONFIG
    rows: list = field(default_factory=list)


@dataclass
class Framing:
    jobs: list
    events: list
    flags: dict
    end_time: float


def frame_stream(beats, lane_mults):
    pending = [RESET_CONFIG, RESET_CONFIG]
    channels = [ChannelState(), ChannelState()]
    jobs = []
    events = []
    flags = {0: [], 1: []}
    held = None
    time = 0.0
    covariance_free = 0.0

    for index, beat in enumerate(beats):
        offered = time + CORE_CYCLES_PER_CAP_CYCLE * (beat.gap + (1 if index else 0))
        time = max(offered, covariance_free - FIFO_INSTANTS * COVARIANCE_CYCLES)
        configuration = beat.user & 1
        channel = (beat.user >> 1) & 1
        start = (beat.user >> 2) & 1

        if configuration:
            if held is not None:
                events.append((time, "malformed"))
                held = None
            data = beat.data
            pending[channel] = (data & 0xFFFF, (data >> 16) & 0xFFFF, (data >> 32) & 0xF, (data >> 40) & 0xFF)
            continue

        if held is None:
            if beat.last:
                events.append((time, "malformed"))
            else:
                held = (channel, start, beat.data)
            continue

        if not beat.last or channel != held[0]:
            events.append((time, "malformed"))
            held = None
            continue

        state = channels[channel]
        row = beat_antennas(held[2]) + beat_antennas(beat.data)
        start = held[1]
        held = None

        if start:
            if state.framed:
                if state.count == SLOT_INSTANTS and not state.long:
                    mu, r2, sources, sweeps = state.record
                    jobs.append(Job(channel=channel, number=state.number, sequence=state.sequence,
                                    half=state.number & 1, mu=mu, r2=r2,
                                    sources=clamp_sources(sources), sweeps=clamp_sweeps(sweeps, lane_mults),
                                    samples=np.array(state.rows, dtype=np.int64), complete_time=time))
                else:
                    events.append((time, "discard"))
                state.number = (state.number + 1) % SLOT_NUMBER_MODULO
            else:
                state.framed = True
                state.number = 0
            state.sequence += 1
            state.record = pending[channel]
            state.count = 0
            state.long = False
            state.rows = []
            flags[channel].append(time)

        if not state.framed:
            continue
        if state.count < SLOT_INSTANTS:
            state.rows.append(row)
            state.count += 1
            covariance_free = max(covariance_free, time) + COVARIANCE_CYCLES
        else:
            state.long = True

    return Framing(jobs=jobs, events=events, flags=flags, end_time=time)


def schedule_jobs(framing, lane_mults, check=True):
    busy_until = 0.0
    for job in framing.jobs:
        duration = job_cycles(job.sources, job.sweeps, lane_mults)
        start = max(job.complete_time, busy_until)
        job.end_time = start + duration
        busy_until = job.end_time
        if not check:
            continue
        later_flags = framing.flags[job.channel]
        if job.sequence + 2 < len(later_flags):
            abandon_time = later_flags[job.sequence + 2]
            if job.end_time + timing_margin(duration) > abandon_time:
                raise PacingError("job of channel %d slot %d ends near %.0f, start flag of slot n+2 at %.0f"
                                  % (job.channel, job.number, job.end_time, abandon_time))
        for event_time, kind in framing.events:
            if event_time > job.complete_time and abs(event_time - job.end_time) < timing_margin(duration):
                raise PacingError("%s event at %.0f too close to the end of job channel %d slot %d (%.0f)"
                                  % (kind, event_time, job.channel, job.number, job.end_time))


# covariance and seeds

def covariance(samples):
    real = samples[:, :, 0]
    imag = samples[:, :, 1]
    re = np.einsum("na,nb->ab", real, real) + np.einsum("na,nb->ab", imag, imag)
    im = np.einsum("na,nb->ab", imag, real) - np.einsum("na,nb->ab", real, imag)
    return wrap(re, 32), wrap(im, 32)


def seed_column(cov_re, cov_im, source):
    column_re = np.zeros(ANTENNAS, dtype=np.int64)
    column_im = np.zeros(ANTENNAS, dtype=np.int64)
    for antenna in range(ANTENNAS):
        if antenna <= source:
            column_re[antenna] = cov_re[antenna, source]
            column_im[antenna] = cov_im[antenna, source]
        else:
            column_re[antenna] = cov_re[source, antenna]
            column_im[antenna] = wrap(-cov_im[source, antenna], 32)
    return column_re, column_im


def normalize_seed(column_re, column_im):
    values = np.concatenate([column_re, column_im])
    largest = int(np.max(np.where(values >= 0, values, ~values)))
    top = largest.bit_length() - 1 if largest > 0 else 0
    if top >= 13:
        seed_re = column_re >> (top - 13)
        seed_im = column_im >> (top - 13)
    else:
        seed_re = column_re << (13 - top)
        seed_im = column_im << (13 - top)
    return wrap(seed_re, 16), wrap(seed_im, 16)


# lanes and combiner

def accumulate(base, delta):
    low = -(1 << 23)
    high = (1 << 23) - 1
    running = base[:, None, :] - np.cumsum(delta, axis=1)
    if running.min() >= low and running.max() <= high:
        return running
    current = base.copy()
    for step in range(delta.shape[1]):
        current = np.clip(current - delta[:, step, :], low, high)
        running[:, step, :] = current
    return running


def beam(weight_re, weight_im, sample_re, sample_im):
    sum_re = weight_re * sample_re + weight_im * sample_im
    sum_im = weight_re * sample_im - weight_im * sample_re
    shape = sum_re.shape[:-1]
    partial_re = sum_re.reshape(shape + (4, 2)).sum(-1) >> 6
    partial_im = sum_im.reshape(shape + (4, 2)).sum(-1) >> 6
    total_re = partial_re.sum(-1)
    total_im = partial_im.sum(-1)
    return saturate(total_re >> 6, 16), saturate(total_im >> 6, 16)


def modulus_error(beam_re, beam_im, mu, r2):
    modulus = (beam_re * beam_re + beam_im * beam_im) >> 8
    difference = saturate(modulus - r2, 16)
    gain = saturate((difference * mu) >> 16, 16)
    return saturate((beam_re * gain) >> 8, 16), saturate((beam_im * gain) >> 8, 16)


def update_sweep(acc_re, acc_im, sample_re, sample_im, mu, r2, delay):
    sources = acc_re.shape[0]
    blocks = SLOT_INSTANTS // delay
    block_re = sample_re.reshape(blocks, delay, ANTENNAS)
    block_im = sample_im.reshape(blocks, delay, ANTENNAS)
    delta_re = np.zeros((sources, delay, ANTENNAS), dtype=np.int64)
    delta_im = np.zeros((sources, delay, ANTENNAS), dtype=np.int64)
    base_re = acc_re
    base_im = acc_im

    # the weight of sample bD+j holds every update up to (b-1)D+j
    for block in range(blocks):
        running_re = accumulate(base_re, delta_re)
        running_im = accumulate(base_im, delta_im)
        base_re = running_re[:, -1, :]
        base_im = running_im[:, -1, :]
        x_re = block_re[block][None]
        x_im = block_im[block][None]
        beam_re, beam_im = beam(running_re >> 8, running_im >> 8, x_re, x_im)
        error_re, error_im = modulus_error(beam_re, beam_im, mu, r2)
        error_re = error_re[..., None]
        error_im = error_im[..., None]
        delta_re = (x_re * error_re + x_im * error_im) >> 2
        delta_im = (x_im * error_re - x_re * error_im) >> 2

    running_re = accumulate(base_re, delta_re)
    running_im = accumulate(base_im, delta_im)
    return running_re[:, -1, :], running_im[:, -1, :]


def job_beams(samples, sources, sweeps, mu, r2, lane_mults):
    sample_re = samples[:, :, 0]
    sample_im = samples[:, :, 1]
    cov_re, cov_im = covariance(samples)
    seeds = [normalize_seed(*seed_column(cov_re, cov_im, source)) for source in range(sources)]
    acc_re = np.array([seed[0] for seed in seeds], dtype=np.int64) << 8
    acc_im = np.array([seed[1] for seed in seeds], dtype=np.int64) << 8
    delay = update_delay(lane_mults)
    for sweep in range(sweeps):
        acc_re, acc_im = update_sweep(acc_re, acc_im, sample_re, sample_im, mu, r2, delay)
    weight_re = (acc_re >> 8)[:, None, :]
    weight_im = (acc_im >> 8)[:, None, :]
    return beam(weight_re, weight_im, sample_re[None], sample_im[None])


# re-detector

def crc_x25_bits(bits, crc=0xFFFF):
    for bit in bits:
        crc ^= int(bit)
        crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def detect_bits(beam_re, beam_im):
    beam_re = np.asarray(beam_re, dtype=np.int64)
    beam_im = np.asarray(beam_im, dtype=np.int64)
    product = beam_im[2:] * beam_re[:-2] - beam_re[2:] * beam_im[:-2]
    level = np.concatenate([[0, 0], (product > 0).astype(np.int64)])
    bits = np.zeros(len(level), dtype=np.int64)
    bits[4:] = (level[4:] == level[2:-2]).astype(np.int64)
    return bits


def hdlc_frames(bits, indices, flag_after_long_ones=False):
    frames = []
    hunting = True
    ones = 0
    data = []
    for bit, index in zip(bits, indices):
        if bit:
            if ones < 5:
                if not hunting:
                    data.append(1)
                ones += 1
            elif ones == 5:
                ones = 6
            else:
                hunting = True
                data = []
                ones = 7
        else:
            if ones == 5:
                pass
            elif ones == 6 or (ones == 7 and flag_after_long_ones):
                if not hunting and len(data) >= 6:
                    frames.append((index, data[:-6]))
                hunting = False
                data = []
            elif not hunting:
                data.append(0)
            ones = 0
        # 240 frame bits plus the six bits of a closing flag
        if not hunting and len(data) > 246:
            hunting = True
            data = []
    return frames


def frame_valid(bits):
    length = len(bits)
    return length % 8 == 0 and 32 <= length <= 240 and crc_x25_bits(bits) == CRC_RESIDUE


def pack_bytes(bits):
    values = []
    for start in range(0, len(bits), 8):
        values.append(sum(int(bit) << position for position, bit in enumerate(bits[start:start + 8])))
    return values


@dataclass
class Message:
    end: int
    phase: int
    payload: list
    fcs: int


def redetect(beam_re, beam_im, flag_after_long_ones=False):
    bits = detect_bits(beam_re, beam_im)
    messages = []
    for phase in (0, 1):
        indices = list(range(4 + phase, len(bits), 2))
        for end, frame in hdlc_frames(bits[indices], indices, flag_after_long_ones):
            if frame_valid(frame):
                octets = pack_bytes(frame)
                messages.append(Message(end=end, phase=phase, payload=octets[:-2],
                                        fcs=octets[-2] | (octets[-1] << 8)))
    messages.sort(key=lambda message: message.end)
    return messages


# message writer

def message_words(kind, channel, number, source, phase, payload):
    header = (kind << 31) | (channel << 30) | (number << 18) | (source << 15) | (phase << 14) | len(payload)
    words = [header]
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        words.append(sum(octet << (8 * position) for position, octet in enumerate(chunk)))
    return [(1 if position == 0 else 0, 1 if position == len(words) - 1 else 0, word)
            for position, word in enumerate(words)]


@dataclass
class JobResult:
    job: Job
    decoded: list
    written: list = field(default_factory=list)
    suppressed: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    status: tuple = (0, 0, 0, 0)


class MessageWriter:
    def __init__(self, queue_words=None):
        self.queue_words = queue_words
        self.used = 0
        self.words = []
        self.counts = {"discard": 0, "abandon": 0, "dropped": 0, "malformed": 0}

    def count(self, kind):
        self.counts[kind] = min(self.counts[kind] + 1, COUNT_LIMIT)

    def fits(self, words):
        return self.queue_words is None or self.used + len(words) <= self.queue_words

    def push(self, words):
        self.words.extend(words)
        self.used += len(words)

    def job(self, result):
        job = result.job
        keys = []
        for source, messages in enumerate(result.decoded):
            for message in messages:
                key = (len(message.payload), message.fcs)
                if len(keys) < KEY_TABLE_ENTRIES and key in keys:
                    result.suppressed.append((source, message))
                    continue
                words = message_words(0, job.channel, job.number, source, message.phase, message.payload)
                if not self.fits(words):
                    self.count("dropped")
                    result.dropped.append((source, message))
                    continue
                self.push(words)
                result.written.append((source, message))
                if len(keys) < KEY_TABLE_ENTRIES:
                    keys.append(key)

        counts = self.counts
        result.status = (counts["discard"], counts["abandon"], counts["dropped"], counts["malformed"])
        status = counts["discard"] | (counts["abandon"] << 8) | (counts["dropped"] << 16) | (counts["malformed"] << 24)
        words = message_words(1, job.channel, job.number, 0, 0, [(status >> shift) & 0xFF for shift in (0, 8, 16, 24)])
        if self.fits(words):
            self.push(words)
            for kind in counts:
                counts[kind] = 0


def decode_job(job, lane_mults, flag_after_long_ones=False):
    beam_re, beam_im = job_beams(job.samples, job.sources, job.sweeps, job.mu, job.r2, lane_mults)
    return [redetect(beam_re[source], beam_im[source], flag_after_long_ones) for source in range(job.sources)]


@dataclass
class ModelRun:
    words: list
    results: list
    framing: Framing


def run_model(beats, lane_mults, queue_words=None, flag_after_long_ones=False, check_pacing=True):
    framing = frame_stream(beats, lane_mults)
    schedule_jobs(framing, lane_mults, check_pacing)
    writer = MessageWriter(queue_words)
    events = sorted(framing.events, key=lambda event: event[0])
    results = []
    position = 0
    for job in framing.jobs:
        while position < len(events) and events[position][0] < job.end_time:
            writer.count(events[position][1])
            position += 1
        result = JobResult(job=job, decoded=decode_job(job, lane_mults, flag_after_long_ones))
        writer.job(result)
        results.append(result)
    return ModelRun(words=writer.words, results=results, framing=framing)


def main():
    parser = argparse.ArgumentParser(
        description="Elias-ACS reference model. It assumes that no job is abandoned, and stops with an error when "
                    "the stream's pacing could allow it, and that the message queue never fills unless "
                    "--queue-words is given.")
    parser.add_argument("stim")
    parser.add_argument("--lane-mults", type=int, choices=(1, 2), default=2)
    parser.add_argument("--queue-words", type=int, default=None,
                        help="queue size when m_axis_tready stays low for the whole run")
    parser.add_argument("--output", "-o")
    parser.add_argument("--verbose", "-v", action="store_true")
    arguments = parser.parse_args()

    run = run_model(read_stim(arguments.stim), arguments.lane_mults, arguments.queue_words)
    if arguments.output:
        write_expect(arguments.output, run.words)
    else:
        for user, last, data in run.words:
            print("%09x" % ((user << 33) | (last << 32) | data))
    if arguments.verbose:
        for result in run.results:
            job = result.job
            print("channel %d slot %d S %d K %d: %d written, %d suppressed, status %s"
                  % (job.channel, job.number, job.sources, job.sweeps, len(result.written),
                     len(result.suppressed), result.status), file=sys.stderr)


if __name__ == "__main__":
    main()
