# ============================================================================
# rld_signal.py    Reverse-link transmitter and two-antenna channel
# ============================================================================

import cmath
import random

from rld_model import (SLOT_CHIPS, CodeGenerator, walsh)

# ----------------------------------------------------------------------------
# Channel gains, in sample units at unit path gain
# ----------------------------------------------------------------------------

PILOT_GAIN = 11.0
RRI_GAIN = 3.5
ACK_GAIN = 3.0
DRC_GAIN = 3.5
DATA_GAIN = 8.0


class Segment:
    """One continuous transmission of a user, from its start chip onward.
    Chip serial 0 has its centre at sample `centre` over a zero-delay path."""

    def __init__(self, centre, pn_i, pn_q, long_code, mask_i, mask_q, chip,
                 interlace, rng, bpsk=False, pilot_only=False):
        self.centre = centre
        self.pn_i = pn_i
        self.pn_q = pn_q
        self.long_code = long_code
        self.mask_i = mask_i
        self.mask_q = mask_q
        self.chip = chip
        self.interlace = interlace
        self.bpsk = bpsk
        self.pilot_only = pilot_only
        self.rng = rng
        self.slots = {}
        self.end = None

    def slot_content(self, number):
        """Content of the segment's slot `number` (0 is the one holding
        chip serial 0)."""
        if number not in self.slots:
            rng = self.rng
            self.slots[number] = {
                "rri": rng.randrange(16),
                "drc": rng.randrange(16),
                "cover": rng.randrange(8),
                "ack": [rng.randrange(2), rng.randrange(2)],
                "data_i": [rng.choice((-1, 1)) for _ in range(512)],
                "data_q": [0 if self.bpsk else rng.choice((-1, 1))
                           for _ in range(512)],
            }
        return self.slots[number]

    def chip_position(self, serial):
        absolute = self.chip + serial
        return absolute // SLOT_CHIPS, absolute % SLOT_CHIPS

    def interlace_of(self, slot_number):
        return (self.interlace + slot_number) % 3

    def baseband(self, serial):
        if self.pilot_only:
            return complex(PILOT_GAIN, 0.0)
        slot_number, chip = self.chip_position(serial)
        content = self.slot_content(slot_number)
        symbol = chip // 16
        q = symbol % 8
        p = (symbol // 8) % 8
        rri = walsh(content["rri"], 16, symbol % 16)
        drc_value = content["drc"]
        drc = (-1 if drc_value & 8 else 1) * walsh(drc_value & 7, 8, p) \
            * walsh(content["cover"], 8, q)
        ack = 1 if content["ack"][chip // 1024] else -1
        data = walsh(2, 4, chip)
        real = PILOT_GAIN + RRI_GAIN * walsh(4, 16, chip) * rri \
            + ACK_GAIN * walsh(12, 16, chip) * ack \
            + DATA_GAIN * data * content["data_i"][chip // 4]
        imag = DRC_GAIN * walsh(8, 16, chip) * drc \
            + DATA_GAIN * data * content["data_q"][chip // 4]
        return complex(real, imag)

    def chips(self, last_sample):
        """Yield (serial, transmitted complex chip) up to the segment end."""
        codes = CodeGenerator(self.pn_i, self.pn_q, self.long_code,
                              self.mask_i, self.mask_q)
        serial = 0
        while True:
            centre = self.centre + 2 * serial
            if centre > last_sample:
                return
            if self.end is not None and centre >= self.end:
                return
            bit_i, bit_q = codes.bits()
            code = complex(1 - 2 * bit_i, 1 - 2 * bit_q)
            yield serial, self.baseband(serial) * code
            codes.step()
            serial += 1


class UserLink:
    """One user: its segments and its paths to both antennas."""

    def __init__(self, paths):
        # paths[antenna] = list of (delay in half-chips, complex gain)
        self.paths = paths
        self.segments = []

    def add_segment(self, segment):
        if self.segments:
            self.segments[-1].end = segment.centre
        self.segments.append(segment)


def path_gain(magnitude, degrees):
    return magnitude * cmath.exp(1j * cmath.pi * degrees / 180.0)


def receive(links, length, noise, seed):
    """Sampled signal of both antennas at two samples a chip, quantized
    to 8-bit I and Q, as ant_data words."""
    antennas = [[0j] * (length + 4) for _ in range(2)]
    pulse = ((-1, 0.5), (0, 1.0), (1, 0.5))
    for link in links:
        for segment in link.segments:
            for serial, value in segment.chips(length + 2):
                centre = segment.centre + 2 * serial
                for antenna in range(2):
                    samples = antennas[antenna]
                    for delay, gain in link.paths[antenna]:
                        weighted = value * gain
                        for shift, weight in pulse:
                            index = centre + delay + shift
                            if 0 <= index < length:
                                samples[index] += weighted * weight
    rng = random.Random(seed)
    words = []
    for index in range(length):
        word = 0
        for antenna in range(2):
            value = antennas[antenna][index]
            real = quantize(value.real + rng.gauss(0.0, noise))
            imag = quantize(value.imag + rng.gauss(0.0, noise))
            word |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * antenna)
        words.append(word)
    return words


def quantize(value):
    return max(-128, min(127, int(round(value))))
