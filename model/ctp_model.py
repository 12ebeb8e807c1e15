#!/usr/bin/env python3
import argparse
import os
import re
import sys
from dataclasses import dataclass

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ctp_pkg.sv")


def package_columns(path=PACKAGE):
    with open(path) as package:
        found = re.search(r"`define\s+CTP_COLUMNS\s+(\d+)", package.read())
    if not found:
        raise SystemExit(f"no CTP_COLUMNS default in {path}")
    return int(found.group(1))


COLUMNS = package_columns()

ROWS = 4
BEATS = 4
TOWER_W = 16
ET_W = 10
ET_MAX = (1 << ET_W) - 1
CODE_W = 13
TAG_W = 2
STEPS = 16
INSTRUCTION_W = 16
EVENT_NUMBER_W = 12
BUFFER_DEPTH = 256
COUNTER_W = 16
STATUS_W = 1 + 2 * EVENT_NUMBER_W + 3 * COUNTER_W
TILE_SEGMENT_W = STEPS * INSTRUCTION_W + 2 * ET_W
TILES = 4

# operand, flag and output selects
SEL_R0, SEL_R1, SEL_R2, SEL_R3, SEL_N, SEL_E, SEL_S, SEL_W = range(8)
FLAG_NONE, FLAG_F_LOAD, FLAG_F_AND, FLAG_G_LOAD = range(4)
OUT_HOLD, OUT_SUM, OUT_REG, OUT_PASS = range(4)

DEFAULT_PROGRAM = (
    0x7948, 0x0BA1, 0x13AA, 0x33F7, 0xF23C, 0x13AA, 0x93FB, 0xC006,
    0x33EB, 0x33FB, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000,
)
DEFAULT_SEED_THRESHOLD = 10
DEFAULT_ISOLATION_THRESHOLD = 40


def clog2(value):
    return (value - 1).bit_length()


