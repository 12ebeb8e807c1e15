#!/usr/bin/env python3
import io
import os
import random
import shutil
import sys
import tempfile
import traceback
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctp_model as m
from gen_cases import (COMMIT_CONFIG, FIELDS_PROGRAM, LATE_CONFIG, MASKS_CONFIG, MIRRORED_PROGRAM,
                       SWITCH_CONFIG, Events, late_program)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message="check failed"):
    if not condition:
        raise AssertionError(message)


def random_events(rng, columns, count):
    events = Events(rng, columns)
    shapes = [events.dense, events.clusters, events.plateau, events.saturated,
              events.noise, events.empty, events.mixed]
    return [shapes[k % len(shapes)]() for k in range(count)]


def mismatches(program, event_list, columns, reference=m.direct_default):
    count = 0
    for towers in event_list:
        if m.run_array(towers, program, columns) != reference(towers, columns):
            count += 1
    return count


def rotate(towers, columns):
    size = m.sizes(columns)
    rotated = [None] * size.grid_towers
    for i, tower in enumerate(towers):
        x, y = i % size.grid_columns, i // size.grid_columns
        rotated[size.index(size.grid_columns - 1 - x, size.grid_rows - 1 - y)] = tower
    return rotated


def direct_mirrored(towers, columns):
    results = m.direct_default(rotate(towers, columns), columns)
    return results[::-1]


def single(columns, points):
    size = m.sizes(columns)
    towers = [(0, 0)] * size.grid_towers
    for (x, y), tower in points.items():
        towers[size.index(x, y)] = tower
    return towers


# program rules

@test
def program_rules():
    for program in (m.DEFAULT_PROGRAM, MIRRORED_PROGRAM, FIELDS_PROGRAM, late_program(0), late_program(1)):
        check(m.program_problems(program) == [], str(m.program_problems(program)))
    early_read = m.pad_program([m.encode(a_sel=m.SEL_R2, b_sel=m.SEL_R1, dst=2, wr=1)] + list(m.DEFAULT_PROGRAM[:10]))
    check(m.program_problems(early_read) == ["step 1 reads R2 before the program writes it"])
    early_o = m.pad_program([m.encode(a_sel=m.SEL_N, out=m.OUT_PASS)] + list(m.DEFAULT_PROGRAM[:10]))
    check(m.program_problems(early_o) == ["step 1 reads a neighbour's O before the program writes O"])
    early_f = m.pad_program([m.encode(b_sel=m.SEL_R0, flag_op=m.FLAG_F_AND)] + list(m.DEFAULT_PROGRAM[:10]))
    check(m.program_problems(early_f) == ["step 1 reads F before the program writes it"])
    check("the code reads G, which the program never writes" in m.program_problems(m.DEFAULT_PROGRAM[1:]))


@test
def step_16_write_of_r0_and_r1_has_no_effect():
    # a tile's events run on the state of its previous event, as at full rate
    rng = random.Random(16)
    events = random_events(rng, m.COLUMNS, 60)
    for register in (0, 1):
        state = m.zero_state(m.COLUMNS)
        for towers in events:
            carried = m.run_array(towers, late_program(register), m.COLUMNS, state)
            check(carried == m.run_array(towers, late_program(register), m.COLUMNS))
            check(carried == m.run_array(towers, m.DEFAULT_PROGRAM, m.COLUMNS))


@test
def switch_case_shows_a_mixed_step_1():
    # an event that ran step 1 of the old program and steps 2 to 16 of the new one must
    # give a record that differs from the new configuration's
    directory, _ = read_case("switch", CASES)
    events = m.read_hex(os.path.join(directory, "events.hex"))
    configs = (m.DEFAULT_CONFIG, COMMIT_CONFIG, SWITCH_CONFIG, LATE_CONFIG)
    for old in configs:
        for new in configs:
            if old is new or LATE_CONFIG not in (old, new):
                continue
            mixed = m.Config(
                tiles=tuple(m.TileConfig((o.program[0],) + n.program[1:], n.seed_threshold,
                                         n.isolation_threshold) for o, n in zip(old.tiles, new.tiles)),
                tower_mask=new.tower_mask, accept_enable=new.accept_enable)
            differ = sum(m.process_vector(v, k, mixed, m.COLUMNS) != m.process_vector(v, k, new, m.COLUMNS)
                         for k, v in enumerate(events))
            check(differ > 0.5 * len(events), f"only {differ} records show the mixture")


