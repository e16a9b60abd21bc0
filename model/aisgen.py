#!/usr/bin/env python3
from dataclasses import dataclass

import numpy as np

from acs_model import ANTENNAS, SLOT_INSTANTS, Beat

BIT_RATE = 9600.0
SAMPLES_PER_BIT = 2
OVERSAMPLE = 8
BANDWIDTH_TIME = 0.4
MODULATION_INDEX = 0.5
RAMP_UP_BITS = 8
RAMP_DOWN_BITS = 4
TRAINING_BITS = 24
FLAG = [0, 1, 1, 1, 1, 1, 1, 0]


def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def frame_check(octets):
    crc = 0xFFFF
    for octet in octets:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ octet) & 0xFF]
    return crc ^ 0xFFFF


# message content

def pack_fields(fields):
    bits = []
    for value, width in fields:
        bits.extend((value >> (width - 1 - position)) & 1 for position in range(width))
    return bits


def bits_to_octets(bits):
    octets = []
    for start in range(0, len(bits), 8):
        octets.append(sum(bit << (7 - position) for position, bit in enumerate(bits[start:start + 8])))
    return octets


def position_report(rng):
    longitude = int(rng.integers(-180 * 600000, 180 * 600000))
    latitude = int(rng.integers(-90 * 600000, 90 * 600000))
    fields = [
        (1, 6),
        (0, 2),
        (int(rng.integers(200000000, 800000000)), 30),
        (int(rng.integers(0, 9)), 4),
        (int(rng.integers(0, 256)), 8),
        (int(rng.integers(0, 1023)), 10),
        (int(rng.integers(0, 2)), 1),
        (longitude & ((1 << 28) - 1), 28),
        (latitude & ((1 << 27) - 1), 27),
        (int(rng.integers(0, 3600)), 12),
        (int(rng.integers(0, 360)), 9),
        (int(rng.integers(0, 60)), 6),
        (0, 2),
        (0, 3),
        (int(rng.integers(0, 2)), 1),
        (int(rng.integers(0, 1 << 19)), 19),
    ]
    return bits_to_octets(pack_fields(fields))


# line coding

def stuff(bits):
    output = []
    ones = 0
    for bit in bits:
        output.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            output.append(0)
            ones = 0
    return output


def frame_bits(payload):
    octets = list(payload)
    fcs = frame_check(octets)
    octets += [fcs & 0xFF, fcs >> 8]

    # every octet goes out least significant bit first
    body = [(octet >> position) & 1 for octet in octets for position in range(8)]
    training = [position & 1 for position in range(TRAINING_BITS)]
    return [0] * RAMP_UP_BITS + training + FLAG + stuff(body) + FLAG + [0] * RAMP_DOWN_BITS


def nrzi(bits, level=0):
    levels = []
    for bit in bits:
        if bit == 0:
            level ^= 1
        levels.append(level)
    return levels


def nrzi_decode(levels, level=0):
    bits = []
    for value in levels:
        bits.append(1 if value == level else 0)
        level = value
    return bits


def unstuff(bits):
    output = []
    ones = 0
    skip = False
    for bit in bits:
        if skip:
            skip = False
            ones = 0
            continue
        output.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            skip = True
    return output


# modulation

