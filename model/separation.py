#!/usr/bin/env python3
import argparse
import itertools
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import make_cases
from acs_model import job_beams, redetect


def decoded_payloads(beam_re, beam_im):
    return {tuple(message.payload) for message in redetect(beam_re, beam_im)}


def trial(arguments):
    seed, transmitters_count, sources, sweeps, mu, r2, lane_mults, spread, gain_spread = arguments
    make_cases.POWER_SPREAD_DB = spread
    make_cases.GAIN_SPREAD_DB = gain_spread
    rng = np.random.default_rng(seed)
    samples, transmitters = make_cases.traffic(rng, transmitters_count)
    sent = [tuple(transmitter.payload) for transmitter in transmitters]

    single = set()
    for antenna in range(8):
        single |= decoded_payloads(samples[:, antenna, 0], samples[:, antenna, 1])

    beam_re, beam_im = job_beams(samples, sources, sweeps, mu, r2, lane_mults)
    beamformed = set()
    for source in range(sources):
        beamformed |= decoded_payloads(beam_re[source], beam_im[source])

    return (sum(payload in single for payload in sent), sum(payload in beamformed for payload in sent),
            all(payload in beamformed for payload in sent), len(beamformed - set(sent)))


def main():
    parser = argparse.ArgumentParser(description="decode rate of colliding transmitters, beamformed and per antenna")
    parser.add_argument("--trials", type=int, default=100)
    parser.add_argument("--transmitters", type=int, default=2)
    parser.add_argument("--sources", type=int, default=4)
    parser.add_argument("--sweeps", type=int, default=4)
    parser.add_argument("--mu", default=str(make_cases.MU))
    parser.add_argument("--r2", default=str(make_cases.R2))
    parser.add_argument("--lane-mults", type=int, choices=(1, 2), default=2)
    parser.add_argument("--spread", type=float, default=make_cases.POWER_SPREAD_DB)
    parser.add_argument("--gain-spread", type=float, default=make_cases.GAIN_SPREAD_DB)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    print("%6s %6s %8s %10s %10s %10s %6s" % ("mu", "r2", "sent", "single", "beamformed", "all found", "false"))
    with ProcessPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        for mu, r2 in itertools.product(arguments.mu.split(","), arguments.r2.split(",")):
            work = [(seed, arguments.transmitters, arguments.sources, arguments.sweeps, int(mu), int(r2),
                     arguments.lane_mults, arguments.spread, arguments.gain_spread) for seed in range(1000, 1000 + arguments.trials)]
            results = list(pool.map(trial, work))
            print("%6s %6s %8d %10d %10d %10d %6d" % (
                mu, r2, arguments.trials * arguments.transmitters, sum(result[0] for result in results),
                sum(result[1] for result in results), sum(result[2] for result in results),
                sum(result[3] for result in results)))


if __name__ == "__main__":
    main()