# sizes

@test
def widths_follow_the_rules():
    expected = {6: 128, 7: 160, 8: 160, 9: 192, 10: 224}
    for columns, record_w in expected.items():
        check(m.sizes(columns).record_w == record_w, f"{columns} columns: {m.sizes(columns).record_w}")
    size = m.sizes(10)
    check((size.position_w, size.total_w, size.record_w, size.buffer_w, size.words) == (6, 15, 224, 224, 7))
    size = m.sizes(8)
    check((size.position_w, size.total_w, size.event_w, size.beat_w, size.code_beat_w,
           size.result_beat_w, size.words, size.ring_w) == (5, 14, 960, 240, 104, 40, 6, 1238))
    check(m.sizes(6).words == 5 and m.sizes(7).words == 5 and m.sizes(9).words == 7)
    check(m.sizes(7).buffer_w == m.sizes(7).record_w == 160)
    for bad in (5, 11):
        try:
            m.sizes(bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} columns accepted")


@test
def largest_total_fits():
    for columns in range(6, 11):
        size = m.sizes(columns)
        towers = [(255, 255)] * size.grid_towers
        record = m.process_event(towers, 0, m.DEFAULT_CONFIG, columns)
        check(m.unpack_record(record, columns)[1] == size.towers * 510)


# microprogram machine

@test
def default_program_fits():
    check(len(m.DEFAULT_PROGRAM) == m.STEPS)
    check(sum(1 for word in m.DEFAULT_PROGRAM if word) == 10)
    check(len(MIRRORED_PROGRAM) == m.STEPS)
    try:
        m.pad_program([0x7948] * 17)
    except ValueError:
        return
    raise AssertionError("17-step program accepted")


@test
def instruction_fields():
    for word in (0x7948, 0x0BA1, 0x13AA, 0x33F7, 0xF23C, 0x93FB, 0xC006, 0x33EB, 0x33FB):
        check(m.decode(word).word() == word)
    ins = m.decode(0x7948)
    check((ins.a_sel, ins.b_sel, ins.dst, ins.wr, ins.c_reg, ins.flag_op, ins.cmp_gt, ins.out)
          == (0, 1, 1, 1, 0, 3, 1, 1))
    ins = m.decode(0xC006)
    check((ins.a_sel, ins.out, ins.wr, ins.flag_op) == (6, 3, 0, 0))


@test
def default_program_matches_direct_reference():
    rng = random.Random(11)
    for columns in range(6, 11):
        event_list = random_events(rng, columns, 700)
        bad = mismatches(m.DEFAULT_PROGRAM, event_list, columns)
        check(bad == 0, f"{columns} columns: {bad} of {len(event_list)} events differ")
        for n, towers in enumerate(event_list[:150]):
            check(m.process_event(towers, n, m.DEFAULT_CONFIG, columns)
                  == m.direct_record(towers, n, m.DEFAULT_CONFIG, columns))


@test
def plateaus_and_ties_match():
    rng = random.Random(12)
    for columns in (6, 8, 10):
        events = Events(rng, columns)
        event_list = [events.plateau() for _ in range(300)]
        levels = []
        for _ in range(200):
            towers = [(rng.choice((0, 40, 80)), 0) for _ in range(m.sizes(columns).grid_towers)]
            levels.append(towers)
        check(mismatches(m.DEFAULT_PROGRAM, event_list + levels, columns) == 0)


@test
def saturation_matches():
    rng = random.Random(13)
    for columns in (6, 8, 10):
        events = Events(rng, columns)
        event_list = [events.saturated() for _ in range(300)]
        check(mismatches(m.DEFAULT_PROGRAM, event_list, columns) == 0)
        saturated = sum(1 for towers in event_list
                        for c, _, _, _ in m.direct_default(towers, columns) if c == m.ET_MAX)
        check(saturated > 100, "too few saturated clusters to mean anything")


