# map_detector reference model

from collections import Counter
from dataclasses import dataclass, field

LANES = 32
SEG_LEN = 256
FIRST_USEFUL = 16
LAST_USEFUL = 239
USEFUL = LAST_USEFUL - FIRST_USEFUL + 1
OUT_DELAY = 32

SAMPLE_BITS = 7
LEVEL_BITS = 7
SHIFT_BITS = 3
BRANCH_BITS = 9
METRIC_BITS = 8
STEP_BITS = 10
LLR_D_BITS = 10
LLR_U_BITS = 10
OUT_BITS = 6
OUT_LIMIT = (1 << (OUT_BITS - 1)) - 1

# Event counts for the tests and the case generator. The model only adds to
# them, so call reset_events() before a run that you want to count.
events = Counter()


def reset_events():
    events.clear()


@dataclass(frozen=True)
class Settings:
    level_offset: int = 0x18
    output_shift: int = 0
    lane_enable: int = (1 << LANES) - 1


@dataclass
class Cycle:
    valid: bool = False
    start: bool = False
    samples_i: list = field(default_factory=lambda: [0] * LANES)
    samples_q: list = field(default_factory=lambda: [0] * LANES)
    ready: bool = True


@dataclass
class OutputSegment:
    last_cycle: int
    first_beat_cycle: int
    settings: Settings
    llr_i: list
    llr_q: list


# Width checks

def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def check_signed(value, bits, name):
    low, high = signed_range(bits)
    assert low <= value <= high, f"{name} = {value} does not fit {bits} bits signed"


def check_unsigned(value, bits, name):
    assert 0 <= value < (1 << bits), f"{name} = {value} does not fit {bits} bits unsigned"


def saturate(value, bits):
    low, high = signed_range(bits)
    return min(max(value, low), high)


def sign(value):
    return (value > 0) - (value < 0)


# Detector arithmetic

def branch_metrics(sample, level_offset):
    check_signed(sample, SAMPLE_BITS, "r")
    check_unsigned(level_offset, LEVEL_BITS, "h")
    g_plus = sample - level_offset
    g_minus = -sample - level_offset
    check_signed(g_plus, BRANCH_BITS, "g+")
    check_signed(g_minus, BRANCH_BITS, "g-")
    return g_plus, g_minus


def trellis_step(metric, g_plus, g_minus):
    check_signed(metric, METRIC_BITS, "D")
    stay = metric + g_plus
    check_signed(stay, STEP_BITS, "D + g+")
    upper = max(stay, 0)
    lower = max(metric, g_minus)
    difference = upper - lower
    check_signed(difference, STEP_BITS, "step difference")
    result = saturate(difference, METRIC_BITS)
    if result != difference:
        events["step_clamp"] += 1
    return result


def transition_llr(forward, backward, g_plus, g_minus):
    check_signed(forward, METRIC_BITS, "DA")
    check_signed(backward, METRIC_BITS, "DB")
    total = forward + backward + g_plus
    check_signed(total, LLR_D_BITS, "DA + DB + g+")
    llr = max(total, g_minus) - max(forward, backward)
    check_signed(llr, LLR_D_BITS, "L(d)")
    return llr


def info_llr(llr_d, llr_d_previous):
    magnitude = min(abs(llr_d), abs(llr_d_previous))
    llr = sign(llr_d) * sign(llr_d_previous) * magnitude
    check_signed(llr, LLR_U_BITS, "L(u)")
    return llr


def round_shift(value, shift):
    check_unsigned(shift, SHIFT_BITS, "s")
    total = value + ((1 << shift) >> 1)
    check_signed(total, LLR_U_BITS, "rounding sum")
    return total >> shift


# The range stops at -31 because the FEC's sign-and-magnitude LLRs have no +32.
def saturate_output(value):
    result = min(max(value, -OUT_LIMIT), OUT_LIMIT)
    if result != value:
        events["output_clamp"] += 1
    return result


# Passes over one lane and dimension

