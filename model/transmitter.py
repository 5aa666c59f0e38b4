# Duobinary transmitter and channel

import numpy as np

from map_model import FIRST_USEFUL, LAST_USEFUL, SEG_LEN

SAMPLE_MIN = -64
SAMPLE_MAX = 63
SEGMENT_STRIDE = LAST_USEFUL - FIRST_USEFUL + 1


def accumulate_xor(bits, previous):
    result = np.empty_like(bits)
    for index, bit in enumerate(bits):
        previous ^= int(bit)
        result[index] = previous
    return result


def differential_encode(info, previous=0):
    return accumulate_xor(info, previous)


def precode(transitions, previous=0):
    return accumulate_xor(transitions, previous)


def duobinary(precoded, previous=0):
    symbols = 2 * precoded.astype(np.int64) - 1
    earlier = np.concatenate(([2 * previous - 1], symbols[:-1]))
    return symbols + earlier


def receive(levels, amplitude, noise, rng):
    """Scale, add Gaussian noise of standard deviation noise, round half to even and clip."""
    analog = amplitude * levels + noise * rng.standard_normal(len(levels))
    rounded = np.rint(analog)
    clipped = np.count_nonzero((rounded < SAMPLE_MIN) | (rounded > SAMPLE_MAX))
    return np.clip(rounded, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64), int(clipped)


def transmit(rng, symbols, amplitude, noise):
    """Return info bits, samples and the count of clipped samples for one lane and dimension."""
    info = rng.integers(0, 2, symbols)
    levels = duobinary(precode(differential_encode(info)))
    samples, clipped = receive(levels, amplitude, noise, rng)
    return info, samples, clipped


def frame_length(segments):
    return SEGMENT_STRIDE * (segments - 1) + SEG_LEN


def segment_slice(segment):
    """Frame symbols of a segment. Neighbouring segments overlap by 32 symbols,
    so their useful symbols tile the frame."""
    start = SEGMENT_STRIDE * segment
    return slice(start, start + SEG_LEN)


class Frame:
    """Seeded frame of every lane, I and Q, cut into overlapping segments."""

    def __init__(self, seed, lanes, segments, amplitude, noise):
        rng = np.random.default_rng(seed)
        symbols = frame_length(segments)
        self.segments = segments
        self.info_i, self.info_q = [], []
        self.samples_i, self.samples_q = [], []
        self.clipped = 0
        for _ in range(lanes):
            for info, samples in ((self.info_i, self.samples_i), (self.info_q, self.samples_q)):
                bits, received, clipped = transmit(rng, symbols, amplitude, noise)
                info.append(bits)
                samples.append(received)
                self.clipped += clipped

    def segment_samples(self, segment):
        part = segment_slice(segment)
        samples_i = [[int(value) for value in lane[part]] for lane in self.samples_i]
        samples_q = [[int(value) for value in lane[part]] for lane in self.samples_q]
        return samples_i, samples_q

    def segment_info(self, segment):
        """Info bits of a segment in beat order, u_239 first, per beat a list per lane."""
        start = segment_slice(segment).start
        indices = [start + index for index in range(LAST_USEFUL, FIRST_USEFUL - 1, -1)]
        info_i = [[int(lane[index]) for lane in self.info_i] for index in indices]
        info_q = [[int(lane[index]) for lane in self.info_q] for index in indices]
        return info_i, info_q