@test
def mirrored_program_matches_its_reference():
    rng = random.Random(14)
    for columns in (6, 8, 10):
        event_list = random_events(rng, columns, 300)
        check(mismatches(MIRRORED_PROGRAM, event_list, columns, direct_mirrored) == 0)


@test
def fields_program_uses_every_field():
    words = [m.decode(word) for word in FIELDS_PROGRAM]
    check(len(FIELDS_PROGRAM) == m.STEPS and all(FIELDS_PROGRAM))
    check({w.a_sel for w in words} | {w.b_sel for w in words} == set(range(8)))
    check({w.dst for w in words if w.wr} == set(range(4)))
    check({w.c_reg for w in words if w.flag_op} == set(range(4)))
    check({w.c_reg for w in words if w.out == m.OUT_REG} == {2, 3})
    check({w.flag_op for w in words} == set(range(4)) and {w.cmp_gt for w in words} == {0, 1})
    check({w.out for w in words} == set(range(4)))
    check({w.c_reg for w in words if w.flag_op == m.FLAG_G_LOAD} - {0, 1} != set())

    # a pass of a register after step 1, and a pass in every direction
    check(any(w.out == m.OUT_PASS and w.a_sel < 4 for w in words[1:]))
    check({w.a_sel for w in words if w.out == m.OUT_PASS} >= {m.SEL_N, m.SEL_E, m.SEL_S, m.SEL_W})

    # R0 written by the program and read two or more steps after its last write, and no step-16 write to R0 or R1
    late = []
    for step, word in enumerate(words):
        written = [s for s in range(step) if words[s].wr and words[s].dst == 0]
        if written and step - written[-1] >= 2 and (0 in (word.a_sel, word.b_sel) or word.c_reg == 0):
            late.append(step)
    check(late, "R0 never read late")
    check(not (words[-1].wr and words[-1].dst < 2))


@test
def programs_do_not_depend_on_the_previous_event():
    rng = random.Random(15)
    for program in (m.DEFAULT_PROGRAM, MIRRORED_PROGRAM, FIELDS_PROGRAM):
        for columns in (6, 8, 10):
            for towers in random_events(rng, columns, 100):
                state = m.random_state(rng, columns)
                check(m.run_array(towers, program, columns, state)
                      == m.run_array(towers, program, columns))


@test
def events_in_turn_on_one_tile():
    rng = random.Random(20)
    for program in (m.DEFAULT_PROGRAM, MIRRORED_PROGRAM, FIELDS_PROGRAM):
        state = m.random_state(rng, 8)
        for towers in random_events(rng, 8, 60):
            check(m.run_array(towers, program, 8, state) == m.run_array(towers, program, 8))


@test
def read_before_write_is_caught():
    # R2 is read at step 2 before any write, so the result carries over from the last event
    broken = list(m.DEFAULT_PROGRAM)
    broken[1] = m.encode(a_sel=m.SEL_R2, b_sel=m.SEL_N, dst=2, wr=1, c_reg=1, flag_op=1)
    rng = random.Random(16)
    towers = random_events(rng, 8, 1)[0]
    differ = sum(m.run_array(towers, broken, 8, m.random_state(rng, 8))
                 != m.run_array(towers, broken, 8) for _ in range(20))
    check(differ > 0)


@test
def broken_programs_are_caught():
    rng = random.Random(17)
    event_list = random_events(rng, 8, 400)
    corruptions = {
        "step 2 compare strict": (1, 0x0BA1 | 1 << 13),
        "step 4 compare loose": (3, 0x33F7 & ~(1 << 13)),
        "step 8 dropped": (7, 0x0000),
        "step 10 dropped": (9, 0x0000),
        "step 7 output hold": (6, 0x93FB & 0x3FFF),
    }
    for name, (step, word) in corruptions.items():
        broken = list(m.DEFAULT_PROGRAM)
        broken[step] = word
        check(mismatches(broken, event_list, 8) > 0, f"{name} not caught")


