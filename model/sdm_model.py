# Oudtshoorn-SDM reference model

import sys
from collections import namedtuple

import numpy as np

# Sizes
LANES = 7
SYMBOLS = 4 * LANES
POLARIZATION_SYMBOLS = 2 * LANES
PILOT_SYMBOLS = (0, POLARIZATION_SYMBOLS)
HYPOTHESES = 4
WINDOW_STEPS = 8
ACQUISITION_STEPS = 16

# Stream timing, in cycles
LATENCY = 128
RESET_WAIT = 16
RESET_MIN_LOW = 4
RESET_UNDEFINED = 4
FLIGHT = 160

# Registers
ADDR_SLIP_PENALTY = 0
ADDR_LLR_SCALE = 1
ADDR_PILOT_SEED = 2
PACKET_SLOTS = 8

Bank = namedtuple("Bank", "penalty scale seed")
RESET_BANK = Bank(penalty=20, scale=4, seed=0xACE1)

Input = namedtuple("Input", "rst_n in_valid in_sof in_cfg in_symbol in_apriori")
Output = namedtuple("Output", "check llr_valid llr_sof llr_data")


# Scalar arithmetic of lanes and smoother

def saturate(value, low, high):
    return max(low, min(high, value))


def scale_component(r, scale):
    return saturate((r * scale) >> 4, -64, 63)


def derotate(x_i, x_q, h):
    return ((x_i, x_q), (x_q, -x_i), (-x_i, -x_q), (-x_q, x_i))[h]


def data_metric(x_i, x_q, a0, a1):
    metric = []
    for h in range(HYPOTHESES):
        u, v = derotate(x_i, x_q, h)
        metric.append(abs(u + a0) + abs(v + a1))
    return metric


def pilot_metric(x_i, x_q, p0, p1):
    sigma0 = 1 - 2 * p0
    sigma1 = 1 - 2 * p1
    metric = []
    for h in range(HYPOTHESES):
        u, v = derotate(x_i, x_q, h)
        metric.append(sigma0 * u + sigma1 * v)
    return metric


def normalize(values):
    top = max(values)
    return [255 - min(255, top - value) for value in values]


def block_gamma(block_sum):
    return normalize(block_sum)


def transition_penalty(penalty):
    return [0, penalty, min(255, 2 * penalty), penalty]


def forward_step(alpha, gamma, penalty):
    """alpha of step n+1 from alpha and gamma of step n and the penalty of step n+1."""
    table = transition_penalty(penalty)
    return normalize([max(alpha[k] + gamma[k] - table[(h - k) % 4] for k in range(4))
                      for h in range(4)])


def backward_step(beta_next, gamma_next, penalty_next):
    """beta of step n from beta, gamma and penalty of step n+1."""
    table = transition_penalty(penalty_next)
    return normalize([max(beta_next[k] + gamma_next[k] - table[(k - h) % 4] for k in range(4))
                      for h in range(4)])


def posterior(alpha, gamma, beta):
    return [alpha[h] + gamma[h] + beta[h] for h in range(HYPOTHESES)]


def demap_symbol(x_i, x_q, a0, a1, post):
    """Extrinsic LLRs (bit 0, bit 1) of one data symbol, from its scaled components."""
    own = data_metric(x_i, x_q, a0, a1)
    ones0, zeros0, ones1, zeros1 = [], [], [], []
    for h in range(HYPOTHESES):
        u, v = derotate(x_i, x_q, h)
        e = post[h] - own[h]
        zeros0.append(e + abs(v + a1) + u)
        ones0.append(e + abs(v + a1) - u)
        zeros1.append(e + abs(u + a0) + v)
        ones1.append(e + abs(u + a0) - v)
    ext0 = max(zeros0) - max(ones0)
    ext1 = max(zeros1) - max(ones1)
    return saturate(ext0 >> 1, -32, 31), saturate(ext1 >> 1, -32, 31)


# Pilots and configuration