class Sizes:
    def __init__(self, columns=COLUMNS):
        if not 6 <= columns <= 10:
            raise ValueError(f"columns must be 6 to 10, not {columns}")
        self.columns = columns
        self.towers = ROWS * columns
        self.grid_columns = columns + 2
        self.grid_rows = ROWS + 2
        self.grid_towers = self.grid_rows * self.grid_columns
        self.halo_towers = self.grid_towers - self.towers
        self.event_w = self.grid_towers * TOWER_W
        self.beat_w = self.event_w // BEATS
        self.code_beat_w = self.towers * CODE_W // BEATS
        self.position_w = clog2(self.towers)
        self.total_w = clog2(self.towers * 510 + 1)
        self.candidates = columns
        self.candidate_w = CODE_W + self.position_w
        self.record_used_w = self.candidates * self.candidate_w + self.total_w + TAG_W
        self.record_w = (self.record_used_w + 31) // 32 * 32
        self.result_beat_w = self.record_w // BEATS
        self.buffer_w = (self.record_used_w + EVENT_NUMBER_W + 31) // 32 * 32
        self.words = self.buffer_w // 32
        self.top_config_w = self.grid_towers + 1
        self.ring_w = self.top_config_w + TILES * TILE_SEGMENT_W + STATUS_W

        # the rules must divide evenly, as the RTL asserts
        assert self.event_w % BEATS == 0
        assert self.towers * CODE_W % BEATS == 0
        assert self.record_w % 32 == 0 and self.record_w >= self.record_used_w
        assert (1 << self.position_w) >= self.towers
        assert (1 << self.total_w) > self.towers * 510
        assert self.halo_towers == 2 * self.grid_columns + 2 * ROWS

    def position(self, x, y):
        return (y - 1) * self.columns + (x - 1)

    def index(self, x, y):
        return y * self.grid_columns + x

    def is_region(self, x, y):
        return 1 <= x <= self.columns and 1 <= y <= ROWS

    def region_indices(self):
        return [self.index(p % self.columns + 1, p // self.columns + 1)
                for p in range(self.towers)]


_SIZES = {}


def sizes(columns=COLUMNS):
    if columns not in _SIZES:
        _SIZES[columns] = Sizes(columns)
    return _SIZES[columns]


# microinstructions

@dataclass(frozen=True)
class Instruction:
    a_sel: int = 0
    b_sel: int = 0
    dst: int = 0
    wr: int = 0
    c_reg: int = 0
    flag_op: int = 0
    cmp_gt: int = 0
    out: int = 0

    def word(self):
        return (self.a_sel | self.b_sel << 3 | self.dst << 6 | self.wr << 8
                | self.c_reg << 9 | self.flag_op << 11 | self.cmp_gt << 13
                | self.out << 14)


def decode(word):
    return Instruction(
        a_sel=word & 7,
        b_sel=word >> 3 & 7,
        dst=word >> 6 & 3,
        wr=word >> 8 & 1,
        c_reg=word >> 9 & 3,
        flag_op=word >> 11 & 3,
        cmp_gt=word >> 13 & 1,
        out=word >> 14 & 3,
    )


def encode(**fields):
    return Instruction(**fields).word()


def pad_program(words):
    words = list(words)
    if len(words) > STEPS:
        raise ValueError(f"program has {len(words)} steps, at most {STEPS} fit")
    return tuple(words + [0] * (STEPS - len(words)))


# configuration

@dataclass(frozen=True)
class TileConfig:
    program: tuple = DEFAULT_PROGRAM
    seed_threshold: int = DEFAULT_SEED_THRESHOLD
    isolation_threshold: int = DEFAULT_ISOLATION_THRESHOLD


@dataclass(frozen=True)
class Config:
    tiles: tuple = (TileConfig(),) * TILES
    tower_mask: int = 0
    accept_enable: int = 1

    def tile(self, event_number):
        return self.tiles[event_number % TILES]


DEFAULT_CONFIG = Config()


@dataclass(frozen=True)
class Status:
    done: int = 0
    switch_event: int = 0
    event_count: int = 0
    frame_errors: int = 0
    window_drops: int = 0
    queue_drops: int = 0


# ring places

def ring_layout(columns=COLUMNS):
    size = sizes(columns)
    layout = [("status", 0, STATUS_W)]
    place = STATUS_W
    for tile in (3, 2, 1, 0):
        layout.append((f"tile{tile}", place, TILE_SEGMENT_W))
        place += TILE_SEGMENT_W
    layout.append(("top", place, size.top_config_w))
    assert place + size.top_config_w == size.ring_w
    return layout


def pack_tile_segment(tile):
    value = 0
    for step, word in enumerate(tile.program):
        value |= (word & 0xFFFF) << (16 * step)
    value |= (tile.seed_threshold & ET_MAX) << 256
    value |= (tile.isolation_threshold & ET_MAX) << 266
    return value


def unpack_tile_segment(value):
    program = tuple(value >> (16 * step) & 0xFFFF for step in range(STEPS))
    return TileConfig(program, value >> 256 & ET_MAX, value >> 266 & ET_MAX)


def pack_status(status):
    return (status.done & 1
            | (status.switch_event & 0xFFF) << 1
            | (status.event_count & 0xFFF) << 13
            | (status.frame_errors & 0xFFFF) << 25
            | (status.window_drops & 0xFFFF) << 41
            | (status.queue_drops & 0xFFFF) << 57)


def unpack_status(value):
    return Status(value & 1, value >> 1 & 0xFFF, value >> 13 & 0xFFF,
                  value >> 25 & 0xFFFF, value >> 41 & 0xFFFF, value >> 57 & 0xFFFF)


def pack_ring(config, status=Status(), columns=COLUMNS):
    size = sizes(columns)
    if config.tower_mask >> size.grid_towers:
        raise ValueError("tower mask wider than the grid")
    ring = 0
    for name, place, width in ring_layout(columns):
        if name == "status":
            value = pack_status(status)
        elif name == "top":
            value = config.tower_mask | (config.accept_enable & 1) << size.grid_towers
        else:
            value = pack_tile_segment(config.tiles[int(name[4:])])
        assert value >> width == 0
        ring |= value << place
    return ring


def unpack_ring(ring, columns=COLUMNS):
    size = sizes(columns)
    if ring >> size.ring_w:
        raise ValueError("ring value wider than the ring")
    tiles = [None] * TILES
    status = None
    tower_mask = accept_enable = 0
    for name, place, width in ring_layout(columns):
        value = ring >> place & ((1 << width) - 1)
        if name == "status":
            status = unpack_status(value)
        elif name == "top":
            tower_mask = value & ((1 << size.grid_towers) - 1)
            accept_enable = value >> size.grid_towers & 1
        else:
            tiles[int(name[4:])] = unpack_tile_segment(value)
    return Config(tuple(tiles), tower_mask, accept_enable), status


def ring_shift_order(ring, columns=COLUMNS):
    return [ring >> q & 1 for q in range(sizes(columns).ring_w)]


# events

def event_vector(towers, columns=COLUMNS):
    size = sizes(columns)
    assert len(towers) == size.grid_towers
    vector = 0
    for i, (em, had) in enumerate(towers):
        assert 0 <= em <= 255 and 0 <= had <= 255
        vector |= (em | had << 8) << (TOWER_W * i)
    return vector


def event_towers(vector, columns=COLUMNS):
    size = sizes(columns)
    return [(vector >> (16 * i) & 0xFF, vector >> (16 * i + 8) & 0xFF)
            for i in range(size.grid_towers)]


def event_beats(vector, columns=COLUMNS):
    width = sizes(columns).beat_w
    return [vector >> (width * b) & ((1 << width) - 1) for b in range(BEATS)]


def apply_mask(towers, tower_mask):
    return [(0, 0) if tower_mask >> i & 1 else t for i, t in enumerate(towers)]


def total_et(towers, columns=COLUMNS):
    return sum(towers[i][0] + towers[i][1] for i in sizes(columns).region_indices())


# element and halo array

# grid-indexed, so the halo entries of r, f and g are unused
@dataclass
class ArrayState:
    r: list
    o: list
    et: list
    f: list
    g: list


def zero_state(columns=COLUMNS):
    count = sizes(columns).grid_towers
    return ArrayState([[0] * count for _ in range(4)], [0] * count,
                      [0] * count, [0] * count, [0] * count)


def random_state(rng, columns=COLUMNS):
    state = zero_state(columns)
    count = len(state.o)
    for register in state.r:
        register[:] = [rng.randrange(ET_MAX + 1) for _ in range(count)]
    state.o[:] = [rng.randrange(ET_MAX + 1) for _ in range(count)]
    state.et[:] = [rng.randrange(511) for _ in range(count)]
    state.f[:] = [rng.randrange(2) for _ in range(count)]
    state.g[:] = [rng.randrange(2) for _ in range(count)]
    return state


_NEIGHBOURS = {}


def neighbours(columns):
    if columns not in _NEIGHBOURS:
        size = sizes(columns)
        table = {SEL_N: [], SEL_E: [], SEL_S: [], SEL_W: []}
        for i in range(size.grid_towers):
            x, y = i % size.grid_columns, i // size.grid_columns
            for sel, (dx, dy) in ((SEL_N, (0, 1)), (SEL_E, (1, 0)),
                                  (SEL_S, (0, -1)), (SEL_W, (-1, 0))):
                nx, ny = x + dx, y + dy
                inside = 0 <= nx < size.grid_columns and 0 <= ny < size.grid_rows
                table[sel].append(size.index(nx, ny) if inside else -1)
        elements = [i for i in range(size.grid_towers)
                    if size.is_region(i % size.grid_columns, i // size.grid_columns)]
        halo = sorted(set(range(size.grid_towers)) - set(elements))
        _NEIGHBOURS[columns] = (table, elements, halo)
    return _NEIGHBOURS[columns]


def load(state, towers, columns=COLUMNS):
    _, elements, halo = neighbours(columns)
    for i in elements:
        state.r[0][i], state.r[1][i] = towers[i]
    for i in halo:
        state.et[i] = towers[i][0] + towers[i][1]


def execute(state, word, columns=COLUMNS):
    table, elements, halo = neighbours(columns)
    ins = decode(word)
    r, o = state.r, state.o

    def operand(sel, i):
        if sel < 4:
            return r[sel][i]
        j = table[sel][i]
        return o[j] if j >= 0 else 0

    writes = []
    for i in elements:
        a = operand(ins.a_sel, i)
        b = operand(ins.b_sel, i)
        total = min(a + b, ET_MAX)
        c = r[ins.c_reg][i]
        compare = int(c > b) if ins.cmp_gt else int(c >= b)
        if ins.out == OUT_SUM:
            new_o = total
        elif ins.out == OUT_REG:
            new_o = c
        elif ins.out == OUT_PASS:
            new_o = a
        else:
            new_o = None
        writes.append((i, total, compare, new_o))

    halo_writes = []
    if ins.out != OUT_HOLD:
        for i in halo:
            if ins.out == OUT_PASS and ins.a_sel >= 4:
                j = table[ins.a_sel][i]
                halo_writes.append((i, o[j] if j >= 0 else 0))
            else:
                halo_writes.append((i, state.et[i]))

    for i, total, compare, new_o in writes:
        if ins.wr:
            r[ins.dst][i] = total
        if ins.flag_op == FLAG_F_LOAD:
            state.f[i] = compare
        elif ins.flag_op == FLAG_F_AND:
            state.f[i] &= compare
        elif ins.flag_op == FLAG_G_LOAD:
            state.g[i] = compare
        if new_o is not None:
            o[i] = new_o
    for i, value in halo_writes:
        o[i] = value


def run_array(towers, program, columns=COLUMNS, state=None):
    # A standalone event starts from zero registers and flags, whereas the RTL
    # keeps R2, R3, O, F, G and the halo O from the tile's previous event. Pass
    # the tile's state along to reproduce that, since the load that overlaps
    # step 16 writes only R0, R1 and ET.
    if state is None:
        state = zero_state(columns)
    load(state, towers, columns)
    for word in program:
        execute(state, word, columns)
    return [(state.r[2][i], state.r[3][i], state.f[i], state.g[i])
            for i in sizes(columns).region_indices()]


def program_problems(program):
    # Reads of what the program has not yet written see the previous event of the
    # tile, so the codes would depend on the event order and rate. A write of R0 or
    # R1 at step 16 needs no rule, since the next load always replaces it first.
    problems = []
    registers = {SEL_R0, SEL_R1}
    outputs = f_flag = g_flag = False
    for step, word in enumerate(program, 1):
        ins = decode(word)
        reads = set()
        if ins.wr or ins.out in (OUT_SUM, OUT_PASS):
            reads.add(ins.a_sel)
        if ins.wr or ins.out == OUT_SUM or ins.flag_op != FLAG_NONE:
            reads.add(ins.b_sel)
        if ins.flag_op != FLAG_NONE or ins.out == OUT_REG:
            reads.add(ins.c_reg)
        for sel in sorted(reads):
            if sel < 4 and sel not in registers:
                problems.append(f"step {step} reads R{sel} before the program writes it")
            message = f"step {step} reads a neighbour's O before the program writes O"
            if sel >= 4 and not outputs and message not in problems:
                problems.append(message)
        if ins.flag_op == FLAG_F_AND and not f_flag:
            problems.append(f"step {step} reads F before the program writes it")
        if ins.wr:
            registers.add(ins.dst)
        outputs |= ins.out != OUT_HOLD
        f_flag |= ins.flag_op == FLAG_F_LOAD
        g_flag |= ins.flag_op == FLAG_G_LOAD
    for name, written in (("R2", SEL_R2 in registers), ("R3", SEL_R3 in registers),
                          ("F", f_flag), ("G", g_flag)):
        if not written:
            problems.append(f"the code reads {name}, which the program never writes")
    return problems


# codes, sort and record

def tower_code(cluster, isolation, local_max, electromagnetic, seed, isolation_threshold):
    if not (local_max and cluster >= seed):
        return 0
    isolated = int(isolation <= isolation_threshold)
    if cluster == ET_MAX:
        kind = 3
    elif electromagnetic:
        kind = 1
    else:
        kind = 2
    return cluster | isolated << 10 | kind << 11


def tower_codes(results, tile):
    return [tower_code(c, i, f, g, tile.seed_threshold, tile.isolation_threshold)
            for c, i, f, g in results]


def code_beats(codes, columns=COLUMNS):
    beats = []
    for row in range(ROWS):
        beat = 0
        for j in range(columns):
            beat |= codes[columns * row + j] << (CODE_W * j)
        beats.append(beat)
    return beats


def sort_codes(codes, columns=COLUMNS):
    ranked = sorted(range(len(codes)), key=lambda p: (-(codes[p] & ET_MAX), p))
    return [(codes[p], p) for p in ranked[:sizes(columns).candidates]]


def pack_record(candidates, total, tag, columns=COLUMNS):
    size = sizes(columns)
    assert 0 <= total < (1 << size.total_w)
    record = 0
    for rank, (code, position) in enumerate(candidates):
        record |= (code | position << CODE_W) << (size.candidate_w * rank)
    record |= total << (size.candidates * size.candidate_w)
    record |= (tag & 3) << (size.candidates * size.candidate_w + size.total_w)
    return record


def unpack_record(record, columns=COLUMNS):
    size = sizes(columns)
    candidates = []
    for rank in range(size.candidates):
        field_value = record >> (size.candidate_w * rank) & ((1 << size.candidate_w) - 1)
        candidates.append((field_value & ((1 << CODE_W) - 1), field_value >> CODE_W))
    base = size.candidates * size.candidate_w
    total = record >> base & ((1 << size.total_w) - 1)
    tag = record >> (base + size.total_w) & 3
    padding = record >> size.record_used_w
    return candidates, total, tag, padding


def result_beats(record, columns=COLUMNS):
    width = sizes(columns).result_beat_w
    return [record >> (width * k) & ((1 << width) - 1) for k in range(BEATS)]


def buffered_record(record, event_number, columns=COLUMNS):
    # the event number fills the top bits of the last buffer word
    size = sizes(columns)
    return record | (event_number % (1 << EVENT_NUMBER_W)) << (size.buffer_w - EVENT_NUMBER_W)


def buffer_words(record, event_number, columns=COLUMNS):
    stored = buffered_record(record, event_number, columns)
    return [stored >> (32 * k) & 0xFFFFFFFF for k in range(sizes(columns).words)]


def buffer_address(event_number):
    return event_number % BUFFER_DEPTH


def process_event(towers, event_number, config=DEFAULT_CONFIG, columns=COLUMNS, state=None):
    masked = apply_mask(towers, config.tower_mask)
    tile = config.tile(event_number)
    results = run_array(masked, tile.program, columns, state)
    codes = tower_codes(results, tile)
    return pack_record(sort_codes(codes, columns), total_et(masked, columns),
                       event_number % TILES, columns)


def process_vector(vector, event_number, config=DEFAULT_CONFIG, columns=COLUMNS):
    return process_event(event_towers(vector, columns), event_number, config, columns)


def readout(records, accepted, columns=COLUMNS):
    words = sizes(columns).words
    out = []
    for event in accepted:
        for k, word in enumerate(buffer_words(records[event], event, columns)):
            out.append((word, int(k == words - 1)))
    return out


# direct reference of the default program

def direct_default(towers, columns=COLUMNS):
    size = sizes(columns)

    def et(x, y):
        if 0 <= x < size.grid_columns and 0 <= y < size.grid_rows:
            em, had = towers[size.index(x, y)]
            return em + had
        return 0

    results = []
    for p in range(size.towers):
        x, y = p % columns + 1, p // columns + 1
        t = et(x, y)
        n, e, s, w = et(x, y + 1), et(x + 1, y), et(x, y - 1), et(x - 1, y)
        ne, nw, se, sw = et(x + 1, y + 1), et(x - 1, y + 1), et(x + 1, y - 1), et(x - 1, y - 1)
        cluster = min(t + n + e + ne, ET_MAX)
        isolation = min(s + w + nw + se + sw, ET_MAX)
        local_max = int(t >= n and t >= ne and t >= nw and t >= e
                        and t > w and t > s and t > se and t > sw)
        em, had = towers[size.index(x, y)]
        results.append((cluster, isolation, local_max, int(em > had)))
    return results


def direct_record(towers, event_number, config=DEFAULT_CONFIG, columns=COLUMNS):
    masked = apply_mask(towers, config.tower_mask)
    tile = config.tile(event_number)
    codes = tower_codes(direct_default(masked, columns), tile)
    return pack_record(sort_codes(codes, columns), total_et(masked, columns),
                       event_number % TILES, columns)


# hex files

def hex_digits(bits):
    return (bits + 3) // 4


def to_hex(value, bits):
    return format(value, f"0{hex_digits(bits)}x")


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {line.strip()!r}")
    return values


# command line

def describe_record(record, columns):
    candidates, total, tag, padding = unpack_record(record, columns)
    lines = [f"tag {tag} total {total}" + (f" padding {padding:#x}" if padding else "")]
    for rank, (code, position) in enumerate(candidates):
        lines.append(f"  {rank}: position {position:2d} et {code & ET_MAX:4d} "
                     f"isolated {code >> 10 & 1} type {code >> 11}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Calorimeter trigger processor core model")
    parser.add_argument("--columns", type=int, default=8)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("widths", help="print the derived widths")
    records = commands.add_parser("records", help="records of an events.hex file")
    records.add_argument("events")
    records.add_argument("--ring", help="configuration as a ring hex file")
    records.add_argument("--first", type=int, default=0, help="number of the first event")
    records.add_argument("--describe", action="store_true")
    ring = commands.add_parser("ring", help="print the default ring contents")
    ring.add_argument("--decode", help="ring hex file to decode instead")
    record = commands.add_parser("decode", help="decode a record")
    record.add_argument("record")
    args = parser.parse_args(argv)
    size = sizes(args.columns)

    if args.command == "widths":
        for name in ("towers", "grid_towers", "event_w", "beat_w", "code_beat_w",
                     "position_w", "total_w", "candidates", "record_w",
                     "result_beat_w", "words", "top_config_w", "ring_w"):
            print(f"{name} {getattr(size, name)}")
    elif args.command == "records":
        config = DEFAULT_CONFIG
        if args.ring:
            config, _ = unpack_ring(read_hex(args.ring)[0], args.columns)
        for offset, vector in enumerate(read_hex(args.events)):
            number = (args.first + offset) % (1 << EVENT_NUMBER_W)
            value = process_vector(vector, number, config, args.columns)
            print(to_hex(value, size.record_w))
            if args.describe:
                print(describe_record(value, args.columns))
    elif args.command == "ring":
        if args.decode:
            config, status = unpack_ring(read_hex(args.decode)[0], args.columns)
            for tile_number, tile in enumerate(config.tiles):
                words = " ".join(f"{w:04x}" for w in tile.program)
                print(f"tile{tile_number} seed {tile.seed_threshold} "
                      f"isolation {tile.isolation_threshold} program {words}")
            print(f"tower_mask {config.tower_mask:#x} accept_enable {config.accept_enable}")
            print(f"status switch_event {status.switch_event} event_count {status.event_count} "
                  f"frame_errors {status.frame_errors} window_drops {status.window_drops} "
                  f"queue_drops {status.queue_drops}")
        else:
            print(to_hex(pack_ring(DEFAULT_CONFIG, columns=args.columns), size.ring_w))
    elif args.command == "decode":
        print(describe_record(int(args.record, 16), args.columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