@test
def operands_are_read_before_writes():
    columns = 8
    size = m.sizes(columns)
    towers = single(columns, {(3, 2): (7, 5), (3, 3): (2, 1)})
    state = m.zero_state(columns)
    m.load(state, towers, columns)
    i = size.index(3, 2)

    # R0 = R0 + R1 and F = R0 >= R1 read the loaded R0
    m.execute(state, m.encode(a_sel=0, b_sel=1, dst=0, wr=1, c_reg=0, flag_op=1, cmp_gt=1,
                              out=m.OUT_REG), columns)
    check(state.r[0][i] == 12 and state.f[i] == 1 and state.o[i] == 7)

    # the element to the south reads the old O of its north neighbour
    m.execute(state, m.encode(a_sel=m.SEL_N, out=m.OUT_PASS), columns)
    check(state.o[i] == 2 and state.o[size.index(3, 3)] == 0)
    check(state.o[size.index(3, 1)] == 7)


@test
def saturation_at_1023():
    columns = 8
    size = m.sizes(columns)
    state = m.zero_state(columns)
    m.load(state, [(255, 255)] * size.grid_towers, columns)
    program = [m.encode(a_sel=0, b_sel=1, dst=2, wr=1)]
    program += [m.encode(a_sel=2, b_sel=2, dst=2, wr=1)] * 3
    for word in program:
        m.execute(state, word, columns)
    check(all(state.r[2][i] == m.ET_MAX for i in size.region_indices()))


@test
def halo_obeys_a_sel_and_out_only():
    columns = 8
    size = m.sizes(columns)
    towers = [(i % 200, 3) for i in range(size.grid_towers)]
    state = m.zero_state(columns)
    m.load(state, towers, columns)
    table, elements, halo = m.neighbours(columns)
    corner = size.index(0, 0)
    top = size.index(4, 5)
    west = size.index(0, 2)

    # sum and reg load ET whatever the operands
    for out in (m.OUT_SUM, m.OUT_REG):
        state.o = [0] * size.grid_towers
        m.execute(state, m.encode(a_sel=m.SEL_N, b_sel=m.SEL_E, c_reg=3, out=out), columns)
        check(all(state.o[i] == towers[i][0] + 3 for i in halo))

    # pass with a register loads ET, pass with a direction the neighbour's O
    state.o = list(range(100, 100 + size.grid_towers))
    m.execute(state, m.encode(a_sel=m.SEL_R2, out=m.OUT_PASS), columns)
    check(state.o[corner] == towers[corner][0] + 3)
    state.o = list(range(100, 100 + size.grid_towers))
    m.execute(state, m.encode(a_sel=m.SEL_N, out=m.OUT_PASS), columns)
    check(state.o[top] == 0, "outside the grid reads 0")
    check(state.o[corner] == 100 + size.index(0, 1))
    check(state.o[west] == 100 + size.index(0, 3))

    # hold, and no register or flag of a halo position changes
    before = list(state.o)
    m.execute(state, m.encode(a_sel=m.SEL_N, b_sel=m.SEL_E, dst=3, wr=1, flag_op=3), columns)
    check(state.o == before)
    check(all(state.r[3][i] == 0 and state.g[i] == 0 for i in halo))


@test
def load_writes_only_r0_r1_and_et():
    columns = 8
    rng = random.Random(18)
    state = m.random_state(rng, columns)
    r2, o, f = list(state.r[2]), list(state.o), list(state.f)
    towers = random_events(rng, columns, 1)[0]
    m.load(state, towers, columns)
    check(state.r[2] == r2 and state.o == o and state.f == f)
    i = m.sizes(columns).index(5, 3)
    check((state.r[0][i], state.r[1][i]) == towers[i])


# review cases

@test
def halo_tower_et_blocks_false_candidate():
    columns = 8
    towers = single(columns, {(3, 4): (50, 0), (3, 5): (30, 30)})
    results = m.run_array(towers, m.DEFAULT_PROGRAM, columns)
    position = m.sizes(columns).position(3, 4)
    check(results[position][2] == 0, "element taken as a local maximum")
    record = m.process_event(towers, 0, m.DEFAULT_CONFIG, columns)
    candidates, total, tag, padding = m.unpack_record(record, columns)
    check(all(code == 0 for code, _ in candidates), "false candidate in the record")
    check([p for _, p in candidates] == list(range(8)))
    check((total, tag, padding) == (50, 0, 0))

    # with only the halo EM seen, the element would have won
    em_only = single(columns, {(3, 4): (50, 0), (3, 5): (30, 0)})
    check(m.run_array(em_only, m.DEFAULT_PROGRAM, columns)[position][2] == 1)