def lfsr_advance(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | bit, bit


def pilot_bits(state):
    """Advance four times for one pilot beat: X p0, X p1, Y p0, Y p1."""
    bits = []
    for _ in range(4):
        state, bit = lfsr_advance(state)
        bits.append(bit)
    return state, tuple(bits)


def packet_slot(address, data, enable=True):
    return (int(enable) << 31) | ((address & 0xF) << 24) | (data & 0xFFFF)


def apply_packet(staging, symbol):
    """Staging set after one configuration beat, given its in_symbol."""
    penalty, scale, seed = staging
    for slot in range(PACKET_SLOTS):
        word = (symbol >> (32 * slot)) & 0xFFFFFFFF
        if not word >> 31:
            continue
        address = (word >> 24) & 0xF
        data = word & 0xFFFF
        if address == ADDR_SLIP_PENALTY:
            penalty = data & 0xFF
        elif address == ADDR_LLR_SCALE:
            scale = data & 0xF
        elif address == ADDR_PILOT_SEED:
            seed = data
    return Bank(penalty, scale, seed)


# Lane arithmetic over arrays, hypothesis last

def scale_array(r, scale):
    return np.clip((r * scale) >> 4, -64, 63)


def derotate_array(x_i, x_q):
    u = np.stack([x_i, x_q, -x_i, -x_q], axis=-1)
    v = np.stack([x_q, -x_i, -x_q, x_i], axis=-1)
    return u, v


def data_metric_array(x_i, x_q, a0, a1):
    u, v = derotate_array(x_i, x_q)
    return np.abs(u + a0[..., None]) + np.abs(v + a1[..., None])


def pilot_metric_array(x_i, x_q, p0, p1):
    u, v = derotate_array(x_i, x_q)
    return (1 - 2 * p0)[..., None] * u + (1 - 2 * p1)[..., None] * v


def demap_array(x_i, x_q, a0, a1, post):
    u, v = derotate_array(x_i, x_q)
    y0 = np.abs(u + a0[..., None])
    y1 = np.abs(v + a1[..., None])
    e = post - (y0 + y1)
    ext0 = (e + y1 + u).max(-1) - (e + y1 - u).max(-1)
    ext1 = (e + y0 + v).max(-1) - (e + y0 - v).max(-1)
    return np.clip(ext0 >> 1, -32, 31), np.clip(ext1 >> 1, -32, 31)


# Port packing

def symbols_from_int(values):
    raw = b"".join(value.to_bytes(2 * SYMBOLS, "little") for value in values)
    return np.frombuffer(raw, np.int8).reshape(len(values), SYMBOLS, 2).astype(np.int64)


def symbols_to_int(components):
    """components: (SYMBOLS, 2) of I and Q."""
    raw = np.asarray(components, np.int64).astype(np.int8).tobytes()
    return int.from_bytes(raw, "little")


def llrs_from_int(values, bits=12 * SYMBOLS):
    raw = b"".join(value.to_bytes(bits // 8, "little") for value in values)
    flat = np.unpackbits(np.frombuffer(raw, np.uint8).reshape(len(values), bits // 8),
                         axis=1, bitorder="little")
    fields = flat.reshape(len(values), SYMBOLS * 2, 6).astype(np.int64) @ (1 << np.arange(6))
    fields = np.where(fields >= 32, fields - 64, fields)
    return fields.reshape(len(values), SYMBOLS, 2)


def llrs_to_int(fields):
    """fields: (SYMBOLS, 2) of 6-bit signed values, bit 0 first."""
    unsigned = (np.asarray(fields, np.int64).reshape(SYMBOLS * 2) & 0x3F).astype(np.uint8)
    flat = np.unpackbits(unsigned[:, None], axis=1, bitorder="little")[:, :6]
    return int.from_bytes(np.packbits(flat.reshape(-1), bitorder="little").tobytes(), "little")


def _as_input(cycle):
    if isinstance(cycle, dict):
        return Input(*(cycle[name] for name in Input._fields))
    return Input(*cycle)


# Ingress control

class Control:
    """Per-cycle ingress decisions for a whole stimulus."""

    BEAT_FIELDS = ("cycle", "epoch", "index", "sof", "bank", "penalty", "scale", "seed", "pilot")

    def __init__(self, cycles):
        cycles = [_as_input(cycle) for cycle in cycles]
        self.length = len(cycles)
        self.reset_edges = []
        self.release_edges = []
        self.epochs = []
        records = []
        self.switches = []
        self.deferred = []

        in_reset = False
        low_since = None
        accept_from = 0
        ambiguous = ()
        started = False
        base = 0
        staging = RESET_BANK
        banks = [RESET_BANK, RESET_BANK]
        current = 0
        packet_pending = False
        last_switch = None
        lfsr = 0
        frame_beats = 0

        for k, cycle in enumerate(cycles):

            # Track reset edges
            if not cycle.rst_n:
                if not in_reset:
                    self.reset_edges.append(k)
                    if self.epochs and self.epochs[-1][1] is None:
                        self.epochs[-1][1] = k
                    low_since = k
                in_reset = True
                started = False
                staging = RESET_BANK
                banks = [RESET_BANK, RESET_BANK]
                current = 0
                packet_pending = False
                last_switch = None
                continue
            if in_reset:
                if k - low_since < RESET_MIN_LOW:
                    raise ValueError(f"rst_n low for {k - low_since} cycles at edge {low_since}")
                in_reset = False
                self.release_edges.append(k)
                accept_from = k + RESET_WAIT + 1
                ambiguous = (k + RESET_WAIT - 1, k + RESET_WAIT)

            if not cycle.in_valid:
                continue
            if k in ambiguous and (cycle.in_cfg or cycle.in_sof):
                raise ValueError(f"beat at edge {k} falls where the interface leaves acceptance open")
            if k < accept_from:
                continue

            # Stage a configuration packet
            if cycle.in_cfg:
                staging = apply_packet(staging, cycle.in_symbol)
                packet_pending = True
                continue

            # Start a frame, switching banks when allowed
            if cycle.in_sof:
                if packet_pending and (last_switch is None or k - last_switch >= FLIGHT):
                    current = 1 - current
                    banks[current] = staging
                    last_switch = k
                    packet_pending = False
                    self.switches.append(k)
                elif packet_pending:
                    self.deferred.append(k)
                if not started:
                    started = True
                    base = k
                    self.epochs.append([k, None])
                lfsr = banks[current].seed
                frame_beats = 0
            elif not started:
                continue

            # Record the accepted data beat
            is_pilot = frame_beats % 2 == 0
            bits = (0, 0, 0, 0)
            if is_pilot:
                lfsr, bits = pilot_bits(lfsr)
            frame_beats += 1
            bank = banks[current]
            records.append((k, len(self.epochs) - 1, k - base, int(cycle.in_sof), current,
                            bank.penalty, bank.scale, bank.seed, int(is_pilot)) + bits)

        if self.epochs and self.epochs[-1][1] is None:
            self.epochs[-1][1] = self.length
        self.epochs = [tuple(epoch) for epoch in self.epochs]
        table = np.array(records, np.int64).reshape(-1, len(self.BEAT_FIELDS) + 4)
        self.beats = {name: table[:, column] for column, name in enumerate(self.BEAT_FIELDS)}
        self.beats["pilot_bits"] = table[:, len(self.BEAT_FIELDS):]


# Whole-block model

class Result:
    """Expected outputs of one stimulus, with the internal values that tests inspect."""

    def __init__(self, length):
        self.check = np.ones(length, np.int64)
        self.valid = np.zeros(length, np.int64)
        self.sof = np.zeros(length, np.int64)
        self.llr = np.zeros((length, SYMBOLS, 2), np.int64)
        self.epochs = []

    @property
    def outputs(self):
        return [Output(int(self.check[k]), int(self.valid[k]), int(self.sof[k]),
                       llrs_to_int(self.llr[k]) if self.valid[k] else 0)
                for k in range(len(self.check))]


def _smooth(beat_steps, partial, step_penalty, step_bank, steps):
    """Block metrics, forward and backward recursions and posteriors of one epoch."""
    block_sum = np.zeros((steps, 2, HYPOTHESES), np.int64)
    np.add.at(block_sum, beat_steps, partial)
    gamma = 255 - np.minimum(255, block_sum.max(-1, keepdims=True) - block_sum)

    # Run the forward recursion from step 0
    alpha = np.zeros_like(gamma)
    gamma_list = gamma.tolist()
    penalty_list = step_penalty.tolist()
    for pol in range(2):
        state = [255] * HYPOTHESES
        alpha[0, pol] = state
        for n in range(steps - 1):
            state = forward_step(state, gamma_list[n][pol], penalty_list[n + 1])
            alpha[n + 1, pol] = state

    # Run one backward pass per window that holds a data beat
    post = np.zeros_like(gamma)
    last = WINDOW_STEPS + ACQUISITION_STEPS - 1
    for window in sorted(set((beat_steps // WINDOW_STEPS).tolist())):
        first = window * WINDOW_STEPS
        for pol in range(2):
            beta = [255] * HYPOTHESES
            for n in range(first + last - 1, first - 1, -1):
                beta = backward_step(beta, gamma_list[n + 1][pol], penalty_list[n + 1])
                if n < first + WINDOW_STEPS:
                    post[n, pol] = posterior(alpha[n, pol].tolist(), gamma_list[n][pol], beta)

    return {"sum": block_sum, "gamma": gamma, "alpha": alpha, "post": post,
            "penalty": step_penalty, "bank": step_bank}


def simulate(cycles):
    """Expected port outputs and internal values for a list of per-cycle inputs."""
    cycles = [_as_input(cycle) for cycle in cycles]
    control = Control(cycles)
    length = control.length
    result = Result(length)
    result.control = control
    beats = control.beats

    # Unpack the accepted data beats
    beat_cycles = beats["cycle"]
    raw = symbols_from_int([cycles[k].in_symbol for k in beat_cycles])
    apriori = llrs_from_int([cycles[k].in_apriori for k in beat_cycles])

    # Scale and form metrics with each beat's own bank
    scale = beats["scale"][:, None]
    x_i = scale_array(raw[..., 0], scale)
    x_q = scale_array(raw[..., 1], scale)
    a0 = apriori[..., 0]
    a1 = apriori[..., 1]
    metric = data_metric_array(x_i, x_q, a0, a1)
    pilot_rows = np.nonzero(beats["pilot"])[0]
    for pol, symbol in enumerate(PILOT_SYMBOLS):
        p0 = beats["pilot_bits"][pilot_rows, 2 * pol]
        p1 = beats["pilot_bits"][pilot_rows, 2 * pol + 1]
        metric[pilot_rows, symbol] = pilot_metric_array(
            x_i[pilot_rows, symbol], x_q[pilot_rows, symbol], p0, p1)
    partial = metric.reshape(-1, 2, POLARIZATION_SYMBOLS, HYPOTHESES).sum(2)

    symbol_post = np.zeros((len(beat_cycles), 2, HYPOTHESES), np.int64)
    for number, (start, end) in enumerate(control.epochs):
        rows = np.nonzero(beats["epoch"] == number)[0]
        index = beats["index"][rows]
        beat_steps = index // 2

        # Give each step the bank of its last data beat, and an empty step the previous one's
        steps = (int(index.max()) // (2 * WINDOW_STEPS)) * WINDOW_STEPS \
            + WINDOW_STEPS + ACQUISITION_STEPS
        step_penalty = np.full(steps, -1, np.int64)
        step_bank = np.full(steps, -1, np.int64)
        step_penalty[beat_steps] = beats["penalty"][rows]
        step_bank[beat_steps] = beats["bank"][rows]
        for n in range(1, steps):
            if step_penalty[n] < 0:
                step_penalty[n] = step_penalty[n - 1]
                step_bank[n] = step_bank[n - 1]

        trace = _smooth(beat_steps, partial[rows], step_penalty, step_bank, steps)
        trace.update(start=start, end=end)
        result.epochs.append(trace)
        symbol_post[rows] = trace["post"][beat_steps]

    # Demap and clear the pilots
    post = np.repeat(symbol_post, POLARIZATION_SYMBOLS, axis=1)
    llr0, llr1 = demap_array(x_i, x_q, a0, a1, post)
    llr = np.stack([llr0, llr1], axis=-1)
    for symbol in PILOT_SYMBOLS:
        llr[pilot_rows, symbol] = 0
    result.beat_llr = llr
    result.beat_metric = metric
    result.beat_post = symbol_post

    # Place outputs at the fixed latency, dropping beats that a reset catches in flight
    reset_edges = np.array(control.reset_edges + [1 << 40], np.int64)
    next_reset = reset_edges[np.searchsorted(reset_edges, beat_cycles)]
    out_line = beat_cycles + LATENCY
    keep = (out_line < length) & (out_line < next_reset + RESET_UNDEFINED)
    result.valid[out_line[keep]] = 1
    result.sof[out_line[keep]] = beats["sof"][keep]
    result.llr[out_line[keep]] = llr[keep]

    # Leave the outputs just after each reset edge unchecked
    for edge in control.reset_edges:
        lines = slice(edge, min(length, edge + RESET_UNDEFINED))
        result.check[lines] = 0
        result.valid[lines] = 0
        result.sof[lines] = 0
        result.llr[lines] = 0
    return result


def run(cycles):
    """Per-cycle expected outputs (check, llr_valid, llr_sof, llr_data)."""
    return simulate(cycles).outputs


# Vector files

STIM_DIGITS = 226
EXPECT_DIGITS = 97


def stim_line(cycle):
    cycle = _as_input(cycle)
    value = ((cycle.rst_n & 1) << 899) | ((cycle.in_valid & 1) << 898) \
        | ((cycle.in_sof & 1) << 897) | ((cycle.in_cfg & 1) << 896) \
        | (cycle.in_symbol << 384) | cycle.in_apriori
    return format(value, f"0{STIM_DIGITS}x")


def stop_line():
    return format(1 << 903, f"0{STIM_DIGITS}x")


def expect_line(output):
    value = (output.check << 386) | (output.llr_valid << 385) | (output.llr_sof << 384) \
        | output.llr_data
    return format(value, f"0{EXPECT_DIGITS}x")


def read_stim(path):
    cycles = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 903:
                break
            cycles.append(Input((value >> 899) & 1, (value >> 898) & 1, (value >> 897) & 1,
                                (value >> 896) & 1, (value >> 384) & ((1 << 16 * SYMBOLS) - 1),
                                value & ((1 << 12 * SYMBOLS) - 1)))
    return cycles


def main(arguments):
    if len(arguments) != 1:
        print("usage: sdm_model.py NAME.stim  (writes the expected outputs to stdout)",
              file=sys.stderr)
        return 2
    print("// Expected outputs from model/sdm_model.py")
    for output in run(read_stim(arguments[0])):
        print(expect_line(output))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
