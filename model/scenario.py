# ============================================================================
# scenario.py
# Seeded serving and neighbor cell signal generator
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy

from . import codes
from .eqic_model import (ADDRESS, CTRL, CTRL_START, EQ_TAPS, NB_TAPS, START_POS,
                         TAP_ADDR, TAP_DATA, pack_beat, pack_tap)
from .fht import OVSF, SF

# Levels at the converter and at the equalizer output
SAMPLE_RMS = 28.0
OUTPUT_RMS = 120.0
TAP_UNITY = 8192
REGEN_TAP_SCALE = 256

CHANNEL_TAPS = 8
PULSE_ROLLOFF = 0.22
PRECURSOR_CHIPS = 2


@dataclass
class Scenario:
    beats: list
    registers: dict
    eq_taps: list
    nb_taps: list
    nb_bank: int
    start_pos: int
    serving_symbols: dict = field(repr=False)
    neighbor_symbols: dict = field(repr=False)
    serving_channel: object = field(repr=False)
    neighbor_channel: object = field(repr=False)

    def register_writes(self, nb_mask=None, start=True):
        """AXI writes that load the taps and registers, then START."""
        writes = [(TAP_ADDR, 0)]
        writes += [(TAP_DATA, pack_tap(tap)) for tap in self.eq_taps]
        writes.append((TAP_ADDR, EQ_TAPS + NB_TAPS * self.nb_bank))
        writes += [(TAP_DATA, pack_tap(tap)) for tap in self.nb_taps]
        registers = dict(self.registers)
        if nb_mask is not None:
            registers["NB_MASK"] = nb_mask
        for name, value in registers.items():
            writes.append((ADDRESS[name], value))
        writes.append((START_POS, self.start_pos))
        if start:
            writes.append((CTRL, CTRL_START))
        return writes

    def load(self, block, nb_mask=None):
        for address, data in self.register_writes(nb_mask):
            if block.write_reg(address, data) != 0:
                raise RuntimeError(f"write to 0x{address:03x} refused")

    def transmitted(self, last_chip):
        """Serving QPSK symbols of the block that ends at chip last_chip."""
        return self.serving_symbols[(self.start_pos + last_chip) // SF]


# ============================================================================
# Channel
# ============================================================================

def _pulse(time):
    # Raised cosine, the transmit and receive filters together
    if abs(time) < 1e-9:
        return 1.0
    edge = 2.0 * PULSE_ROLLOFF * time
    if abs(abs(edge) - 1.0) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi * time) / (math.pi * time)
    return (math.sin(math.pi * time) / (math.pi * time)
            * math.cos(math.pi * PULSE_ROLLOFF * time) / (1.0 - edge * edge))


def _channel(rng, paths, spread_chips):
    """Chip-spaced taps of the four streams, shape (4, CHANNEL_TAPS), complex."""
    taps = numpy.zeros((4, CHANNEL_TAPS), dtype=complex)
    for antenna in range(2):
        delays = numpy.sort(rng.uniform(0.0, spread_chips, paths))
        delays[0] = 0.0
        power = numpy.exp(-delays / max(spread_chips, 1e-6))
        gains = numpy.sqrt(power / 2.0) * (rng.standard_normal(paths)
                                           + 1j * rng.standard_normal(paths))
        for phase in range(2):
            stream = 2 * antenna + phase
            for delay in range(CHANNEL_TAPS):
                time = delay - PRECURSOR_CHIPS + 0.5 * phase
                taps[stream, delay] = sum(gain * _pulse(time - path_delay)
                                          for gain, path_delay in zip(gains, delays))
        norm = numpy.sqrt(numpy.sum(numpy.abs(taps[2 * antenna:2 * antenna + 2]) ** 2) / 2.0)
        taps[2 * antenna:2 * antenna + 2] /= norm
    return taps