@test
def equal_et_at_positions_1_and_33():
    columns = 10
    size = m.sizes(columns)
    check(size.position(2, 1) == 1 and size.position(4, 4) == 33)
    towers = single(columns, {(2, 1): (120, 80), (4, 4): (80, 120)})
    for n in range(4):
        record = m.process_event(towers, n, m.DEFAULT_CONFIG, columns)
        candidates, total, tag, padding = m.unpack_record(record, columns)
        check(candidates[0] == (200 | 1 << 10 | 1 << 11, 1), f"rank 0 {candidates[0]}")
        check(candidates[1] == (200 | 1 << 10 | 2 << 11, 33), f"rank 1 {candidates[1]}")
        check([p for _, p in candidates[2:]] == [0] + list(range(2, 9)))
        check((total, tag, padding) == (400, n, 0))
        check(record < 1 << size.record_used_w and size.record_used_w == 207)


@test
def total_et_outside_cluster_windows():
    columns = 8
    towers = single(columns, {(1, 2): (35, 25), (2, 2): (45, 55)})
    record = m.process_event(towers, 0, m.DEFAULT_CONFIG, columns)
    candidates, total, tag, padding = m.unpack_record(record, columns)
    check(total == 160, f"total {total}")
    check(candidates[0] == (100 | 2 << 11, 9) and candidates[1] == (0, 0))
    check(sum(code & m.ET_MAX for code, _ in candidates) == 100)


# codes, records and ports

@test
def code_fields():
    check(m.tower_code(9, 0, 1, 1, 10, 40) == 0)
    check(m.tower_code(10, 40, 1, 1, 10, 40) == 10 | 1 << 10 | 1 << 11)
    check(m.tower_code(10, 41, 1, 0, 10, 40) == 10 | 2 << 11)
    check(m.tower_code(1023, 0, 1, 1, 10, 40) == 1023 | 1 << 10 | 3 << 11)
    check(m.tower_code(500, 0, 0, 1, 10, 40) == 0)


@test
def sort_ties_to_lower_position():
    codes = [0] * 32
    codes[20] = codes[5] = 300
    codes[31] = 301
    codes[2] = 12 | 1 << 10
    ranked = m.sort_codes(codes, 8)
    check([p for _, p in ranked] == [31, 5, 20, 2, 0, 1, 3, 4])


@test
def record_layout_at_8_columns():
    candidates = [((r * 37 + 1) & 0x1FFF, r + 3) for r in range(8)]
    record = m.pack_record(candidates, 12345, 2, 8)
    for r, (code, position) in enumerate(candidates):
        check(record >> (18 * r) & 0x1FFF == code)
        check(record >> (18 * r + 13) & 0x1F == position)
    check(record >> 144 & 0x3FFF == 12345 and record >> 158 == 2)
    check(m.unpack_record(record, 8) == (candidates, 12345, 2, 0))
    beats = m.result_beats(record, 8)
    check(sum(b << (40 * k) for k, b in enumerate(beats)) == record)
    words = m.buffer_words(record, 4095, 8)
    check(len(words) == 6 and sum(w << (32 * k) for k, w in enumerate(words)) == record | 4095 << 180)
    words = m.buffer_words(m.pack_record(candidates[:7], 12345, 2, 7), 4097, 7)
    check(len(words) == 5 and words[4] >> 20 == 1 and words[4] & 0xFFFFF == 12345 >> 2 | 2 << 12)
    check(m.buffer_address(4095) == 255 and m.buffer_address(256) == 0)


@test
def readout_words():
    records = {7: (1 << 142) - 1, 300: 0x1678_9ABC_DEF0_0000_0001_2345_6789_ABCD_EF01}
    words = m.readout(records, [300, 7, 300], 7)
    check(len(words) == 15)
    check([last for _, last in words] == [0, 0, 0, 0, 1] * 3)
    check(words[0] == (0xABCDEF01, 0) and words[4] == (0x12C01678, 1))
    check(words[5:9] == [(0xFFFFFFFF, 0)] * 4 and words[9] == (0x00703FFF, 1))
    check(words[10:] == words[:5])
    words = m.readout({1: 1}, [1], 10)
    check(len(words) == 7 and words[6] == (1 << 20, 1) and words[0] == (1, 0))