def gaussian_pulse(span_bits=4):
    rate = SAMPLES_PER_BIT * OVERSAMPLE
    time = np.arange(-span_bits * rate // 2, span_bits * rate // 2 + 1) / rate
    sigma = np.sqrt(np.log(2.0)) / (2.0 * np.pi * BANDWIDTH_TIME)
    pulse = np.exp(-time ** 2 / (2.0 * sigma ** 2))
    return pulse / pulse.sum()


def gmsk(levels, fraction=0):
    rate = SAMPLES_PER_BIT * OVERSAMPLE
    symbols = np.repeat(2.0 * np.asarray(levels, dtype=float) - 1.0, rate)
    pulse = gaussian_pulse()
    frequency = np.convolve(symbols, pulse)[len(pulse) // 2:len(pulse) // 2 + len(symbols)]
    phase = np.pi * MODULATION_INDEX * np.cumsum(frequency) / rate

    envelope = np.ones(len(symbols))
    rise = RAMP_UP_BITS * rate
    fall = RAMP_DOWN_BITS * rate
    envelope[:rise] = 0.5 - 0.5 * np.cos(np.pi * np.arange(rise) / rise)
    envelope[-fall:] = 0.5 + 0.5 * np.cos(np.pi * np.arange(fall) / fall)
    signal = envelope * np.exp(1j * phase)
    return signal[fraction::OVERSAMPLE]


def burst_samples(payload):
    return len(frame_bits(payload)) * SAMPLES_PER_BIT


@dataclass
class Transmitter:
    payload: list
    start: int
    amplitude: float
    steering: np.ndarray
    frequency: float
    phase: float
    fraction: int
    level: int


def steering_line(angle_degrees):
    return np.exp(-1j * np.pi * np.arange(ANTENNAS) * np.sin(np.radians(angle_degrees)))


def transmitter_signal(transmitter):
    signal = gmsk(nrzi(frame_bits(transmitter.payload), transmitter.level), transmitter.fraction)
    time = np.arange(len(signal)) / (BIT_RATE * SAMPLES_PER_BIT)
    signal = signal * np.exp(1j * (2.0 * np.pi * transmitter.frequency * time + transmitter.phase))
    slot = np.zeros(SLOT_INSTANTS, dtype=complex)
    end = min(SLOT_INSTANTS, transmitter.start + len(signal))
    slot[transmitter.start:end] = signal[:end - transmitter.start]
    return transmitter.amplitude * slot


def slot_samples(rng, transmitters, noise):
    received = np.zeros((SLOT_INSTANTS, ANTENNAS), dtype=complex)
    for transmitter in transmitters:
        received += transmitter_signal(transmitter)[:, None] * transmitter.steering[None, :]
    received += noise * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    samples = np.zeros((SLOT_INSTANTS, ANTENNAS, 2), dtype=np.int64)
    samples[:, :, 0] = np.clip(np.round(received.real), -128, 127)
    samples[:, :, 1] = np.clip(np.round(received.imag), -128, 127)
    return samples


def collision(rng, count, amplitude=44.0, spread_db=3.0, separation=20.0, frequency=150.0):
    separation = min(separation, 100.0 / count)
    angles = []
    while len(angles) < count:
        angle = float(rng.uniform(-60.0, 60.0))
        if all(abs(angle - other) >= separation for other in angles):
            angles.append(angle)
    transmitters = []
    for index in range(count):
        payload = position_report(rng)
        length = burst_samples(payload)
        transmitters.append(Transmitter(
            payload=payload,
            start=int(rng.integers(0, SLOT_INSTANTS - length + 1)),
            amplitude=amplitude * 10.0 ** (-float(rng.uniform(0.0, spread_db)) / 20.0),
            steering=steering_line(angles[index]),
            frequency=float(rng.uniform(-frequency, frequency)),
            phase=float(rng.uniform(0.0, 2.0 * np.pi)),
            fraction=int(rng.integers(0, OVERSAMPLE)),
            level=int(rng.integers(0, 2))))
    return transmitters


# input beats

def sample_beats(channel, start, row, gap=0):
    halves = []
    for part in range(2):
        data = 0
        for antenna in range(4):
            re, im = (int(value) & 0xFF for value in row[4 * part + antenna])
            data |= (re | (im << 8)) << (16 * antenna)
        halves.append(data)
    return [Beat(gap=gap, user=(channel << 1) | (start << 2), last=0, data=halves[0]),
            Beat(gap=0, user=channel << 1, last=1, data=halves[1])]


def config_beat(channel, mu, r2, sources, sweeps, gap=0):
    data = mu | (r2 << 16) | (sources << 32) | (sweeps << 40)
    return Beat(gap=gap, user=1 | (channel << 1), last=0, data=data)