def _received(taps, chips):
    """Convolve transmitted chips (with CHANNEL_TAPS - 1 chips of history) per stream."""
    return numpy.array([numpy.convolve(chips, taps[stream])[CHANNEL_TAPS - 1:len(chips)]
                        for stream in range(4)])


# ============================================================================
# Transmitted chips of one cell
# ============================================================================

def _qpsk(rng, count):
    return ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count)))


def _cell(rng, code_number, first_position, count, pilot_power, data_codes):
    """Chips at positions first_position onward, with unit average power.

    The pilot symbol is 1+j, as the reference of the LMS update. Every data
    code carries one QPSK symbol, parts +-1, per aligned block of 16 chips.
    """
    frame = numpy.array(codes.sequence(code_number, 0, codes.FRAME_CHIPS))
    scrambling = frame[:, 0] + 1j * frame[:, 1]
    positions = numpy.arange(first_position, first_position + count)
    code_chips = scrambling[positions % codes.FRAME_CHIPS]
    index = positions % SF
    blocks = positions // SF

    data_power = (1.0 - pilot_power) / max(len(data_codes), 1)
    baseband = numpy.full(count, math.sqrt(pilot_power / 2.0) * (1 + 1j), dtype=complex)
    symbols = {}
    first_block = blocks[0]
    block_count = blocks[-1] - first_block + 1
    walsh = numpy.array(OVSF)
    for code in data_codes:
        values = _qpsk(rng, block_count)
        for block in range(block_count):
            symbols.setdefault(first_block + block, {})[code] = (
                int(values[block].real), int(values[block].imag))
        baseband += (math.sqrt(data_power) / 2.0) * values[blocks - first_block] * walsh[code][index]
    return baseband * code_chips / math.sqrt(2.0), symbols


# ============================================================================
# Scenario
# ============================================================================