@test
def event_vector_and_beats():
    columns = 8
    towers = [(i, 255 - i) for i in range(60)]
    vector = m.event_vector(towers, columns)
    check(vector >> (16 * 17) & 0xFF == 17 and vector >> (16 * 17 + 8) & 0xFF == 238)
    check(m.event_towers(vector, columns) == towers)
    beats = m.event_beats(vector, columns)
    check(beats[2] & 0xFF == 30, "beat 2 starts at tower 30")
    check(beats[3] >> (16 * 14) & 0xFF == 59)


@test
def code_beats_by_row():
    codes = list(range(100, 132))
    beats = m.code_beats(codes, 8)
    check(beats[0] & 0x1FFF == 100 and beats[1] >> 13 & 0x1FFF == 109)
    check(beats[3] >> (13 * 7) == 131 and all(b >> 104 == 0 for b in beats))


@test
def tags_and_tiles_follow_event_number():
    columns = 8
    tiles = tuple(m.TileConfig(m.DEFAULT_PROGRAM, seed, 40) for seed in (10, 100, 200, 300))
    config = m.Config(tiles)
    towers = single(columns, {(4, 2): (100, 50)})
    for n in range(8):
        candidates, _, tag, _ = m.unpack_record(m.process_event(towers, n, config, columns), columns)
        check(tag == n % 4)
        check((candidates[0][0] != 0) == (n % 4 in (0, 1)), f"event {n}")
    check(m.unpack_record(m.process_event(towers, 4097, config, columns), columns)[2] == 1)


@test
def masked_towers_enter_as_zero():
    columns = 8
    size = m.sizes(columns)
    towers = single(columns, {(4, 2): (100, 50), (4, 3): (200, 0), (0, 2): (255, 255)})
    config = m.Config(tower_mask=1 << size.index(4, 3) | 1 << size.index(0, 2))
    candidates, total, _, _ = m.unpack_record(m.process_event(towers, 0, config, columns), columns)
    check(total == 150 and candidates[0] == (150 | 1 << 10 | 1 << 11, size.position(4, 2)))
    candidates, total, _, _ = m.unpack_record(m.process_event(towers, 0, m.DEFAULT_CONFIG, columns), columns)
    check(total == 350 and candidates[0][1] == size.position(4, 3))


# ring

@test
def ring_places_at_8_columns():
    ring = m.pack_ring(m.DEFAULT_CONFIG, columns=8)
    check(ring >> 1237 == 1, "accept_enable at place 1237")
    check(ring >> 1177 & ((1 << 60) - 1) == 0)
    for base in (901, 625, 349, 73):
        check(ring >> base & 0xFFFF == 0x7948)
        check(ring >> (base + 16 * 9) & 0xFFFF == 0x33FB)
        check(ring >> (base + 256) & 0x3FF == 10 and ring >> (base + 266) & 0x3FF == 40)
    check(ring & ((1 << 73) - 1) == 0)
    check([name for name, _, _ in m.ring_layout(8)]
          == ["status", "tile3", "tile2", "tile1", "tile0", "top"])
    bits = m.ring_shift_order(ring, 8)
    check(len(bits) == 1238 and bits[-1] == 1 and bits[901:905] == [0, 0, 0, 1])

    config = m.Config(tiles=(m.TileConfig(seed_threshold=1),) + (m.TileConfig(),) * 3,
                      tower_mask=1 << 59)
    ring = m.pack_ring(config, m.Status(switch_event=5, queue_drops=0xFFFF), 8)
    check(ring >> (901 + 256) & 0x3FF == 1 and ring >> (625 + 256) & 0x3FF == 10)
    check(ring >> 1236 & 1 == 1 and ring >> 1 & 0xFFF == 5 and ring >> 57 & 0xFFFF == 0xFFFF)