def forward_pass(samples, level_offset):
    """Return the forward metric stored with each symbol, DA from before its step."""
    stored = []
    metric = 0
    for sample in samples:
        stored.append(metric)
        g_plus, g_minus = branch_metrics(sample, level_offset)
        metric = trellis_step(metric, g_plus, g_minus)
    return stored


def backward_pass(samples, stored, level_offset):
    """Return L(d_k) for k = 255 down to 15, indexed by k (None below 15)."""
    llr_d = [None] * SEG_LEN
    metric = 0
    for index in range(SEG_LEN - 1, FIRST_USEFUL - 2, -1):
        g_plus, g_minus = branch_metrics(samples[index], level_offset)
        llr_d[index] = transition_llr(stored[index], metric, g_plus, g_minus)
        metric = trellis_step(metric, g_plus, g_minus)
    return llr_d


def decode_outputs(llr_d, output_shift):
    """Return the output LLRs in beat order, u_239 first."""
    outputs = []
    for index in range(LAST_USEFUL, FIRST_USEFUL - 1, -1):
        llr = info_llr(llr_d[index], llr_d[index - 1])
        outputs.append(saturate_output(round_shift(llr, output_shift)))
    return outputs


def detect_dimension(samples, level_offset, output_shift):
    assert len(samples) == SEG_LEN
    stored = forward_pass(samples, level_offset)
    llr_d = backward_pass(samples, stored, level_offset)
    return decode_outputs(llr_d, output_shift)


def detect_segment(samples_i, samples_q, settings):
    """Detect one segment given per lane lists of 256 samples.

    Returns llr_i and llr_q as 224 beats, each a list of LANES values.
    """
    check_unsigned(settings.lane_enable, LANES, "lane_enable")
    lanes = len(samples_i)
    columns_i = []
    columns_q = []
    for lane in range(lanes):
        if settings.lane_enable >> lane & 1:
            columns_i.append(detect_dimension(samples_i[lane], settings.level_offset, settings.output_shift))
            columns_q.append(detect_dimension(samples_q[lane], settings.level_offset, settings.output_shift))
        else:
            columns_i.append([0] * USEFUL)
            columns_q.append([0] * USEFUL)
    llr_i = [[columns_i[lane][beat] for lane in range(lanes)] for beat in range(USEFUL)]
    llr_q = [[columns_q[lane][beat] for lane in range(lanes)] for beat in range(USEFUL)]
    return llr_i, llr_q


# Segment framing

def run_stream(cycles, settings, updates=None):
    """Map a list of Cycle records to the output segments and framing errors.

    settings is the core's copy of the registers at cycle 0, and updates maps
    a cycle number to the copy that the core holds from that cycle on. A cycle
    with ready low stands for a core reset or the time after it, so it closes
    the segment state without a framing error. Returns the OutputSegment list and the cycles that set FRAMING_ERROR.
    """
    updates = updates or {}
    current = settings
    snapshot = None
    buffer_i = buffer_q = None
    index = None
    outputs = []
    framing_errors = []

    for number, cycle in enumerate(cycles):
        current = updates.get(number, current)

        # Close the segment state while the core is in reset or not ready
        if not cycle.ready:
            index = None
            if cycle.valid:
                events["dropped_not_ready"] += 1
            continue

        if not cycle.valid:
            continue

        # Open or reopen on a start
        if cycle.start:
            if index is not None:
                events["abandoned"] += 1
                framing_errors.append(number)
            snapshot = current
            buffer_i = [[] for _ in cycle.samples_i]
            buffer_q = [[] for _ in cycle.samples_q]
            index = 0
        elif index is None:
            events["dropped_closed"] += 1
            framing_errors.append(number)
            continue

        # Store the symbol of every lane
        for lane, sample in enumerate(cycle.samples_i):
            buffer_i[lane].append(sample)
        for lane, sample in enumerate(cycle.samples_q):
            buffer_q[lane].append(sample)
        index += 1

        # Close the segment after index 255
        if index == SEG_LEN:
            llr_i, llr_q = detect_segment(buffer_i, buffer_q, snapshot)
            outputs.append(OutputSegment(number, number + OUT_DELAY, snapshot, llr_i, llr_q))
            index = None

    return outputs, framing_errors