def make(seed, chips, start_pos=0, serving_code=0, neighbor_code=16, neighbor_offset=5,
         snr_db=20.0, neighbor_db=-3.0, *, neighbor_codes=(3, 6, 13), pilot_db=-7.0,
         paths=3, delay_spread=2.0, step_exp=4, nb_bank=0, initial_taps="mrc"):
    """Beats and register values of one serving cell, one neighbor and noise."""
    if start_pos % 2 or not 0 <= start_pos < codes.FRAME_CHIPS:
        raise ValueError("start position must be even and inside the frame")
    rng = numpy.random.default_rng(seed)
    history = CHANNEL_TAPS - 1
    pilot_power = 10.0 ** (pilot_db / 10.0)
    neighbor_power = 10.0 ** (neighbor_db / 10.0)
    noise_power = 10.0 ** (-snr_db / 10.0)

    # Transmitted chips
    serving_chips, serving_symbols = _cell(
        rng, serving_code, start_pos - history, chips + history, pilot_power, range(1, SF))
    nb_start = start_pos + neighbor_offset
    neighbor_chips, neighbor_symbols = _cell(
        rng, neighbor_code, nb_start - history, chips + history, pilot_power, neighbor_codes)

    # Channels, noise and quantization
    serving_channel = _channel(rng, paths, delay_spread)
    neighbor_channel = _channel(rng, paths, delay_spread)
    received = (_received(serving_channel, serving_chips)
                + math.sqrt(neighbor_power) * _received(neighbor_channel, neighbor_chips))
    noise = rng.standard_normal((2, 4, chips)) * math.sqrt(noise_power / 2.0)
    received = received + noise[0] + 1j * noise[1]
    total_power = 1.0 + neighbor_power + noise_power
    scale = SAMPLE_RMS / math.sqrt(total_power / 2.0)
    part_i = numpy.clip(numpy.round(received.real * scale), -128, 127).astype(int)
    part_q = numpy.clip(numpy.round(received.imag * scale), -128, 127).astype(int)
    beats = [pack_beat([(int(part_i[s, n]), int(part_q[s, n])) for s in range(4)])
             for n in range(chips)]

    # Neighbor taps: TRUNC(h) / 16 is the channel times one code's amplitude
    code_amplitude = scale * math.sqrt(neighbor_power) * math.sqrt(
        (1.0 - pilot_power) / len(neighbor_codes)) / 2.0 / math.sqrt(2.0)
    nb_taps = []
    for stream in range(4):
        for delay in range(CHANNEL_TAPS):
            value = REGEN_TAP_SCALE * code_amplitude * neighbor_channel[stream, delay]
            nb_taps.append((_tap(value.real), _tap(value.imag)))

    # Equalizer output gain and pilot reference. Training on the pilot alone
    # settles at the chip MMSE filter times the pilot's share of the power, so
    # the reference is raised by that share to hold the output at OUTPUT_RMS.
    gain = OUTPUT_RMS * math.sqrt(2.0)
    pilot_amp = min(int(round(OUTPUT_RMS / math.sqrt(2.0 * pilot_power))), 1023)
    eq_taps = _initial_taps(initial_taps, serving_channel, gain / scale)

    mask = 0
    for code in neighbor_codes:
        mask |= 1 << code
    nb_position = nb_start % codes.FRAME_CHIPS
    srv_x, srv_y = codes.code_state(serving_code, start_pos)
    nb_x, nb_y = codes.code_state(neighbor_code, nb_position)
    registers = {
        "STEP_EXP":    step_exp,
        "PILOT_AMP":   pilot_amp,
        "SRV_X_FRAME": codes.frame_x(serving_code),
        "SRV_X_LOAD":  srv_x,
        "SRV_Y_LOAD":  srv_y,
        "NB_X_FRAME":  codes.frame_x(neighbor_code),
        "NB_X_LOAD":   nb_x,
        "NB_Y_LOAD":   nb_y,
        "NB_POS":      nb_position,
        "NB_MASK":     mask,
        "NB_BANK":     nb_bank,
    }
    return Scenario(beats=beats, registers=registers, eq_taps=eq_taps, nb_taps=nb_taps,
                    nb_bank=nb_bank, start_pos=start_pos,
                    serving_symbols=serving_symbols, neighbor_symbols=neighbor_symbols,
                    serving_channel=serving_channel, neighbor_channel=neighbor_channel)


def _tap(value):
    return max(-32768, min(32767, int(round(value))))


def _initial_taps(kind, channel, gain):
    """64 taps: zero, a unit centre tap on stream 0, or combining matched to the channel."""
    taps = [(0, 0)] * EQ_TAPS
    if kind == "zero":
        return taps
    if kind == "center":
        taps[8] = (TAP_UNITY, 0)
        return taps
    if kind != "mrc":
        raise ValueError(f"unknown initial tap set {kind}")
    energy = numpy.sum(numpy.abs(channel) ** 2)
    for stream in range(4):
        for delay in range(CHANNEL_TAPS):
            value = TAP_UNITY * gain * numpy.conj(channel[stream, delay]) / energy
            taps[16 * stream + 8 - delay] = (_tap(value.real), _tap(value.imag))
    return taps


def symbol_error(scenario, symbols, last_chips, skip_blocks=0):
    """Error power of the soft symbols against the transmitted QPSK after a
    least-squares complex gain, relative to the symbol power."""
    received = []
    sent = []
    for block, last_chip in enumerate(last_chips):
        if block < skip_blocks:
            continue
        reference = scenario.transmitted(last_chip)
        for code, part_i, part_q in symbols[15 * block:15 * block + 15]:
            received.append(part_i + 1j * part_q)
            sent.append(complex(*reference[code]))
    received = numpy.array(received)
    sent = numpy.array(sent)
    gain = numpy.vdot(sent, received) / numpy.vdot(sent, sent)
    residual = received - gain * sent
    return float(numpy.sum(numpy.abs(residual) ** 2) / numpy.sum(numpy.abs(gain * sent) ** 2))