@test
def ring_round_trip():
    rng = random.Random(19)
    for columns in range(6, 11):
        size = m.sizes(columns)
        for _ in range(20):
            tiles = tuple(m.TileConfig(tuple(rng.randrange(1 << 16) for _ in range(16)),
                                       rng.randrange(1024), rng.randrange(1024)) for _ in range(4))
            config = m.Config(tiles, rng.randrange(1 << size.grid_towers), rng.randrange(2))
            status = m.Status(0, rng.randrange(4096), rng.randrange(4096), rng.randrange(1 << 16),
                              rng.randrange(1 << 16), rng.randrange(1 << 16))
            ring = m.pack_ring(config, status, columns)
            check(ring >> size.ring_w == 0)
            check(m.unpack_ring(ring, columns) == (config, status))


@test
def command_line():
    output = io.StringIO()
    with redirect_stdout(output):
        m.main(["--columns", "10", "widths"])
    check("record_w 224" in output.getvalue() and "ring_w 1250" in output.getvalue())


# committed cases

def read_case(name, root):
    directory = os.path.join(root, name)
    meta = {}
    for path in os.listdir(directory):
        with open(os.path.join(directory, path)) as handle:
            first = handle.readline().rstrip("\n")
        check(first == "// generated by model/gen_cases.py; do not edit", f"{name}/{path}: header")
    with open(os.path.join(directory, "meta.txt")) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            key, _, value = line.rstrip("\n").partition(" ")
            meta[key] = value
    return directory, meta


def other_records(name, directory, events, label, config):
    ring = m.read_hex(os.path.join(directory, f"ring_{label}.hex"))
    check(len(ring) == 1)
    decoded, status = m.unpack_ring(ring[0], m.COLUMNS)
    check(decoded == config and status == m.Status())
    records = m.read_hex(os.path.join(directory, f"records_{label}.hex"))
    check(len(records) == len(events))
    for n, (vector, record) in enumerate(zip(events, records)):
        check(m.process_vector(vector, n, decoded, m.COLUMNS) == record, f"{name} event {n}, {label.upper()}")
    return records


def case_files(name, config_b=None, minimum=1, root=CASES, config_c=None, config_d=None):
    columns = m.COLUMNS
    size = m.sizes(columns)
    directory, meta = read_case(name, root)
    events = m.read_hex(os.path.join(directory, "events.hex"))
    records_a = m.read_hex(os.path.join(directory, "records_a.hex"))
    check(int(meta["events"]) == len(events) == len(records_a) >= minimum,
          f"{name}: {len(events)} events, {len(records_a)} records")
    check(all(v >> size.event_w == 0 for v in events) and all(r >> size.record_w == 0 for r in records_a))
    for n, (vector, record) in enumerate(zip(events, records_a)):
        towers = m.event_towers(vector, columns)
        check(m.direct_record(towers, n, m.DEFAULT_CONFIG, columns) == record, f"{name} event {n}, A")
    if config_c is None:
        check(not os.path.exists(os.path.join(directory, "records_c.hex")))
    if config_b is None:
        check(not os.path.exists(os.path.join(directory, "records_b.hex")))
        return events, records_a, None

    ring_a = m.read_hex(os.path.join(directory, "ring_a.hex"))
    check(len(ring_a) == 1)
    check(m.unpack_ring(ring_a[0], columns) == (m.DEFAULT_CONFIG, m.Status()))
    records_b = other_records(name, directory, events, "b", config_b)
    if config_d is not None:
        return (events, records_a, records_b, other_records(name, directory, events, "c", config_c),
                other_records(name, directory, events, "d", config_d))
    if config_c is not None:
        return events, records_a, records_b, other_records(name, directory, events, "c", config_c)
    return events, records_a, records_b


@test
def case_workload():
    case_files("workload", minimum=600)


@test
def case_halo():
    events, records, _ = case_files("halo")
    dr1 = m.event_vector(single(m.COLUMNS, {(3, 4): (50, 0), (3, 5): (30, 30)}), m.COLUMNS)
    check(dr1 in events, "review halo event missing")
    n = events.index(dr1)
    check(all(code == 0 for code, _ in m.unpack_record(records[n], m.COLUMNS)[0]))


@test
def case_outside():
    events, records, _ = case_files("outside")
    dr5 = m.event_vector(single(m.COLUMNS, {(1, 2): (35, 25), (2, 2): (45, 55)}), m.COLUMNS)
    check(events[0] == dr5 and m.unpack_record(records[0], m.COLUMNS)[1] == 160)


