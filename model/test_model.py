# Oudtshoorn-SDM reference model tests

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
import sdm_model as model
from gen_cases import LLR_SCALE, PILOT_SEED, SLIP_PENALTY, Stream


def output_lines(result, cycles):
    return {int(k): result.llr[k + model.LATENCY].copy() for k in cycles
            if k + model.LATENCY < len(result.llr)}


def beat_rows(result, cycles):
    lookup = {int(k): number for number, k in enumerate(result.control.beats["cycle"])}
    return [lookup[k] for k in cycles]


def with_apriori(cycles, cycle, symbol, bit, value):
    fields = model.llrs_from_int([cycles[cycle].in_apriori])[0]
    fields[symbol, bit] = value
    changed = list(cycles)
    changed[cycle] = cycles[cycle]._replace(in_apriori=model.llrs_to_int(fields))
    return changed


def gamma_exact(result, row):
    """True where no hypothesis of the beat's step saturates in gamma."""
    beats = result.control.beats
    trace = result.epochs[beats["epoch"][row]]
    block_sum = trace["sum"][beats["index"][row] // 2]
    return bool((block_sum.max(-1, keepdims=True) - block_sum <= 255).all())


# Arithmetic

def test_arrays_match_scalar_functions():
    print("array forms of scaling, metrics and demap equal the plain functions")
    r = np.arange(-128, 128)
    for scale in range(16):
        expected = [model.scale_component(int(value), scale) for value in r]
        assert model.scale_array(r, scale).tolist() == expected

    random = np.random.RandomState(1)
    x = random.randint(-64, 64, size=(2000, 2))
    a = random.randint(-32, 32, size=(2000, 2))
    p = random.randint(0, 2, size=(2000, 2))
    post = random.randint(0, 766, size=(2000, 4))
    metric = model.data_metric_array(x[:, 0], x[:, 1], a[:, 0], a[:, 1])
    pilot = model.pilot_metric_array(x[:, 0], x[:, 1], p[:, 0], p[:, 1])
    llr0, llr1 = model.demap_array(x[:, 0], x[:, 1], a[:, 0], a[:, 1], post)
    for n in range(len(x)):
        x_i, x_q, a0, a1 = int(x[n, 0]), int(x[n, 1]), int(a[n, 0]), int(a[n, 1])
        assert metric[n].tolist() == model.data_metric(x_i, x_q, a0, a1)
        assert pilot[n].tolist() == model.pilot_metric(x_i, x_q, int(p[n, 0]), int(p[n, 1]))
        assert (int(llr0[n]), int(llr1[n])) == model.demap_symbol(x_i, x_q, a0, a1,
                                                                 post[n].tolist())


def test_metric_ranges():
    print("data metrics stay in 0..192 and pilot metrics in -128..128")
    values = range(-64, 64, 3)
    data = [m for x_i in values for x_q in values for a in (-32, 0, 31)
            for m in model.data_metric(x_i, x_q, a, -a)]
    pilot = [m for x_i in (-64, 63) for x_q in (-64, 63) for p in (0, 1)
             for m in model.pilot_metric(x_i, x_q, p, 1 - p)]
    assert 0 <= min(data) and max(data) <= 192
    assert -128 <= min(pilot) and max(pilot) <= 128


def test_lfsr_is_maximal():
    print("pilot LFSR runs through all 65535 non-zero states")
    state = start = model.RESET_BANK.seed
    for period in range(1, 1 << 16):
        state, _ = model.lfsr_advance(state)
        if state == start:
            break
    assert period == (1 << 16) - 1


def test_packet_slots():
    print("later slot wins, other addresses and disabled slots are ignored")
    symbol = 0
    for slot, word in enumerate([model.packet_slot(LLR_SCALE, 3),
                                 model.packet_slot(SLIP_PENALTY, 0x1FF),
                                 model.packet_slot(3, 7),
                                 model.packet_slot(LLR_SCALE, 0x1A),
                                 model.packet_slot(PILOT_SEED, 0x5555, enable=False)]):
        symbol |= word << (32 * slot)
    assert model.apply_packet(model.RESET_BANK, symbol) == model.Bank(0xFF, 0xA, 0xACE1)


# Own a priori LLR

def leaky_llr(cycles, result, row, symbol, bit):
    """The LLR that a lane would give without removing its own metric."""
    cycle = int(result.control.beats["cycle"][row])
    scale = int(result.control.beats["scale"][row])
    r_i, r_q = model.symbols_from_int([cycles[cycle].in_symbol])[0][symbol].tolist()
    a0, a1 = model.llrs_from_int([cycles[cycle].in_apriori])[0][symbol].tolist()
    x_i, x_q = model.scale_component(r_i, scale), model.scale_component(r_q, scale)
    post = result.beat_post[row, symbol // model.POLARIZATION_SYMBOLS].tolist()
    own = model.data_metric(x_i, x_q, a0, a1)
    return model.demap_symbol(x_i, x_q, a0, a1, [p + m for p, m in zip(post, own)])[bit]


def test_own_apriori_does_not_move_own_llr():
    print("flipping a symbol's a priori LLR leaves its own LLR where gamma is exact")
    stream = Stream(11)
    stream.start()
    stream.frame(120, mode="zero")
    stream.idle(gen_cases.FLUSH)
    plain = stream.build()
    beat_cycles = model.simulate(plain).control.beats["cycle"]
    random = np.random.RandomState(12)
    data_symbols = [k for k in range(model.SYMBOLS) if k not in model.PILOT_SYMBOLS]

    # Give one symbol an a priori LLR, then flip its sign
    checked = moved_post = moved_leaky = 0
    for trial in range(60):
        row = int(random.randint(0, 90))
        symbol = int(random.choice(data_symbols))
        bit = trial % 2
        value = int(random.randint(4, 32))
        cycle = int(beat_cycles[row])
        base_cycles = with_apriori(plain, cycle, symbol, bit, value)
        flipped_cycles = with_apriori(plain, cycle, symbol, bit, -value)
        base = model.simulate(base_cycles)
        flipped = model.simulate(flipped_cycles)
        if not (gamma_exact(base, row) and gamma_exact(flipped, row)):
            continue
        checked += 1
        assert flipped.beat_llr[row, symbol, bit] == base.beat_llr[row, symbol, bit]
        moved_post += int((flipped.beat_post[row] != base.beat_post[row]).any())
        moved_leaky += int(leaky_llr(base_cycles, base, row, symbol, bit)
                           != leaky_llr(flipped_cycles, flipped, row, symbol, bit))
    print(f"  {checked} symbols checked, posterior moved in {moved_post}, "
          f"a lane without own-metric removal would have moved in {moved_leaky}")
    assert checked >= 40
    assert moved_post > 0 and moved_leaky > 0


# Scaling

def scale_pair(second_scale, double_symbols=False, double_apriori=False):
    stream = Stream(21)
    stream.start()
    stream.config([(LLR_SCALE, 4)])
    stream.idle(1)
    first = stream.frame(200)
    stream.config([(LLR_SCALE, second_scale)])
    stream.idle(1)
    second = stream.frame(200)
    stream.repeat(first, second)
    stream.idle(gen_cases.FLUSH)
    cycles = stream.build()

    # Keep every component within 6 bits so that doubling stays exact
    for k in first + second:
        components = np.clip(model.symbols_from_int([cycles[k].in_symbol])[0], -63, 63)
        apriori = model.llrs_from_int([cycles[k].in_apriori])[0]
        if k in second and double_symbols:
            components = 2 * components
        if k in second and double_apriori:
            apriori = np.clip(2 * apriori, -32, 31)
        cycles[k] = cycles[k]._replace(in_symbol=model.symbols_to_int(components),
                                       in_apriori=model.llrs_to_int(apriori))
    return cycles, first, second


def test_scale_acts_on_channel_values_only():
    print("LLR_SCALE 8 on r equals LLR_SCALE 4 on 2r with the a priori LLRs unscaled")
    cycles, first, second = scale_pair(8)
    scaled = model.simulate(cycles)
    doubled = model.simulate(scale_pair(4, double_symbols=True)[0])
    both = model.simulate(scale_pair(4, double_symbols=True, double_apriori=True)[0])
    assert scaled.control.beats["scale"].tolist() == [4] * 200 + [8] * 200

    assert np.array_equal(scaled.llr, doubled.llr)
    assert np.array_equal(scaled.valid, doubled.valid)
    assert np.array_equal(scaled.beat_metric, doubled.beat_metric)
    assert not np.array_equal(scaled.beat_metric, both.beat_metric)

    # Check that the second frame, with the same slips, carries stronger channel values
    rows = beat_rows(scaled, first + second)
    magnitude = np.abs(scaled.beat_llr[rows]).reshape(2, 200, -1).mean(axis=(1, 2))
    print(f"  mean |LLR| {magnitude[0]:.2f} at scale 4, {magnitude[1]:.2f} at scale 8")
    assert magnitude[1] > 1.3 * magnitude[0]


# Banks

def flight_stream(written):
    stream = Stream(31)
    stream.start()
    stream.config([(SLIP_PENALTY, 30), (LLR_SCALE, 5), (PILOT_SEED, 0x1234)])
    stream.idle(1)
    frames = [stream.frame(200, configs={120: [(SLIP_PENALTY, 12)]})]
    frames.append(stream.frame(100, configs={2: written}))
    frames.append(stream.frame(100))
    frames.append(stream.frame(120))
    stream.idle(gen_cases.FLUSH)
    return stream.build(), frames


def test_packet_after_switch_waits_for_flight():
    print("a packet just after a switch leaves the frames in flight alone and waits FLIGHT")
    cycles, frames = flight_stream([(LLR_SCALE, 9), (PILOT_SEED, 0x00FF)])
    plain_cycles, _ = flight_stream([(LLR_SCALE, 9, False)])
    written = model.simulate(cycles)
    plain = model.simulate(plain_cycles)
    beats = written.control.beats

    starts = [frame[0] for frame in frames]
    print(f"  frames start at {starts}, switches at {written.control.switches}, "
          f"deferred {written.control.deferred}")
    assert written.control.switches == [starts[0], starts[1], starts[3]]
    assert written.control.deferred == [starts[2]]

    banks = [beats["bank"][beat_rows(written, frame)] for frame in frames]
    values = [{(int(p), int(s), int(d)) for p, s, d in
               zip(*(beats[name][beat_rows(written, frame)]
                     for name in ("penalty", "scale", "seed")))} for frame in frames]
    assert [set(bank.tolist()) for bank in banks] == [{1}, {0}, {0}, {1}]
    assert values == [{(30, 5, 0x1234)}, {(12, 5, 0x1234)}, {(12, 5, 0x1234)},
                      {(12, 9, 0x00FF)}]

    # Compare outputs with a packet that writes nothing
    for frame in frames[:2]:
        mine = output_lines(written, frame)
        other = output_lines(plain, frame)
        assert all(np.array_equal(mine[k], other[k]) for k in mine)
    assert not np.array_equal(written.beat_llr[beat_rows(written, frames[3])],
                              plain.beat_llr[beat_rows(plain, frames[3])])


def test_single_register_packet_keeps_the_others():
    print("a packet that writes one register keeps the latest values of the others")
    stream = Stream(41)
    stream.start()
    stream.config([(SLIP_PENALTY, 30), (LLR_SCALE, 5), (PILOT_SEED, 0x1234)])
    stream.idle(1)
    frames = [stream.frame(200, configs={50: [(LLR_SCALE, 9)]})]
    frames.append(stream.frame(200, configs={50: [(SLIP_PENALTY, 7)]}))
    frames.append(stream.frame(50))
    stream.idle(gen_cases.FLUSH)
    result = model.simulate(stream.build())
    beats = result.control.beats

    expected = [(30, 5, 0x1234), (30, 9, 0x1234), (7, 9, 0x1234)]
    for frame, bank in zip(frames, expected):
        rows = beat_rows(result, frame)
        assert {tuple(int(beats[name][row]) for name in ("penalty", "scale", "seed"))
                for row in rows} == {bank}
        _, bits = model.pilot_bits(bank[2])
        assert tuple(beats["pilot_bits"][rows[0]]) == bits


def test_step_bank_at_frame_boundaries():
    print("a step takes the bank of its last data beat, an empty step the previous step's")
    stream = Stream(51)
    stream.start()
    first = stream.frame(200, configs={100: [(SLIP_PENALTY, 50)]})
    second = stream.frame(170, configs={100: [(SLIP_PENALTY, 5)]})
    stream.idle(3)
    third = stream.frame(40)
    stream.idle(gen_cases.FLUSH)
    result = model.simulate(stream.build())
    beats = result.control.beats
    trace = result.epochs[0]
    base = first[0]

    # Find the shared step and the empty step
    last_first = first[-1] - base
    shared = last_first // 2
    assert last_first % 2 == 0 and second[0] - base == last_first + 1
    empty = (second[-1] - base) // 2 + 1
    assert third[0] - base >= 2 * empty + 2
    print(f"  shared step {shared}, empty step {empty}")

    penalty_of = dict(zip(beats["cycle"].tolist(), beats["penalty"].tolist()))
    assert penalty_of[first[-1]] == 20 and penalty_of[second[0]] == 50
    assert trace["penalty"][shared] == 50
    assert trace["penalty"][empty] == penalty_of[second[-1]] == 50
    assert trace["penalty"][empty + 1] == penalty_of[third[0]] == 5

    # Confirm that the recursion used those penalties
    for n in (shared, empty, empty + 1):
        for pol in range(2):
            expected = model.forward_step(trace["alpha"][n - 1, pol].tolist(),
                                          trace["gamma"][n - 1, pol].tolist(),
                                          int(trace["penalty"][n]))
            assert trace["alpha"][n, pol].tolist() == expected


# Reset

def reset_stream(with_reset):
    stream = Stream(61)
    stream.start()
    stream.frame(200)
    interrupted = stream.frame(200)
    reset_at = interrupted[50]
    release = reset_at + 6
    if with_reset:
        stream.hold_reset(reset_at, 6)
        stream.rows[release + 5]["sof"] = 1
    later = stream.frame(100)
    stream.idle(gen_cases.FLUSH)
    return stream.build(), later, reset_at, release


def test_mid_frame_reset_restarts_beat_index():
    print("after a mid-frame reset, beats wait for a start of frame at r+17 and index 0")
    cycles, later, reset_at, release = reset_stream(True)
    result = model.simulate(cycles)
    beats = result.control.beats
    assert result.control.reset_edges == [0, reset_at]
    assert later[0] >= release + model.RESET_WAIT + 1

    # Take nothing between the reset and the new start of frame
    after = beats["cycle"] >= reset_at
    assert beats["cycle"][after][0] == later[0]
    assert beats["index"][after][0] == 0
    assert beats["epoch"][after][0] == 1

    # Leave four outputs unchecked, then hold llr_valid low until new outputs
    assert result.check[reset_at:reset_at + 4].tolist() == [0] * 4
    assert result.check[reset_at + 4:].all()
    assert not result.valid[reset_at:later[0] + model.LATENCY].any()
    assert result.valid[later[0] + model.LATENCY] == 1

    # Compare beats that left before the reset with an uninterrupted stream
    plain = model.simulate(reset_stream(False)[0])
    assert np.array_equal(result.llr[:reset_at], plain.llr[:reset_at])
    assert np.array_equal(result.valid[:reset_at], plain.valid[:reset_at])

    # Compare the new frame with a stream that starts there
    fresh = Stream(61)
    fresh.start()
    fresh.idle(later[0] - fresh.cycle)
    fresh.frame(100)
    fresh.idle(gen_cases.FLUSH)
    fresh_cycles = fresh.build()
    fresh_cycles[later[0]:] = cycles[later[0]:]
    alone = model.simulate(fresh_cycles)
    lines = slice(later[0] + model.LATENCY, None)
    assert np.array_equal(result.llr[lines], alone.llr[lines])
    assert np.array_equal(result.sof[lines], alone.sof[lines])


def test_reset_acceptance_window():
    print("a start of frame at r+17 is taken, beats before r+15 are not")
    stream = Stream(71)
    stream.reset(4)
    stream.idle(10)
    stream.config([(LLR_SCALE, 12)])
    stream.frame(1)
    stream.idle(model.RESET_WAIT + 1 - stream.cycle + 4)
    frame = stream.frame(30)
    stream.idle(gen_cases.FLUSH)
    result = model.simulate(stream.build())
    assert frame[0] == 4 + model.RESET_WAIT + 1
    assert result.control.beats["cycle"][0] == frame[0]
    assert set(result.control.beats["scale"].tolist()) == {model.RESET_BANK.scale}

    # Reject a start of frame where the interface leaves acceptance open
    stream = Stream(71)
    stream.reset(4)
    stream.idle(model.RESET_WAIT)
    stream.frame(10)
    with pytest.raises(ValueError):
        model.Control(stream.inputs())


def test_short_reset_is_rejected():
    print("rst_n low for fewer than four cycles is refused")
    stream = Stream(72)
    stream.reset(3)
    stream.idle(30)
    with pytest.raises(ValueError):
        model.Control(stream.inputs())


# Idle and gaps

def test_forward_metrics_settle_after_one_empty_step():
    print("two empty steps give the same forward metrics as one, for every penalty")
    random = np.random.RandomState(81)
    empty = [255] * 4
    for penalty in range(256):
        for _ in range(40):
            alpha = model.normalize(random.randint(0, 256, 4).tolist())
            gamma = model.normalize(random.randint(0, 256, 4).tolist())
            once = model.forward_step(model.forward_step(alpha, gamma, penalty), empty, penalty)
            assert model.forward_step(once, empty, penalty) == once

    # Check the same in a stream with a long idle
    stream = Stream(82)
    stream.start()
    stream.frame(60)
    stream.idle(200)
    stream.frame(20)
    stream.idle(gen_cases.FLUSH)
    result = model.simulate(stream.build())
    alpha = result.epochs[0]["alpha"]
    assert all(np.array_equal(alpha[n], alpha[31]) for n in range(31, 131))


def gap_stream(gap):
    stream = Stream(91, slip_rate=gen_cases.HEAVY_SLIPS)
    stream.start()
    frame = stream.frame(200, mode="zero", gaps={100: gap} if gap else None)
    stream.idle(gen_cases.FLUSH)
    return stream.build(), frame


def test_odd_gap_moves_llrs_not_latency():
    print("a one-cycle gap changes later LLRs and keeps every beat at LATENCY")
    cycles, frame = gap_stream(0)
    gap_cycles, gap_frame = gap_stream(1)
    plain = model.simulate(cycles)
    gapped = model.simulate(gap_cycles)

    assert np.nonzero(gapped.valid)[0].tolist() == [k + model.LATENCY for k in gap_frame]
    assert gapped.sof[gap_frame[0] + model.LATENCY] == 1
    assert gap_frame[100] == frame[100] + 1

    before = beat_rows(plain, frame[:40])
    assert np.array_equal(plain.beat_llr[before], gapped.beat_llr[before])
    later_plain = plain.beat_llr[beat_rows(plain, frame[100:])]
    later_gapped = gapped.beat_llr[beat_rows(gapped, gap_frame[100:])]
    changed = int((later_plain != later_gapped).any(axis=(1, 2)).sum())
    moved = int((plain.beat_post[beat_rows(plain, frame[100:])]
                 != gapped.beat_post[beat_rows(gapped, gap_frame[100:])]).any(axis=(1, 2)).sum())
    print(f"  posteriors of {moved} and LLRs of {changed} of 100 later beats changed")
    assert moved >= 25
    assert changed >= 5


def test_sof_on_configuration_beat_is_ignored():
    print("in_sof on a configuration beat starts no frame")
    results = []
    for sof in (0, 1):
        stream = Stream(95)
        stream.start()
        stream.frame(100, configs={41: ([(SLIP_PENALTY, 33)], sof)})
        stream.idle(gen_cases.FLUSH)
        results.append(model.simulate(stream.build()))
    for name in ("index", "pilot", "pilot_bits", "sof"):
        assert np.array_equal(results[0].control.beats[name], results[1].control.beats[name])
    assert np.array_equal(results[0].llr, results[1].llr)


# First pass

def test_first_pass_case_reaches_acquisition_and_seed(monkeypatch):
    print("first-pass LLRs move with the first acquisition steps and with the pilot seed")
    _, cycles, result = gen_cases.build_case("first_pass")
    outputs = int(result.valid.sum())

    # Shorten the acquisition of every backward pass by eight steps
    with monkeypatch.context() as patch:
        patch.setattr(model, "ACQUISITION_STEPS", model.ACQUISITION_STEPS - 8)
        shorter = model.simulate(cycles)
    moved_acquisition = int((shorter.llr != result.llr).any(axis=(1, 2)).sum())

    # Drop the seed write in slot 0 of the first packet
    first = next(k for k, cycle in enumerate(cycles) if cycle.in_valid and cycle.in_cfg)
    assert model.apply_packet(model.RESET_BANK, cycles[first].in_symbol & 0xFFFFFFFF).seed != \
        model.RESET_BANK.seed
    unseeded = list(cycles)
    unseeded[first] = cycles[first]._replace(in_symbol=cycles[first].in_symbol & ~(1 << 31))
    moved_seed = int((model.simulate(unseeded).llr != result.llr).any(axis=(1, 2)).sum())

    print(f"  of {outputs} outputs, {moved_acquisition} move with a shorter acquisition "
          f"and {moved_seed} without the seed write")
    assert moved_acquisition >= outputs // 8
    assert moved_seed >= outputs // 4


# Vector files

def test_vector_lines_round_trip():
    print("stimulus lines read back into the same inputs, and the layout is exact")
    stream = Stream(97)
    stream.start()
    stream.config([(SLIP_PENALTY, 3)])
    stream.frame(20)
    stream.idle(gen_cases.FLUSH)
    cycles = stream.build()
    stim, expect = gen_cases.render(cycles, model.simulate(cycles))
    path = pathlib.Path(__file__).resolve().parent.parent / "build" / "model"
    path.mkdir(parents=True, exist_ok=True)
    (path / "round_trip.stim").write_text(stim)
    assert model.read_stim(path / "round_trip.stim") == cycles

    lines = stim.splitlines()
    assert lines[0] == gen_cases.HEADER and lines[-1] == "8" + "0" * 225
    assert {len(line) for line in lines[1:]} == {226}
    assert {len(line) for line in expect.splitlines()[1:]} == {97}
    assert len(expect.splitlines()) == len(lines) - 1


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_cases_are_current(name):
    print(f"tests/cases/{name} matches a fresh run of the generator")
    _, cycles, result = gen_cases.build_case(name)
    stim, expect = gen_cases.render(cycles, result)
    # The bench holds 8,192 lines; the TAP run needs traffic past its last IDCODE read
    assert len(cycles) <= 5000
    assert (gen_cases.CASES_DIR / f"{name}.stim").read_text() == stim
    assert (gen_cases.CASES_DIR / f"{name}.expect").read_text() == expect