@test
def case_saturate():
    events, records, _ = case_files("saturate")
    check(events[0] == m.event_vector([(255, 255)] * m.sizes(m.COLUMNS).grid_towers, m.COLUMNS))
    kinds = {code >> 11 for r in records for code, _ in m.unpack_record(r, m.COLUMNS)[0]}
    check(kinds == {0, 1, 2, 3}, f"types seen {kinds}")


@test
def case_edges():
    case_files("edges")


@test
def case_commit():
    events, records_a, records_b = case_files("commit", COMMIT_CONFIG, minimum=300)
    differ = sum(a != b for a, b in zip(records_a, records_b))
    check(differ > 0.8 * len(events), f"only {differ} records differ")


@test
def case_masks():
    events, records_a, records_b = case_files("masks", MASKS_CONFIG)
    check(sum(a != b for a, b in zip(records_a, records_b)) > len(events) // 2)


@test
def case_switch():
    events, records_a, records_b, records_c, records_d = case_files(
        "switch", COMMIT_CONFIG, minimum=500, config_c=SWITCH_CONFIG, config_d=LATE_CONFIG)
    every = (records_a, records_b, records_c, records_d)
    for i, first in enumerate(every):
        for second in every[i + 1:]:
            differ = sum(x != y for x, y in zip(first, second))
            check(differ > 0.9 * len(events), f"only {differ} records differ")

    # every tile of C has candidates whose Et has bit 8 set and meets its seed threshold
    # above 256, and isolated and not isolated ones
    for tile in range(4):
        seed = SWITCH_CONFIG.tiles[tile].seed_threshold
        codes = [code for n, record in enumerate(records_c) if n % 4 == tile
                 for code, _ in m.unpack_record(record, m.COLUMNS)[0] if code]
        check(seed > 256 and sum(seed <= code & m.ET_MAX < 512 for code in codes) >= 20, f"tile {tile}")
        check({code >> 10 & 1 for code in codes} == {0, 1}, f"tile {tile}")

    # equal Et on neighbouring candidates under every configuration
    for records in (records_a, records_b, records_c):
        ties = sum(len({code & m.ET_MAX for code, _ in m.unpack_record(r, m.COLUMNS)[0] if code})
                   < len([code for code, _ in m.unpack_record(r, m.COLUMNS)[0] if code]) for r in records)
        check(ties > 20, f"{ties} records with ties")


@test
def corrupted_case_is_caught():
    with tempfile.TemporaryDirectory() as root:
        shutil.copytree(os.path.join(CASES, "commit"), os.path.join(root, "commit"))
        case_files("commit", COMMIT_CONFIG, root=root)
        path = os.path.join(root, "commit", "records_b.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[200] = lines[200][:-2] + ("1" if lines[200][-2] == "0" else "0") + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        try:
            case_files("commit", COMMIT_CONFIG, root=root)
        except AssertionError as error:
            check("event 199, B" in str(error), str(error))
        else:
            raise AssertionError("flipped record bit not seen")

        with open(path, "w") as handle:
            handle.writelines(lines[:100] + ["xyz\n"] + lines[100:])
        try:
            m.read_hex(path)
        except ValueError:
            pass
        else:
            raise AssertionError("unparsed line read")

        os.remove(path)
        try:
            case_files("commit", COMMIT_CONFIG, root=root)
        except FileNotFoundError:
            pass
        else:
            raise AssertionError("missing file not seen")

        # a flipped bit in the records of configuration C
        shutil.copytree(os.path.join(CASES, "switch"), os.path.join(root, "switch"))
        path = os.path.join(root, "switch", "records_c.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[300] = lines[300][:-2] + ("1" if lines[300][-2] == "0" else "0") + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        try:
            case_files("switch", COMMIT_CONFIG, root=root, config_c=SWITCH_CONFIG)
        except AssertionError as error:
            check("switch event 299, C" in str(error), str(error))
        else:
            raise AssertionError("flipped record bit of C not seen")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = traceback.format_exception_only(type(error), error)[-1].strip()
            print(f"FAIL {function.__name__}: {detail}")
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
