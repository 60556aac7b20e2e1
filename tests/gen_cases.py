#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import teq_model as model  # noqa: E402

CASE_DIR = os.path.join(ROOT, 'tests', 'cases')
ONE_LANE_DIR = os.path.join(CASE_DIR, 'one_lane')
GENERATOR = 'tests/gen_cases.py'

# Register map
CTRL = 0x00
RADIUS1 = 0x01
LIN_M1_I = 0x04
CUB_M1_I = 0x0A
COMMIT = 0x10
SNAPSHOT = 0x11
STAT_RECIP = 0x18
STAT_BLOCKS = 0x19
STAT_DROPS = 0x1A
STAT_ERRORS = 0x1B
REVISION = 0x1E
ID = 0x1F
ID_VALUE = 0x4D54
SHADOW_ADDRESSES = list(range(0x00, 0x10))
UNMAPPED = [0x12, 0x17, 0x1C, 0x1D, 0x20, 0x7F, 0xFF]

# The metal revision that this release's RTL states in REVISION[3:0]: release 1.4 reads 0,
# release 1.5 reads 1 and release 1.6 reads 2. This line is the only place of the expected revision.
METAL_REVISION = 2

# Port timing in clk cycles
ACCEPT_EDGE = 3
COMMIT_WINDOW = 12
COMMIT_NOMINAL = 10
COMMIT_MARGIN = 64
REG_CYCLE = 4
LATENCY_LIMIT = 600
SLIP_CYCLES = 8

# Nominal output timing, for the FIFO and for reset cuts
PASS2_START = 544
SCALER_OUT = 578
FIRST_WORD = 585
FIFO_WORDS = 512

# High water: fewer than 256 words free. A word is fetched from the memories between 0 and
# HIGH_WATER_LEAD cycles before it leaves at the port, and an interval of high water is
# trusted only HIGH_WATER_MARGIN cycles away from any edge of a snapshot window.
HIGH_WATER = FIFO_WORDS - 256
HIGH_WATER_LEAD = 16
HIGH_WATER_MARGIN = 4

# Block flags
REQUIRED = 1
DROPPABLE = 2
CUT = 4

# Operation kinds and expectations
ACCESS = 1
NOWAIT = 2
POLL = 3
REG_RESET = 4
EXPECT_OK = 0
EXPECT_ERROR = 1
EXPECT_LOST = 2
EXPECT_DROPS = 3
EXPECT_EITHER = 5
EXPECT_REVISION = 6
EXPECT_HIGH_WATER = 7

# The low half of the first info word is the lane count, so a bench never reads the other size's cases
MAGIC = 0x4D540000


def constellation(mod, radii):
    """Points by label, at the standard's angles and the given radii."""
    labels = model.LABELS_32APSK if mod else model.LABELS_16APSK
    points = {}
    for ring, radius in zip('ABC', radii):
        for angle, code in labels.get(ring, {}).items():
            points[code] = radius * np.exp(1j * np.pi * angle * 7.5 / 180)
    return np.array([points[code] for code in sorted(points)])


class Transponder:
    """Filter, TWTA-like AM/AM and AM/PM, filter."""

    def __init__(self, saturation=2600.0, compression=0.4, phase_deg=15.0,
                 before=(0.07 + 0.03j, -0.05 + 0.02j), after=0.06 - 0.03j):
        self.saturation = saturation
        self.compression = compression
        self.phase = np.deg2rad(phase_deg)
        self.before = before
        self.after = after

    def apply(self, symbols):
        padded = np.concatenate([[0], symbols, [0]])
        filtered = (padded[1:-1] + self.before[0] * padded[:-2]
                    + self.before[1] * padded[2:])
        drive = np.abs(filtered) / self.saturation
        amplitude = drive / (1 + self.compression * drive ** 2) * self.saturation
        rotation = self.phase * drive ** 2 / (1 + 0.5 * drive ** 2)
        output = amplitude * np.exp(1j * (np.angle(filtered) + rotation))
        delayed = np.concatenate([[0], output[:-1]])
        return output + self.after * delayed


def quantize(values):
    real = np.clip(np.round(values.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(values.imag), -2048, 2047).astype(int)
    return real, imag


def soft_symbols(real, imag, coef_set):
    table = model.point_table(coef_set)
    soft = []
    for sample_i, sample_q in zip(real, imag):
        llrs, point, _ = model.demap(int(sample_i), int(sample_q), coef_set, table)
        soft.append(model.soft_map(llrs, point, coef_set))
    return soft


def fit_set(mod, radii, transponder, seed):
    """Least-squares Volterra coefficients for the transponder's distortion.

    The regressors are the soft symbols that pass 1 makes of noiseless
    transponder outputs, so the fit sees the soft weights that the design
    will use.
    """
    rng = np.random.default_rng(seed)
    coef_set = {'mod': mod, 'radius': list(radii),
                'lin': [(0, 0)] * 3, 'cub': [(0, 0)] * 3}
    points = constellation(mod, radii)
    ideal = points[rng.integers(0, len(points), 6000)]
    real, imag = quantize(transponder.apply(ideal))
    soft = soft_symbols(real, imag, coef_set)
    x = np.array([complex(*s) for s in soft])
    c = np.array([complex(*model.cubic(s)) for s in soft])
    xp = np.concatenate([[0], x, [0]])
    cp = np.concatenate([[0], c, [0]])
    columns = np.stack([xp[:-2], xp[1:-1], xp[2:], cp[:-2], cp[1:-1], cp[2:]], 1)
    target = 64 * ((real + 1j * imag) - ideal)
    solution, *_ = np.linalg.lstsq(columns, target, rcond=None)
    quantized = []
    for value in solution:
        quantized.append((int(np.clip(round(value.real), -2048, 2047)),
                          int(np.clip(round(value.imag), -2048, 2047))))
    coef_set['lin'] = quantized[:3]
    coef_set['cub'] = quantized[3:]
    return coef_set


def set_registers(coef_set):
    """Shadow register values of a set, by address."""
    values = {CTRL: coef_set['mod']}
    for k in range(3):
        values[RADIUS1 + k] = coef_set['radius'][k]
    for k in range(3):
        values[LIN_M1_I + 2 * k] = coef_set['lin'][k][0] & 0xFFFF
        values[LIN_M1_I + 2 * k + 1] = coef_set['lin'][k][1] & 0xFFFF
        values[CUB_M1_I + 2 * k] = coef_set['cub'][k][0] & 0xFFFF
        values[CUB_M1_I + 2 * k + 1] = coef_set['cub'][k][1] & 0xFFFF
    return values


def shadow_readback(address, value):
    if address == CTRL:
        return value & 1
    if address in (1, 2, 3):
        return value & 0x7FF
    value &= 0xFFF
    return value | 0xF000 if value & 0x800 else value


def registers_to_set(shadow):
    def signed12(value):
        value &= 0xFFF
        return value - 4096 if value & 0x800 else value
    return {
        'mod': shadow[CTRL] & 1,
        'radius': [shadow[RADIUS1 + k] & 0x7FF for k in range(3)],
        'lin': [(signed12(shadow[LIN_M1_I + 2 * k]),
                 signed12(shadow[LIN_M1_I + 2 * k + 1])) for k in range(3)],
        'cub': [(signed12(shadow[CUB_M1_I + 2 * k]),
                 signed12(shadow[CUB_M1_I + 2 * k + 1])) for k in range(3)],
    }


class Case:
    """One bench run: stimulus per clk cycle, register operations, expectations."""

    def __init__(self, name, length, seed, transponder=None, lanes=2):
        self.name = name
        self.lanes = lanes
        self.length = length
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.transponder = transponder or Transponder()
        self.valid = np.zeros(length, dtype=int)
        self.ready = np.ones(length, dtype=int)
        self.reset = np.zeros(length, dtype=int)
        self.noise = np.full(length, 30.0)
        self.clean = np.zeros(length, dtype=int)
        self.fixed = {}
        self.data = [None] * length
        self.ops = []
        self.cursor = 0
        self.shadow = {address: 0 for address in SHADOW_ADDRESSES}
        self.commits = []
        self.latency_limit = LATENCY_LIMIT
        self.throughput = None
        self.expect_drops = False
        self.reg_period_ps = 25000
        self.reg_phase_ps = 7300
        self.sent = (1, RING_SETS['apsk32_34'][1])
        self.edge_blocks = []
        self.clk_period_ps = 0
        self.gapless = False
        self.reg_cycle = REG_CYCLE
        self.clock_stops = {}
        self.prepared = None
        self.comparison = None

    # traffic

    def finish(self, margin=200):
        """Stretch the case to cover every register operation."""
        self.extend(max(self.length, self.cursor + margin))

    def extend(self, length):
        extra = length - self.length
        if extra <= 0:
            return
        if extra:
            self.valid = np.concatenate([self.valid, np.zeros(extra, dtype=int)])
            self.ready = np.concatenate([self.ready, np.ones(extra, dtype=int)])
            self.reset = np.concatenate([self.reset, np.zeros(extra, dtype=int)])
            self.noise = np.concatenate([self.noise, np.full(extra, 30.0)])
            self.clean = np.concatenate([self.clean, np.zeros(extra, dtype=int)])
            self.data += [None] * extra
            self.length = length

    def carrier(self, start, end, step=1, skip=None):
        for t in range(start, end):
            offset = t - start
            if offset % step:
                continue
            if skip and offset % skip[0] in skip[1]:
                continue
            self.valid[t] = 1

    def stall(self, start, end):
        self.ready[start:end] = 0

    def rst_pulse(self, start, cycles):
        """rst_n low for the given cycles; returns the first accepting edge.

        in_valid is high with junk data while rst_n is low and on the two
        release edges, which must all be ignored.
        """
        self.reset[start:start + cycles] = 1
        origin = start + cycles + ACCEPT_EDGE - 1
        self.valid[start:origin] = 1
        return origin

    def inside(self):
        mask = np.zeros(self.length, dtype=int)
        for origin, end in self.segments():
            mask[origin:end] = 1
        return mask

    def segments(self):
        key = (self.length, self.reset.tobytes())
        if getattr(self, '_segments_key', None) != key:
            self._segments_key = key
            self._segments = self.find_segments()
        return self._segments

    def segment_openings(self, segment):
        origin, end = self.segments()[segment]
        key = (origin, end, self.valid[origin:end].tobytes())
        cache = getattr(self, '_openings', {})
        self._openings = cache
        if key not in cache:
            blocks = model.form_blocks(list(self.valid[origin:end]), [0] * (end - origin))
            cache[key] = [opening for opening, _ in blocks]
        return cache[key]

    def find_segments(self):
        edges = []
        t = 0
        while t < self.length:
            if self.reset[t]:
                end = t
                while t < self.length and self.reset[t]:
                    t += 1
                edges.append((end, t + ACCEPT_EDGE - 1))
            else:
                t += 1
        result = []
        origin = 0
        for end, next_origin in edges:
            result.append((origin, end))
            origin = next_origin
        result.append((origin, self.length))
        return result

    def openings(self):
        found = []
        for segment, (origin, end) in enumerate(self.segments()):
            found += [origin + opening for opening in self.segment_openings(segment)]
        return found

    def safe_commit(self, earliest, **options):
        """Commit at the first time from earliest whose window is clear."""
        at = max(earliest, self.cursor)
        while True:
            self.commits.append({'at': at, 'set': registers_to_set(self.shadow)})
            try:
                self.check_commit(len(self.commits) - 1)
                clear = True
            except ValueError:
                clear = False
            self.commits.pop()
            if clear:
                return self.commit(at, **options)
            at += 4
            if at >= self.length:
                raise ValueError('%s: no clear time for a commit' % self.name)

    def segment_of(self, cycle):
        for index, (origin, end) in enumerate(self.segments()):
            if origin <= cycle < end:
                return index
        raise ValueError('cycle %d is inside a reset' % cycle)

    # register operations

    def op(self, kind, address=0, write=0, wdata=0, expect=EXPECT_OK, rdata=0,
           rmask=0xFFFF, hop=0, at=None, down_rdata=0, down_error=0, edge=0,
           tries=0, duration=None, label=0):
        if self.ops and self.ops[-1]['kind'] == REG_RESET and kind != REG_RESET and not edge:
            edge = ACCEPT_EDGE
        if at is not None:
            if at < self.cursor:
                raise ValueError('%s: operation at %d overlaps the one before (free at %d)'
                                 % (self.name, at, self.cursor))
            self.cursor = at
        if duration is None:
            duration = 8 * self.reg_cycle + 4 * self.reg_cycle * hop
            if kind == POLL:
                duration *= 3
            if kind == NOWAIT:
                duration = self.reg_cycle
        self.ops.append({'at': at or 0, 'kind': kind, 'hop': hop, 'write': write,
                         'addr': address, 'wdata': wdata & 0xFFFF, 'expect': expect,
                         'rdata': rdata if callable(rdata) else rdata & 0xFFFF, 'rmask': rmask, 'down_rdata': down_rdata,
                         'down_error': down_error, 'edge': edge, 'tries': tries,
                         'label': label})
        self.cursor += duration
        return self.ops[-1]

    def write(self, address, value, expect=EXPECT_OK, **options):
        if expect == EXPECT_OK and address in self.shadow and not options.get('hop'):
            self.shadow[address] = value & 0xFFFF
        return self.op(options.pop('kind', ACCESS), address, 1, value, expect,
                       0, 0xFFFF, **options)

    def read(self, address, value=0, mask=0xFFFF, expect=EXPECT_OK, **options):
        return self.op(options.pop('kind', ACCESS), address, 0, 0, expect,
                       value, mask, **options)

    def write_set(self, coef_set, only=None, **options):
        for index, (address, value) in enumerate(sorted(set_registers(coef_set).items())):
            if only is None or address in only:
                self.write(address, value, **(options if index == 0 else {}))
                options = {}

    def wait_commit_done(self, tries=250, **options):
        self.op(POLL, COMMIT, 0, 0, EXPECT_OK, 0, 0x3, tries=tries, **options)

    def commit(self, at, model_at=None, acknowledged=False, **options):
        """COMMIT write at clk cycle at; the model sees it nominally 10 cycles later.

        A commit held by a clock stop or a reset goes to the model at model_at instead. An
        acknowledged one has been applied by the clk side when rst_n comes, which the model
        cannot see with no opening after it, so it is not taken again after the reset and
        its window is not checked.
        """
        self.write(COMMIT, 1, at=at, **options)
        self.commits.append({'at': at if model_at is None else model_at,
                             'set': registers_to_set(self.shadow),
                             'acknowledged': acknowledged})
        return self.applied(len(self.commits) - 1)

    def reg_reset(self, cycles=3, at=None, tries=0):
        self.op(REG_RESET, wdata=cycles, at=at, tries=tries,
                duration=(cycles + 2) * self.reg_cycle)

    def stop_clock(self, cycle, nanoseconds):
        """clk stops low after the given cycle and starts again after the given time."""
        if self.valid[cycle]:
            raise ValueError('%s: clk stops in a cycle with in_valid high' % self.name)
        self.clock_stops[cycle] = int(nanoseconds * 1000)

    def snapshot_reads(self, reads, **options):
        """A snapshot and reads of it; returns the SNAPSHOT write and the reads."""
        snapshot = self.write(SNAPSHOT, 1, **options)
        self.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16)
        done = []
        for address, value, mask, expect in reads:
            done.append(self.read(address, value, mask, expect))
        return snapshot, done

    def commit_times(self, segment, shift=None):
        origin, end = self.segments()[segment]
        times = []
        for index, commit in enumerate(self.commits):
            seen = commit['at'] + COMMIT_NOMINAL
            if shift and shift[0] == index:
                seen = commit['at'] + shift[1]
            if origin <= seen < end:
                times.append((seen - origin, commit['set'], index))
        return times

    def assign(self, segment, shift=None):
        openings = self.segment_openings(segment)
        commits = self.commit_times(segment, shift)
        carried = self.carried_commit(segment)
        if carried is not None:
            commits = [(ACCEPT_EDGE + 1, carried['set'], None)] + commits
        sets, applied = model.assign_sets(openings, [(t, s) for t, s, _ in commits])
        return openings, sets, applied, commits

    def carried_commit(self, segment):
        """A commit still pending at rst_n is taken again after the reset."""
        if segment == 0:
            return None
        openings, sets, applied, commits = self.assign(segment - 1)
        if len(applied) < len(commits):
            if len(commits) - len(applied) > 1:
                raise ValueError('%s: more than one commit pending at a reset' % self.name)
            number = commits[-1][2]
            if number is not None and self.commits[number].get('acknowledged'):
                return None
            return {'set': commits[-1][1]}
        return None

    def applied(self, index):
        """Global cycle at which commit index applies, or None."""
        at = self.commits[index]['at'] + COMMIT_NOMINAL
        segment = self.segment_of(at)
        origin, _ = self.segments()[segment]
        _, _, applied, commits = self.assign(segment)
        for position, (_, _, number) in enumerate(commits):
            if number == index and position < len(applied):
                return origin + applied[position]
        return None

    def check_commit(self, index):
        """A commit must give the same sets anywhere in its window."""
        commit = self.commits[index]
        if commit.get('acknowledged'):
            return
        segment = self.segment_of(commit['at'] + COMMIT_NOMINAL)
        origin, end = self.segments()[segment]
        nominal = self.assign(segment)[1]
        for shift in range(-COMMIT_MARGIN, COMMIT_WINDOW + 8 + COMMIT_MARGIN + 1):
            if not origin <= commit['at'] + shift < end:
                raise ValueError('%s: commit %d too close to a reset' % (self.name, index))
            if self.assign(segment, (index, shift))[1] != nominal:
                raise ValueError('%s: commit %d at %d is within %d cycles of a boundary'
                                 % (self.name, index, commit['at'], COMMIT_MARGIN))

    def check_commit_margins(self):
        for index in range(len(self.commits)):
            self.check_commit(index)

    # samples

    def fill(self):
        """Samples for every cycle, by the set that each block uses."""
        sets = {}
        segments = self.segments()
        block_of = np.full(self.length, -1)
        block_sets = []
        for segment, (origin, end) in enumerate(segments):
            openings, assigned, _, _ = self.assign(segment)
            for index, opening in enumerate(openings):
                start = origin + opening
                stop = min(start + model.BLOCK_CYCLES, end)
                block_of[start:stop] = len(block_sets)
                block_sets.append(assigned[index][1])
        inside = self.inside()
        symbols = []
        codes = []
        for t in range(self.length):
            if not self.valid[t] or not inside[t]:
                continue
            coef_set = block_sets[block_of[t]]
            key = (coef_set['mod'], tuple(coef_set['radius']))
            if not any(key[1]):
                key = self.sent
            if key not in sets:
                sets[key] = constellation(key[0], key[1])
            points = sets[key]
            pick = self.rng.integers(0, len(points), self.lanes)
            symbols += [points[code] for code in pick]
            codes += [(key, code, t) for code in pick]
        symbols = np.array(symbols)
        distorted = self.transponder.apply(symbols) if len(symbols) else symbols
        taken = [t for t in range(self.length) if self.valid[t] and inside[t]]
        sigma = np.repeat([self.noise[t] for t in taken], self.lanes)
        clean = np.repeat([self.clean[t] for t in taken], self.lanes)
        distorted = np.where(clean == 1, symbols, distorted)
        noise = self.rng.standard_normal(len(symbols)) + 1j * self.rng.standard_normal(len(symbols))
        real, imag = quantize(distorted + sigma * noise)
        for position, t in enumerate(taken):
            first = self.lanes * position
            self.data[t] = tuple((int(real[first + lane]), int(imag[first + lane]))
                                 for lane in range(self.lanes))
            if t in self.fixed:
                self.data[t] = self.fixed[t]
        self.sent_codes = {}
        for key, code, t in codes:
            self.sent_codes.setdefault(t, []).append((key, code))

    # expectations

    def expected(self):
        """Model output per segment, with block flags from the FIFO prediction."""
        blocks = []
        for segment, (origin, end) in enumerate(self.segments()):
            valid = list(self.valid[origin:end])
            data = [self.data[t] if self.valid[t] else ((0, 0),) * self.lanes
                    for t in range(origin, end)]
            commits = self.commit_times(segment)
            carried = self.carried_commit(segment)
            commit_list = [(t, s) for t, s, _ in commits]
            if carried is not None:
                commit_list = [(ACCEPT_EDGE + 1, carried['set'])] + commit_list
            openings = [opening for opening, _ in model.form_blocks(valid, data)]
            sets, _ = model.assign_sets(openings, list(commit_list))
            previous = (0, 0)
            records = model.run(valid, data, commit_list, lanes=self.lanes)
            for record, (_, coef_set) in zip(records, sets):
                record['previous'] = previous
                last = data[record['entries'][-1]][-1]
                llrs, point, _ = model.demap(last[0], last[1], coef_set)
                previous = model.soft_map(llrs, point, coef_set)
                record['set'] = coef_set
                record['mod'] = coef_set['mod']
                record['radii'] = coef_set['radius']
                record['segment'] = segment
                record['opening'] += origin
                record['entries'] = [origin + t for t in record['entries']]
                record['end'] = end
                blocks.append(record)
        return blocks

    def check_edges(self, blocks):
        """The listed blocks' words must depend on the symbol after their last one."""
        for index in self.edge_blocks:
            block = blocks[index]
            pairs = [self.data[t] for t in block['entries']]
            coef_set = self.block_set(index)
            previous = block['previous']
            changed = []
            for following in ((0, 0), (60, -60), (-60, 60)):
                words = model.process_block(pairs, coef_set, previous, following,
                                            self.lanes)[0]
                changed.append(words)
            if changed[0] == changed[1] or changed[0] == changed[2]:
                raise ValueError('%s: block %d does not depend on its next symbol'
                                 % (self.name, index))

    def block_set(self, index):
        count = 0
        for segment in range(len(self.segments())):
            sets = self.assign(segment)[1]
            if index < count + len(sets):
                return sets[index - count][1]
            count += len(sets)
        raise IndexError(index)

    def predict_fifo(self, blocks):
        """Accepted blocks and word exits under a range of internal latencies."""
        outcomes = []
        for decision in (-3, 0, 3):
            for write in (-3, 0, 4):
                for read in (2, 5, 8):
                    for held in (0, 2):
                        outcomes.append(self.fifo_run(blocks, decision, write, read, held))
        return outcomes

    def fifo_run(self, blocks, decision, write, read, held, events=None):
        """Per block: None when rst_n comes before its pass 2, else (accepted, last exit).

        With events, each segment's claims (decision cycle, words) and word exits go there too.
        """
        ready = list(self.ready) + [1] * 4000
        next_ready = [0] * len(ready)
        following = len(ready)
        for t in range(len(ready) - 1, -1, -1):
            if ready[t]:
                following = t
            next_ready[t] = following
        result = []
        writes = []
        reads = []
        segment = None
        for block in blocks:
            if block['segment'] != segment:
                segment = block['segment']
                writes = []
                reads = []
            start = block['opening'] + PASS2_START + decision
            if start >= block['end']:
                result.append(None)
                continue
            written = sum(1 for w in writes if w <= start)
            taken = sum(1 for r in reads if r <= start)
            stored = written - taken
            stored -= min(held, stored)
            pending = sum(1 for w in writes if w > start)
            if FIFO_WORDS - stored - pending < model.BLOCK_CYCLES:
                result.append((False, None))
                continue
            base = block['opening'] + SCALER_OUT + write
            for i in range(len(block['words'])):
                writes.append(base + i)
                last = reads[-1] + 1 if reads else 0
                reads.append(next_ready[max(base + i + read, last)])
            result.append((True, reads[-1]))
            if events is not None:
                claims, exits, _ = events.setdefault(segment, ([], [], block['end']))
                claims.append((start, len(block['words'])))
                exits += reads[-len(block['words']):]
            if max_fill(writes, reads) > FIFO_WORDS:
                raise ValueError('%s: the FIFO model overflowed' % self.name)
        return result

    def high_water_runs(self, blocks):
        """Per FIFO outcome, the cycles of high water: the widest and the narrowest reading."""
        runs = []
        for decision in (-3, 0, 3):
            for write in (-3, 0, 4):
                for read in (2, 5, 8):
                    for held in (0, 2):
                        events = {}
                        self.fifo_run(blocks, decision, write, read, held, events)
                        runs.append((high_intervals(events, 0),
                                     high_intervals(events, HIGH_WATER_LEAD)))
        return runs

    def op_bounds(self, index):
        """Earliest and latest clk cycle at which the bench can issue operation index."""
        earlier = [op['at'] for op in self.ops[:index + 1] if op['at']]
        later = [op['at'] for op in self.ops[index:] if op['at']]
        return (earlier[-1] if earlier else 0,
                later[0] + SLIP_CYCLES if later else self.length)

    def snapshot_bounds(self, index):
        """Earliest and latest cycle of the snapshot edge that operation index starts.

        The level crosses the chain and the synchronizer first. A request that reaches the clk
        side during rst_n waits for its release.
        """
        first, last = self.op_bounds(index)
        low, high = first + 2, last + 5 * self.reg_cycle + 8
        segments = self.segments()
        for (_, reset), (release, _) in zip(segments, segments[1:]):
            if reset <= high < release:
                high = release + 8
        return low, high

    def high_water_bit(self, runs, snapshot):
        """STAT_ERRORS bit 2 after the snapshot of operation snapshot: 1, 0 or None (either).

        The copy holds the live flag as it stood before the snapshot's edge, so it covers the
        cycles from the last snapshot before it, or from the last rst_n, up to that edge.
        """
        low, high = self.snapshot_bounds(snapshot)
        earlier = [position for position, op in enumerate(self.ops[:snapshot])
                   if op['write'] and op['addr'] == SNAPSHOT and op['wdata'] & 1
                   and not op['hop'] and op['expect'] != EXPECT_ERROR]
        taken = [position for position in earlier
                 if self.ops[position]['kind'] == ACCESS and self.ops[position]['expect'] == EXPECT_OK]
        releases = [origin for origin, _ in self.segments() if origin <= low]
        start = releases[-1] if releases else 0
        widest_from = max(start, self.snapshot_bounds(taken[-1])[0]) if taken else start
        narrowest_from = max([start] + [self.snapshot_bounds(p)[1] for p in earlier])
        possible = any(overlaps(wide, widest_from - HIGH_WATER_MARGIN, high + HIGH_WATER_MARGIN)
                       for wide, _ in runs)
        certain = all(overlaps(narrow, narrowest_from + HIGH_WATER_MARGIN, low - HIGH_WATER_MARGIN)
                      for _, narrow in runs)
        if certain:
            return 1
        if not possible:
            return 0
        return None

    def block_flags(self, blocks):
        outcomes = self.predict_fifo(blocks)
        nominal = self.fifo_run(blocks, 0, 0, 5, 0)
        flags = []
        drops = [sum(1 for r in outcome if r is not None and not r[0]) for outcome in outcomes]
        for index, block in enumerate(blocks):
            states = [outcome[index] for outcome in outcomes]
            if any(state is None for state in states):
                if not all(state is None for state in states):
                    raise ValueError('%s: block %d is too close to a reset' % (self.name, index))
                flags.append(CUT)
                continue
            if all(state[0] for state in states):
                flag = REQUIRED
                last_exit = nominal[index][1]
                if block['end'] < self.length and last_exit + 24 >= block['end']:
                    flag = CUT
                    if last_exit - 24 < block['end']:
                        raise ValueError('%s: block %d ends too close to a reset'
                                         % (self.name, index))
            else:
                flag = DROPPABLE
                if not self.expect_drops:
                    raise ValueError('%s: block %d may be dropped' % (self.name, index))
            flags.append(flag)
        return flags, min(drops), max(drops)

    # output

    def prepare(self):
        """Samples, expected blocks and their flags, once."""
        if self.prepared is not None:
            return self.prepared
        self.finish()
        self.check_commit_margins()
        self.fill()
        blocks = self.expected()
        flags, drops_min, drops_max = self.block_flags(blocks)
        self.check_edges(blocks)
        runs = None
        for op in self.ops:
            if 'high_water' in op:
                runs = runs or self.high_water_runs(blocks)
                op['high_water_bit'] = self.high_water_bit(runs, op['high_water'])
                if op['high_water_bit'] is None:
                    op['rmask'] &= ~4
                op['rdata'] = with_high_water(op['rdata'], op['high_water_bit'] or 0)
        for op in self.ops:
            if callable(op['rdata']):
                op['rdata'] = op['rdata'](blocks) & 0xFFFF
        firsts = [block['words'][0] for block in blocks]
        for index in range(1, len(blocks)):
            if flags[index] & DROPPABLE and firsts[index] in firsts[index + 1:index + 4]:
                raise ValueError('%s: first words repeat near a droppable block' % self.name)
        self.prepared = blocks, flags, drops_min, drops_max
        return self.prepared

    def write_files(self, title):
        blocks, flags, drops_min, drops_max = self.prepare()
        label = self.name if self.lanes == 2 else self.name + ' at one lane'
        header = '// Generated by %s (case %s, seed %d). Do not edit.\n' % (
            GENERATOR, label, self.seed)
        folder = CASE_DIR if self.lanes == 2 else ONE_LANE_DIR
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, self.name)

        with open(path + '.stim.hex', 'w') as out:
            out.write(header)
            for t in range(self.length):
                data = self.data[t]
                if data is None:
                    word = int(self.rng.integers(0, 1 << (24 * self.lanes), dtype=np.uint64))
                else:
                    word = model.pack_input(data)
                stop = 0
                if t in self.clock_stops:
                    stop = 1
                    word = self.clock_stops[t]
                value = (stop << 53 | self.reset[t] << 52 | self.ready[t] << 49
                         | self.valid[t] << 48 | word)
                out.write('%014x\n' % value)

        with open(path + '.ops.hex', 'w') as out:
            out.write(header)
            for op in self.ops:
                value = (op['at'] << 104 | op['kind'] << 100 | op['hop'] << 98
                         | op['write'] << 97 | op['addr'] << 89 | op['wdata'] << 73
                         | op['expect'] << 70 | op['rdata'] << 54 | op['rmask'] << 38
                         | op['down_rdata'] << 22 | op['down_error'] << 21
                         | op['edge'] << 19 | op['tries'] << 11 | op['label'])
                out.write('%032x\n' % value)

        words = []
        with open(path + '.blocks.hex', 'w') as out:
            out.write(header)
            for index, block in enumerate(blocks):
                value = (flags[index] << 56 | block['segment'] << 48
                         | len(block['words']) << 32 | len(words))
                out.write('%016x\n' % value)
                words += list(zip(block['entries'], block['words']))

        with open(path + '.words.hex', 'w') as out:
            out.write(header)
            for entry, word in words:
                out.write('%021x\n' % (entry << 60 | word))

        required = sum(len(b['words']) for b, f in zip(blocks, flags) if f & REQUIRED)
        first, last = self.throughput or (0xFFFFFFFF, 0xFFFFFFFF)
        info = [MAGIC | self.lanes, self.length, len(self.ops), len(blocks), len(words), required,
                self.length + 2000, self.latency_limit, first, last,
                drops_min if self.expect_drops else 0,
                drops_max if self.expect_drops else 0,
                self.reg_period_ps, self.reg_phase_ps]

        # word 15 turns on the bench's check for a word at every due cycle, so word 14 is
        # written even where it is 0, the default period
        if self.gapless:
            info += [self.clk_period_ps, 1]
        elif self.clk_period_ps:
            info.append(self.clk_period_ps)
        with open(path + '.info.hex', 'w') as out:
            out.write(header)
            for value in info:
                out.write('%08x\n' % value)

        summary = self.summary(blocks, flags, drops_min, drops_max)
        summary['title'] = title
        summary['lanes'] = self.lanes
        summary['comparison'] = self.comparison
        return summary

    def summary(self, blocks, flags, drops_min, drops_max):
        gains = []
        for block in blocks:
            pass1, pass2 = self.bit_errors(block)
            if pass1 is not None:
                gains.append((pass1, pass2))
        errors1 = sum(g[0] for g in gains)
        errors2 = sum(g[1] for g in gains)
        bits = sum(len(b['words']) * self.lanes * (5 if b['mod'] else 4) for b in blocks
                   if self.bit_errors(b)[0] is not None)
        high_water = [op['high_water_bit'] for op in self.ops if 'high_water' in op]
        return {'name': self.name, 'cycles': self.length, 'ops': len(self.ops),
                'high_water': high_water,
                'blocks': len(blocks), 'required': sum(1 for f in flags if f & REQUIRED),
                'words': sum(len(b['words']) for b in blocks),
                'drops': (drops_min, drops_max) if self.expect_drops else None,
                'errors': (errors1, errors2, bits)}

    def bit_errors(self, block):
        """Hard-decision bit errors of pass 1 and pass 2 against the sent labels."""
        if block['set'] not in FITTED:
            return None, None
        lookup = self.sent_codes
        pass1 = 0
        pass2 = 0
        for entry, word in zip(block['entries'], block['words']):
            sent = lookup.get(entry)
            if sent is None or entry in self.fixed:
                return None, None
            for lane in range(self.lanes):
                (mod, radii), code = sent[lane]
                coef_set = {'mod': mod, 'radius': list(radii)}
                if block['mod'] != mod or list(block['radii']) != list(radii):
                    return None, None
                bits = 5 if mod else 4
                sample = self.data[entry][lane]
                llrs, _, _ = model.demap(sample[0], sample[1], coef_set)
                for k in range(bits):
                    sent_bit = (int(code) >> (bits - 1 - k)) & 1
                    value = (word >> (30 * lane + 6 * k)) & 0x3F
                    value = value - 64 if value & 0x20 else value
                    pass1 += (llrs[k] < 0) != sent_bit
                    pass2 += (value < 0) != sent_bit
        return pass1, pass2


# Sets used by the cases: ring ratios of the DVB-S2 code rates

RING_SETS = {
    'apsk32_34': (1, (320, 909, 1686)),     # 32APSK 3/4, ratios 2.84 and 5.27
    'apsk32_45': (1, (340, 925, 1656)),     # 32APSK 4/5, ratios 2.72 and 4.87
    'apsk16_23': (0, (420, 1323, 1500)),    # 16APSK 2/3, ratio 3.15
    'apsk16_56': (0, (520, 1404, 700)),     # 16APSK 5/6, ratio 2.70
}


FITTED = []


def fitted(name, transponder, seed=11):
    mod, radii = RING_SETS[name]
    coef_set = fit_set(mod, radii, transponder, seed)
    FITTED.append(dict(coef_set))
    return coef_set



def max_fill(writes, reads):
    events = sorted([(w, 1) for w in writes] + [(r, -1) for r in reads])
    fill = 0
    most = 0
    for _, step in events:
        fill += step
        most = max(most, fill)
    return most


def saturated(block):
    return model.recip_saturated(block['symbols'], block['error_sum'])


def status_check(case, at, drops=False):
    """Snapshot, then every status register against the model."""
    case.extend(max(case.length, at + 400))
    segment = case.segment_of(at)

    def mine(blocks):
        return [b for b in blocks if b['segment'] == segment]

    def errors(blocks):
        dropped = 1 if drops else 0
        return dropped | (2 if any(saturated(b) for b in mine(blocks)) else 0)

    reads = [
        (STAT_BLOCKS, lambda blocks: len(mine(blocks)), 0xFFFF, EXPECT_OK),
        (STAT_RECIP, lambda blocks: mine(blocks)[-1]['recip'], 0xFFFF, EXPECT_OK),
        (STAT_ERRORS, errors, 0xFFFF, EXPECT_OK),
        (STAT_DROPS, 0, 0xFFFF, EXPECT_DROPS if drops else EXPECT_OK),
    ]
    snapshot, done = case.snapshot_reads(reads, at=at)

    # bit 2, the high-water flag, from the FIFO prediction once the case is complete
    done[2]['high_water'] = case.ops.index(snapshot)


def high_intervals(events, lead):
    """Cycle ranges [begin, end) with fewer than 256 words free, from a FIFO run's events.

    The total counts every word of an accepted block from its decision and each word until it
    is fetched, lead cycles before it leaves, and restarts at 0 with each rst_n.
    """
    intervals = []
    for claims, exits, end in events.values():
        steps = sorted([(t, words) for t, words in claims] + [(t - lead, -1) for t in exits])
        total = 0
        begin = None
        for t, step in steps:
            if t >= end:
                break
            total += step
            if total > HIGH_WATER and begin is None:
                begin = t
            elif total <= HIGH_WATER and begin is not None:
                intervals.append((begin, t))
                begin = None
        if begin is not None:
            intervals.append((begin, end))
    return intervals


def with_high_water(low_bits, bit):
    return lambda blocks: low_bits(blocks) | bit << 2


def overlaps(intervals, first, last):
    """Whether any interval holds a cycle in [first, last)."""
    return any(begin < last and end > first for begin, end in intervals)


def revision_value(lanes):
    """REVISION: the metal revision in bits 3 to 0, the lane count in bits 5 and 4, the rest 0."""
    if not 0 <= METAL_REVISION <= 0xF or lanes not in (1, 2):
        raise ValueError('no REVISION value for metal revision %d at %d lanes'
                         % (METAL_REVISION, lanes))
    return lanes << 4 | METAL_REVISION


def bring_up(case, coef_set, at):
    """Shadow writes and a commit with the input idle, which applies at once."""
    case.write_set(coef_set)
    case.commit(at)
    case.read(COMMIT, 0, 0x3, at=at + 64)


def workload(lanes=2):
    case = Case('workload', 5900, seed=101, lanes=lanes)
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    case.carrier(start, start + 16 * 256)
    case.throughput = (2, 14)
    status_check(case, start + 16 * 256 + 900)
    return case, 'continuous 32APSK carrier, 16 blocks, llr_ready high'


def duty(lanes=2):
    case = Case('duty', 9600, seed=102,
                transponder=Transponder(before=(0.07 + 0.03j, -0.15 + 0.06j)), lanes=lanes)
    case.sent = RING_SETS['apsk16_23']
    bring_up(case, fitted('apsk16_23', case.transponder), 560)
    t = 720
    case.carrier(t, t + 4 * 256, skip=(16, {15}))
    t += 4 * 256 + 300
    case.carrier(t, t + 4 * 256, step=2)
    t += 4 * 256
    case.carrier(t, t + 4 * 258, step=3)
    t += 4 * 258 + 60
    case.carrier(t, t + 100)
    t += 100 + 1000
    case.carrier(t, t + 1)
    t += 1000

    # ten-pair blocks whose successor opens ten, then eleven cycles after the close
    first = len(case.openings())
    for gap in (10, 11, 10, 11):
        case.carrier(t, t + 10)
        t += model.BLOCK_CYCLES + gap
    case.edge_blocks = list(range(first, first + 4))
    t += 300
    case.carrier(t, t + 2 * 256)
    status_check(case, t + 2 * 256 + 900)
    return case, ('16APSK at 15/16, 1/2 and 1/3 duty, a carrier that stops mid-block, '
                  'a one-pair block')


def complement(coef_set):
    """Every radius and coefficient bit inverted, so a slot sees each bit both ways."""
    def flip(value):
        value = ~value & 0xFFF
        return value - 4096 if value & 0x800 else value
    return {'mod': 1 - coef_set['mod'],
            'radius': [~r & 0x7FF for r in coef_set['radius']],
            'lin': [(flip(i), flip(q)) for i, q in coef_set['lin']],
            'cub': [(flip(i), flip(q)) for i, q in coef_set['cub']]}


def commits(lanes=2):
    case = Case('commits', 6700, seed=103, lanes=lanes)
    set_a = fitted('apsk32_34', case.transponder)
    set_b = fitted('apsk32_45', case.transponder)
    set_c = fitted('apsk16_23', case.transponder)
    set_d = fitted('apsk16_56', case.transponder)
    partial = [CTRL, RADIUS1, RADIUS1 + 1, RADIUS1 + 2,
               LIN_M1_I + 2, LIN_M1_I + 3, CUB_M1_I + 2, CUB_M1_I + 3]
    bring_up(case, set_a, 560)
    start = 720
    case.carrier(start, start + 22 * 256)

    # B applies at the opening of block 3
    case.write_set(set_b)
    applied_b = case.safe_commit(start + 3 * 256 - 130)
    assert applied_b == start + 3 * 256, applied_b
    case.wait_commit_done(at=applied_b + 40)

    # C is made during block 4 and waits for its slot until block 6
    case.write_set(set_c, only=partial)
    applied_c = case.safe_commit(start + 4 * 256)
    assert applied_c == start + 6 * 256, applied_c
    case.write(CUB_M1_I + 5, 0x155, expect=EXPECT_ERROR, at=applied_c - 300)
    case.write(COMMIT, 1, expect=EXPECT_ERROR)
    case.read(COMMIT, 3, 0x3)
    case.read(RADIUS1, set_c['radius'][0])
    case.wait_commit_done(at=applied_c + 40)

    # D, with a shadow write in the cycle after the COMMIT write
    case.write_set(set_d, only=partial)
    applied_d = case.safe_commit(start + 7 * 256, kind=NOWAIT)
    case.write(CUB_M1_I + 4, 0x2AA, expect=EXPECT_ERROR)
    assert applied_d == start + 9 * 256, applied_d
    case.wait_commit_done(at=applied_d + 40)

    # complements of what each slot last held, while the other slot is in flight
    for _ in range(2):
        case.write_set(complement(case.commits[-2]['set']))
        applied = case.safe_commit(case.cursor)
        assert applied is not None
        case.wait_commit_done(at=applied + 40)
    status_check(case, start + 22 * 256 + 900)
    return case, ('idle commit, then commits at consecutive block boundaries that change '
                  'modulation, radii and coefficients, refused writes while pending, '
                  'every set bit both ways in both slots')


def resets_clk(lanes=2):
    case = Case('resets_clk', 7600, seed=104, lanes=lanes)
    set_a = fitted('apsk32_34', case.transponder)
    set_b = fitted('apsk32_45', case.transponder)
    set_c = fitted('apsk16_23', case.transponder)
    partial = [CTRL, RADIUS1, RADIUS1 + 1, RADIUS1 + 2,
               LIN_M1_I + 2, LIN_M1_I + 3, CUB_M1_I + 2, CUB_M1_I + 3]

    # no commit yet: the live sets are zero
    case.carrier(100, 1100)
    origin = case.rst_pulse(1100, 8)

    # one commit, then rst_n
    case.carrier(origin, origin + 1400)
    case.write_set(set_a)
    applied = case.safe_commit(origin + 90)
    assert applied == origin + 256, applied
    reset = origin + 1400
    origin = case.rst_pulse(reset, 8)

    # two commits, then rst_n
    case.carrier(origin, origin + 1900)
    applied = case.safe_commit(origin + 90)
    case.wait_commit_done(at=applied + 40)
    case.write_set(set_b, only=partial)
    applied = case.safe_commit(case.cursor)
    case.wait_commit_done(at=applied + 40)
    assert applied < origin + 1900 - 860
    reset = origin + 1900
    origin = case.rst_pulse(reset, 8)

    # one commit pending at rst_n
    case.carrier(origin, origin + 900)
    applied = case.safe_commit(origin + 90)
    case.wait_commit_done(at=applied + 40)
    case.write_set(set_c, only=partial)
    case.safe_commit(case.cursor)
    pending_at = case.commits[-1]['at']
    assert case.applied(len(case.commits) - 1) is None
    reset = origin + 900
    assert reset > pending_at + 100
    origin = case.rst_pulse(reset, 8)

    # the request is still high after rst_n, so it is taken again
    case.carrier(origin + 120, origin + 120 + 3 * 256)
    case.wait_commit_done(at=origin + 20)
    status_check(case, origin + 120 + 3 * 256 + 900)

    # both resets together clear the shadow registers and the snapshot
    both = case.cursor + 100
    case.extend(both + 2000)
    origin = case.rst_pulse(both, 60)
    case.reg_reset(3, at=both + 20)
    case.shadow = {address: 0 for address in SHADOW_ADDRESSES}
    case.read(COMMIT, 0, 0x3)
    for address in SHADOW_ADDRESSES:
        case.read(address, 0)
    for address in (STAT_RECIP, STAT_BLOCKS, STAT_DROPS, STAT_ERRORS):
        case.read(address, 0)
    case.carrier(origin + 200, origin + 200 + 256)
    case.finish()
    return case, 'rst_n alone in mid-traffic after 0, 1 and 2 commits and with one pending'


def resets_reg(lanes=2):
    case = Case('resets_reg', 6600, seed=105, lanes=lanes)
    case.reg_period_ps = 25130
    set_a = fitted('apsk32_34', case.transponder)
    set_b = fitted('apsk16_23', case.transponder)
    set_c = fitted('apsk16_56', case.transponder)
    set_d = fitted('apsk32_45', case.transponder)
    partial = [CTRL, RADIUS1, RADIUS1 + 1, RADIUS1 + 2,
               LIN_M1_I + 2, LIN_M1_I + 3, CUB_M1_I + 2, CUB_M1_I + 3]
    start = 100
    case.carrier(start, start + 21 * 256)

    # reg_rst_n before any commit, then requests on edges 2 and 3
    case.write_set(set_a)
    case.reg_reset(3)
    case.write(RADIUS1 + 1, 777, expect=EXPECT_LOST, kind=NOWAIT, edge=2)
    value = set_registers(set_a)[LIN_M1_I]
    case.write(LIN_M1_I, value, edge=3)
    case.read(RADIUS1 + 1, set_a['radius'][1])
    applied = case.safe_commit(case.cursor)
    case.wait_commit_done(at=applied + 40)

    # reg_rst_n after one commit, with new shadow values that must not apply
    case.write_set(set_b)
    case.reg_reset(3)
    case.read(ID, ID_VALUE, edge=3)
    applied = case.safe_commit(case.cursor)
    case.wait_commit_done(at=applied + 40)

    # reg_rst_n after two commits
    case.write_set(set_c, only=partial[:4])
    case.reg_reset(3)
    case.read(COMMIT, 0, 0x3, edge=3)

    # reg_rst_n while the commit waits on the clk side
    case.safe_commit(case.cursor)
    index = len(case.commits) - 1
    applied = case.applied(index)
    case.read(COMMIT, 3, 0x3, at=case.commits[index]['at'] + 120)
    case.reg_reset(3)
    case.write(CUB_M1_I + 5, 0x123, expect=EXPECT_ERROR, edge=3)
    case.read(COMMIT, 2, 0x3)
    case.write(RADIUS1, 1000, expect=EXPECT_ERROR)
    case.write(COMMIT, 1, expect=EXPECT_ERROR)
    assert case.cursor < applied - COMMIT_MARGIN, (case.cursor, applied)
    case.wait_commit_done(at=applied + 40)
    nudged = set_registers(set_d)[CUB_M1_I + 5] + 1
    case.write(CUB_M1_I + 5, nudged)

    # requests and responses in flight when reg_rst_n falls
    case.write(LIN_M1_I + 1, 0x0F0, expect=EXPECT_LOST, kind=NOWAIT)
    case.op(REG_RESET, wdata=3, tries=0, duration=8 * REG_CYCLE)
    case.read(ID, ID_VALUE, edge=3)
    case.write(LIN_M1_I + 1, 0x0F0, expect=EXPECT_LOST, kind=NOWAIT)
    case.shadow[LIN_M1_I + 1] = 0x0F0
    case.op(REG_RESET, wdata=3, tries=2, duration=8 * REG_CYCLE)
    case.read(LIN_M1_I + 1, 0x0F0, edge=3)

    # the shadow values are kept, and a last commit works
    case.write_set(set_d, only=[a for a in SHADOW_ADDRESSES if a != CUB_M1_I + 5])
    applied = case.safe_commit(case.cursor)
    case.wait_commit_done(at=applied + 40)
    status_check(case, start + 21 * 256 + 900)
    case.finish()
    return case, ('reg_rst_n alone in mid-traffic after 0, 1 and 2 commits and with one '
                  'pending, requests on the edges after release and in flight')


def stall(lanes=2):
    case = Case('stall', 7400, seed=106, lanes=lanes)
    case.expect_drops = True
    case.latency_limit = 0
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    case.carrier(start, start + 18 * 256)

    # stall from the pass-2 start of block 2, with the FIFO nearly empty
    case.stall(start + 2 * 256 + PASS2_START, start + 2 * 256 + PASS2_START + 550)

    # overflow for several blocks
    case.stall(start + 8 * 256 + PASS2_START + 100, start + 8 * 256 + PASS2_START + 1600)

    # short random stalls on a carrier at half rate
    second = start + 18 * 256 + 200
    case.carrier(second, second + 3 * 256, step=2)
    pattern = case.rng.random(4 * 256) < 0.3
    first_out = second + FIRST_WORD - 20
    case.ready[first_out:first_out + len(pattern)] = np.where(pattern, 0, 1)
    status_check(case, second + 3 * 256 + 1400, drops=True)
    case.finish()
    return case, ('llr_ready stalls: 550 cycles from a pass-2 start, an overflow with '
                  'whole-block drops, random stalls on a half-rate carrier')


NOISE_LEVELS = [20, 85, 20, 85, 0, 45, 700, 12, 1500, 95, 30]


def noise(lanes=2):
    case = Case('noise', 4900, seed=107, lanes=lanes)
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    case.carrier(start, start + len(NOISE_LEVELS) * 256)
    for index, sigma in enumerate(NOISE_LEVELS):
        block = slice(start + index * 256, start + (index + 1) * 256)
        case.noise[block] = sigma
        if sigma == 0:
            case.clean[block] = 1
    status_check(case, start + len(NOISE_LEVELS) * 256 + 900)
    return case, ('noise level changing from block to block, one noiseless block and two '
                  'that drive the samples to full scale')


def noise_half_rate(lanes=2):
    """The carrier of noise at one lane, sent to two lanes as a pair every other cycle.

    Both sizes then see the same symbols in blocks that open and close in the same cycles,
    so the model must give the same error sum, reciprocal and LLRs for every symbol.
    """
    single, _ = noise(1)
    single_blocks = single.prepare()[0]
    case = Case('noise_half_rate', 4900, seed=107, lanes=2)
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    end = start + len(NOISE_LEVELS) * 256
    case.carrier(start, end, step=2)
    for t in range(start, end, 2):
        case.fixed[t] = (single.data[t][0], single.data[t + 1][0])
    status_check(case, end + 900)
    case.comparison = compare_same_carrier(single_blocks, case.prepare()[0])
    return case, ('the carrier of noise at one lane as a pair every other cycle, with the '
                  'same reciprocal and LLRs in every block')


def compare_same_carrier(single, paired):
    """Reciprocal of each block at one and at two lanes; raises where the sizes differ."""
    if len(single) != len(paired):
        raise ValueError('%d blocks at one lane, %d at two lanes' % (len(single), len(paired)))
    rows = []
    for index, (one, two) in enumerate(zip(single, paired)):
        if one['symbols'] != two['symbols'] or one['error_sum'] != two['error_sum']:
            raise ValueError('block %d: %d symbols with error sum %d at one lane, %d with %d '
                             'at two lanes' % (index, one['symbols'], one['error_sum'],
                                               two['symbols'], two['error_sum']))
        if one['recip'] != two['recip']:
            raise ValueError('block %d: reciprocal %d at one lane, %d at two lanes (%d symbols, '
                             'error sum %d)' % (index, one['recip'], two['recip'],
                                                one['symbols'], one['error_sum']))
        llrs_one = [model.lane_field(word, 0) for word in one['words']]
        llrs_two = [model.lane_field(word, lane) for word in two['words'] for lane in (0, 1)]
        for symbol, (first, second) in enumerate(zip(llrs_one, llrs_two)):
            if first != second:
                raise ValueError('block %d symbol %d: LLRs %s at one lane, %s at two lanes'
                                 % (index, symbol, first, second))
        rows.append((index, one['symbols'], one['error_sum'], one['recip'], two['recip']))

    # A doubled reciprocal shows only in a block below saturation
    if all(row[3] == model.RECIP_MAX for row in rows):
        raise ValueError('every reciprocal is saturated, so the comparison cannot fail')
    return rows


def octants(u, v):
    """A folded point in all eight octants."""
    points = []
    for a, b in ((u, v), (v, u)):
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                points.append((sign_i * a, sign_q * b))
    return points


def corner_samples(coef_set, rng, count):
    """Samples on the demapper's decision edges for one set, then uniform ones."""
    table = model.point_table(coef_set)
    r2 = coef_set['radius'][1]
    folded = []
    for name, entry in table.items():
        if name != 'r2_squared':
            folded.append((entry[2], entry[3]))
    # points whose squared radius is within 40 of RADIUS2 squared
    threshold = []
    for u in range(r2 // 2, r2 + 41):
        for offset in range(-40, 41):
            rest = r2 * r2 + offset - u * u
            if rest < 0 or rest > u * u:
                continue
            v = int(np.sqrt(rest))
            if v * v == rest:
                threshold.append((offset, u, v))
    reached = {}
    for offset, u, v in threshold:
        reached.setdefault(offset, (u, v))
    for u in rng.integers(64, 2048, 12):
        u = int(u)
        for tangent in (model.TAN15, model.TAN22):
            edge = tangent * u // 4096
            folded += [(u, edge), (u, edge + 1)]
        folded += [(u, u), (u, u - 1)]
    names = [n for n in table if n != 'r2_squared']
    for first in names:
        for second in names:
            if first < second:
                a = table[first]
                b = table[second]
                folded.append(((a[2] + b[2]) // 2, (a[3] + b[3]) // 2))
    folded += [(2048, 2048), (2048, 0), (0, 0), (2048, 1), (1, 0)]
    others = []
    for u, v in folded:
        others += octants(u, v)
    order = rng.permutation(len(others))
    samples = []
    for u, v in reached.values():
        picks = octants(u, v)
        samples += [picks[k] for k in rng.choice(len(picks), 2, replace=False)]
    samples += [others[k] for k in order]
    samples = [(max(-2048, min(2047, i)), max(-2048, min(2047, q))) for i, q in samples]
    order = rng.permutation(min(len(samples), count))
    samples = [samples[k] for k in order]
    while len(samples) < count:
        samples.append(tuple(int(x) for x in rng.integers(-2048, 2048, 2)))
    return samples[:count]


def zero_coefficients(mod, radii):
    return {'mod': mod, 'radius': list(radii), 'lin': [(0, 0)] * 3, 'cub': [(0, 0)] * 3}


def unit_tap(mod, radii):
    """Centre tap 1.0, so pass 1's soft symbols decide pass 2's words."""
    coef_set = zero_coefficients(mod, radii)
    coef_set['lin'] = [(0, 0), (1024, 0), (0, 0)]
    return coef_set


def corners(lanes=2):
    case = Case('corners', 9400, seed=109, lanes=lanes)

    # Sets without coefficients show the decision edges to pass 2; unit centre
    # taps show pass 1's decisions. Commits alternate slots, so each set is
    # loaded while the other slot's blocks are in flight.
    sets = [zero_coefficients(1, (320, 909, 1686)),
            zero_coefficients(1, (400, 1100, 1900)),
            zero_coefficients(1, (330, 1190, 1800)),
            unit_tap(1, (350, 1000, 1500)),
            unit_tap(1, (320, 910, 1686)),
            zero_coefficients(0, (350, 1200, 1800)),
            unit_tap(1, (870, 910, 950)),
            unit_tap(0, (500, 1500, 1000))]
    bring_up(case, sets[0], 560)
    start = 720
    case.carrier(start, start + 31 * 256)
    for coef_set in sets[1:]:
        case.write_set(coef_set)
        applied = case.safe_commit(case.cursor)
        assert applied is not None
        case.wait_commit_done(at=applied + 40)

    openings, assigned, _, _ = case.assign(0)
    for opening, (_, coef_set) in zip(openings, assigned):
        samples = corner_samples(coef_set, case.rng, lanes * model.BLOCK_CYCLES)
        for k in range(model.BLOCK_CYCLES):
            case.fixed[opening + k] = tuple(samples[lanes * k:lanes * k + lanes])
    status_check(case, start + 31 * 256 + 900)
    return case, ('samples on the demapper\'s ring, sector and fold edges, ties and full '
                  'scale, through sets without coefficients and with a unit centre tap, '
                  'each loaded while the other slot is in flight')


def chain(lanes=2):
    case = Case('chain', 3400, seed=108, lanes=lanes)
    case.sent = RING_SETS['apsk32_45']
    set_a = fitted('apsk32_45', case.transponder)

    # own registers, refusals and read-back formats
    case.read(ID, ID_VALUE)
    case.write(ID, 0x1234, expect=EXPECT_ERROR)
    for address in UNMAPPED:
        case.read(address, expect=EXPECT_ERROR)
        case.write(address, 0xFFFF, expect=EXPECT_ERROR)
    for address in (STAT_RECIP, STAT_BLOCKS, STAT_DROPS, STAT_ERRORS):
        case.write(address, 0x0001, expect=EXPECT_ERROR)
    junk = [0xF000, 0x5000, 0xA000, 0x3000]
    for index, (address, value) in enumerate(sorted(set_registers(set_a).items())):
        case.write(address, value ^ junk[index % 4] if address > 3 else value | 0xF800)
    for address, value in sorted(set_registers(set_a).items()):
        case.read(address, shadow_readback(address, value))
    case.write(COMMIT, 0)
    case.read(COMMIT, 0)
    case.write(SNAPSHOT, 0)
    case.read(SNAPSHOT, 0)

    # forwarded requests and merged responses
    case.read(ID, ID_VALUE, hop=1, down_rdata=ID_VALUE)
    case.write(RADIUS1, 0x0123, hop=2)
    case.read(0x55, expect=EXPECT_ERROR, hop=3, down_error=1)
    case.read(RADIUS1 + 2, 0xBEEF, hop=3, down_rdata=0xBEEF)
    case.write(0x01, 0x0456, expect=EXPECT_ERROR, hop=1, down_error=1)

    # a second request before the response, same copy
    case.read(RADIUS1, set_a['radius'][0], kind=NOWAIT)
    case.read(RADIUS1 + 1, set_a['radius'][1])

    # own response meets a forwarded one: the forwarded passes
    case.read(ID, 0x1357, hop=1, down_rdata=0x1357, kind=NOWAIT)
    nudged = (set_registers(set_a)[CUB_M1_I + 5] + 1) & 0xFFFF
    case.write(CUB_M1_I + 5, nudged, expect=EXPECT_LOST, kind=NOWAIT, tries=4)
    case.shadow[CUB_M1_I + 5] = nudged
    case.read(CUB_M1_I + 5, shadow_readback(CUB_M1_I + 5, nudged), tries=8)

    # snapshot handshake
    case.write(SNAPSHOT, 1, kind=NOWAIT)
    case.read(STAT_BLOCKS, expect=EXPECT_ERROR, kind=NOWAIT, tries=1)
    case.write(SNAPSHOT, 1, expect=EXPECT_ERROR, tries=1)
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16)
    case.read(STAT_BLOCKS, 0)
    case.read(STAT_DROPS, 0)
    case.read(STAT_ERRORS, 0)

    # commit with a shadow write in the next cycle, then traffic on the set
    commit_at = case.cursor + 8
    case.commit(commit_at, kind=NOWAIT)
    case.write(RADIUS1, 0x0100, expect=EXPECT_ERROR, tries=1)
    case.wait_commit_done(tries=16)
    start = commit_at + 200
    case.carrier(start, start + 3 * 256)
    status_check(case, start + 3 * 256 + 900)
    case.finish()
    return case, ('register chain: forwarding, merged responses, back-to-back requests, '
                  'a response collision, unmapped and read-only addresses, snapshot and '
                  'commit refusals')


def limit_targets(coef_set, low, high):
    """Samples whose rounded raw LLRs take every value from low to high, in each label bit
    that reaches them. They are searched on rows near full-scale Q, where the distance
    differences are largest."""
    found = {}
    for q in range(-2048, -1760, 2):
        for i in range(-2048, 0):
            llrs = model.demap(i, q, coef_set)[0]
            for bit, llr in enumerate(llrs):
                reduced = model.rnd(llr, 10)
                if low <= reduced <= high:
                    found.setdefault((bit, reduced), (i, q))
    bits = sorted(set(bit for bit, _ in found))
    if not bits or any((bit, value) not in found for bit in bits for value in range(low, high + 1)):
        raise ValueError('no sample for every LLR from %d to %d' % (low, high))
    return sorted(set(found.values()))


def limit_block(coef_set, targets, recip, lanes):
    """A full block with every target in every lane, filled up to the given reciprocal.

    The fillers lie on the I axis, where the decision error falls steadily with I, so one
    value fills the block and a last cycle trims the error sum into the reciprocal's range.
    """
    pairs = [(sample,) * lanes for sample in targets]
    count = model.BLOCK_CYCLES
    symbols = lanes * count
    low = (symbols << 28) // (recip + 1) + 1
    high = (symbols << 28) // recip
    errors = sum(lanes * model.demap(i, q, coef_set)[2] for i, q in targets)
    axis = [model.demap(x, 0, coef_set)[2] for x in range(2048)]
    fillers = count - len(pairs) - 1
    middle = (low + high) // 2 - errors
    fill = min(range(2048),
               key=lambda x: abs(middle - fillers * lanes * axis[x] - lanes * axis[1024]))
    rest = middle - fillers * lanes * axis[fill]
    trim = min(range(2048), key=lambda x: abs(rest - lanes * axis[x]))
    pairs += [((fill, 0),) * lanes] * fillers + [((trim, 0),) * lanes]
    total = errors + fillers * lanes * axis[fill] + lanes * axis[trim]
    if model.reciprocal(symbols, total) != recip:
        raise ValueError('no fill gives a reciprocal of %d' % recip)
    return pairs


def limits(lanes=2):
    case = Case('limits', 2600, seed=110, lanes=lanes)

    # The block's LLRs reach the scaler's lower limit of -8192 after rounding, and a
    # reciprocal of 16k + 8 puts -8192 R exactly on a rounding tie. Each step inside the
    # limit then rounds one output step closer to zero, so the words show where the limit is.
    coef_set = zero_coefficients(0, (1500, 2047, 0))
    bring_up(case, coef_set, 560)
    start = 720
    targets = limit_targets(coef_set, -8196, -8185)
    case.carrier(start, start + 2 * model.BLOCK_CYCLES)
    for block, recip in enumerate((504, 248)):
        opening = start + block * model.BLOCK_CYCLES
        for k, pair in enumerate(limit_block(coef_set, targets, recip, lanes)):
            case.fixed[opening + k] = pair
    status_check(case, start + 2 * model.BLOCK_CYCLES + 900)
    case.finish()
    return case, ('LLRs around the scaler\'s lower limit in every lane, with reciprocals of '
                  '504 and 248 that put the limit on a rounding tie')


def carried(lanes=2):
    case = Case('carried', 3600, seed=111, lanes=lanes)
    set_a = fitted('apsk32_34', case.transponder)
    set_b = fitted('apsk32_45', case.transponder)
    set_c = fitted('apsk16_23', case.transponder)
    partial = [CTRL, RADIUS1, RADIUS1 + 1, RADIUS1 + 2,
               LIN_M1_I + 2, LIN_M1_I + 3, CUB_M1_I + 2, CUB_M1_I + 3]
    bring_up(case, set_a, 560)
    start = 720

    # B applies at an opening, and C waits for the slot that A still holds
    case.carrier(start, start + 1800)
    case.write_set(set_b, only=partial)
    applied = case.safe_commit(case.cursor)
    case.wait_commit_done(at=applied + 40)
    case.write_set(set_c, only=partial)
    case.safe_commit(case.cursor)
    reset = case.commits[-1]['at'] + 160
    assert reset < start + 1800

    # The first pair after rst_n comes on the first accepting edge. Its block opens before the
    # request has passed the clk side's synchronizer, which leaves reset with the datapath, so
    # that block keeps the cleared set and the next one takes C.
    origin = case.rst_pulse(reset, 8)
    assert case.applied(len(case.commits) - 1) is None
    case.valid[origin:] = 0
    case.carrier(origin, origin + 3 * model.BLOCK_CYCLES)
    case.wait_commit_done(at=origin + 20)
    status_check(case, origin + 3 * model.BLOCK_CYCLES + 900)
    case.finish()
    return case, ('a commit pending at rst_n and taken again after it, with the first pair '
                  'on the first accepting edge')


def radii_set(base, index):
    """The base set with its rings moved by index steps, so each commit shows in the LLRs."""
    coef_set = dict(base)
    coef_set['radius'] = [base['radius'][0] + 24 * index, base['radius'][1] + 36 * index,
                          base['radius'][2] - 28 * index]
    return coef_set


def write_radii(case, coef_set):
    for k in range(3):
        case.write(RADIUS1 + k, coef_set['radius'][k])


STOP_OFFSETS = list(range(8, 22, 2))
RESET_AFTER_APPLY = 20


def stopped_commit(lanes=2):
    case = Case('stopped_commit', 720, seed=112, lanes=lanes)
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 560)
    period = 920
    opening = 720
    case.extend(opening + period * (len(STOP_OFFSETS) + 1))
    case.carrier(opening, opening + 16)

    # COMMIT write, clk stops k cycles later, reg_rst_n while it is stopped
    for index, offset in enumerate(STOP_OFFSETS):
        coef_set = radii_set(base, index + 1)
        write_radii(case, coef_set)
        opening += period
        at = opening - 300
        case.commit(at, kind=NOWAIT)
        case.stop_clock(at + offset, 1500)
        case.reg_reset(2, tries=2)
        case.write(RADIUS1 + 1, 1500, expect=EXPECT_ERROR)
        case.read(COMMIT, 2, 0x3)
        case.write(COMMIT, 1, expect=EXPECT_ERROR)
        case.write(RADIUS1, 100, expect=EXPECT_ERROR)
        case.read(RADIUS1 + 1, coef_set['radius'][1])
        case.cursor = at + offset + 1
        case.wait_commit_done(at=opening + 40)
        case.carrier(opening, opening + 16)
    case.finish()
    return case, ('reg_rst_n while clk is stopped with a commit in the crossing, stops '
                  'swept over the synchronizer, refusals until the commit completes')


def opened_before(at):
    return lambda blocks: sum(1 for block in blocks if block['opening'] < at)


def recip_before(at):
    return lambda blocks: [block for block in blocks if block['opening'] < at][-1]['recip']


def stopped_snapshot(lanes=2):
    case = Case('stopped_snapshot', 720, seed=113, lanes=lanes)
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 560)
    period = 720
    opening = 720
    case.extend(opening + period * (len(STOP_OFFSETS) + 1) + 2400)
    case.carrier(opening, opening + 16)
    at = opening + 640
    case.snapshot_reads([(STAT_BLOCKS, opened_before(at), 0xFFFF, EXPECT_OK),
                         (STAT_RECIP, recip_before(at), 0xFFFF, EXPECT_OK)], at=at)

    # SNAPSHOT write, clk stops k cycles later, reg_rst_n while it is stopped
    for offset in STOP_OFFSETS:
        opening += period
        case.carrier(opening, opening + 16)
        at = opening + 640
        case.write(SNAPSHOT, 1, at=at, kind=NOWAIT)
        case.stop_clock(at + offset, 1500)
        case.reg_reset(2, tries=2)
        case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
        case.read(SNAPSHOT, 2, 0x3)
        case.write(SNAPSHOT, 1, expect=EXPECT_ERROR)
        case.read(STAT_RECIP, expect=EXPECT_ERROR)
        case.read(ID, ID_VALUE)
        case.cursor = at + offset + 1
        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16, at=at + offset + 1)
        case.read(STAT_BLOCKS, opened_before(at))
        case.read(STAT_RECIP, recip_before(at - 600))

    # COMMIT and SNAPSHOT accepted while clk is stopped, then reg_rst_n, then clk again
    coef_set = radii_set(base, 3)
    stop = opening + period + 4
    case.stop_clock(stop, 4000)
    case.cursor = stop
    case.write(RADIUS1, coef_set['radius'][0], at=stop)
    case.write(RADIUS1 + 1, coef_set['radius'][1])
    case.read(STAT_BLOCKS, opened_before(opening + 640))
    case.write(RADIUS1 + 2, coef_set['radius'][2])
    case.cursor = stop
    case.commit(stop)
    case.read(COMMIT, 3, 0x3)
    case.write(RADIUS1 + 2, 900, expect=EXPECT_ERROR)
    case.write(COMMIT, 1, expect=EXPECT_ERROR)
    case.read(RADIUS1 + 2, coef_set['radius'][2])
    case.write(SNAPSHOT, 1)
    case.read(SNAPSHOT, 3, 0x3)
    case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
    case.write(SNAPSHOT, 1, expect=EXPECT_ERROR)
    case.reg_reset(2)
    case.read(STAT_DROPS, expect=EXPECT_ERROR)
    case.read(COMMIT, 2, 0x3)
    case.read(SNAPSHOT, 2, 0x3)
    case.write(LIN_M1_I, 0x123, expect=EXPECT_ERROR)
    case.read(STAT_ERRORS, expect=EXPECT_ERROR)
    case.cursor = stop + 1
    case.wait_commit_done(at=stop + 1, tries=16)
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16)
    case.read(STAT_BLOCKS, opened_before(stop))
    case.carrier(stop + 200, stop + 216)
    status_check(case, stop + 1200)
    case.finish()
    return case, ('reg_rst_n while clk is stopped with a snapshot in the crossing, stops '
                  'swept over the synchronizer, then a commit and a snapshot accepted while '
                  'clk is stopped')


SLOW_CLK_PS = 100000


def slow_snapshot(case, at, phase):
    """A snapshot with reg_rst_n at one phase, then its status against the model.

    The level crosses each way through a synchronizer in a clock four times slower than
    reg_clk, so a status read on edge 3 right after the write is refused for certain. In
    the later phases the snapshot may have finished by edge 3, and the read may be refused
    or return the new snapshot, never the old one.
    """
    blocks = opened_before(at)
    if phase == 'written':
        case.write(SNAPSHOT, 1, at=at, kind=NOWAIT)
        case.reg_reset(2, tries=2)
        case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
        case.read(SNAPSHOT, 0, 0x1)
    elif phase == 'requested':
        case.write(SNAPSHOT, 1, at=at)
        case.read(SNAPSHOT, 3, 0x3)
        case.reg_reset(2)
        case.read(STAT_BLOCKS, blocks, expect=EXPECT_EITHER)
        case.read(SNAPSHOT, 0, 0x1)
    elif phase == 'acknowledged':
        case.write(SNAPSHOT, 1, at=at)
        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 2, 0x3, tries=12)
        case.reg_reset(2)
        case.read(STAT_BLOCKS, blocks, expect=EXPECT_EITHER)
        case.read(SNAPSHOT, 0, 0x1)
    else:
        case.write(SNAPSHOT, 1, at=at)
        case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
        case.reg_reset(2)
        case.read(STAT_BLOCKS, blocks)
        case.read(SNAPSHOT, 0, 0x3)
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
    case.read(STAT_BLOCKS, blocks)
    case.read(STAT_RECIP, recip_before(at - 600))


def slow_resets(lanes=2):
    case = Case('slow_resets', 6000, seed=114, lanes=lanes)
    case.clk_period_ps = SLOW_CLK_PS
    case.reg_cycle = 1
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 140)
    case.carrier(300, 316)
    slow_snapshot(case, 1000, 'written')

    # reg_rst_n right after the COMMIT write, the input idle
    coef_set = radii_set(base, 1)
    write_radii(case, coef_set)
    case.commit(1300, kind=NOWAIT)
    case.reg_reset(2, tries=2)
    case.write(RADIUS1 + 1, 1500, expect=EXPECT_ERROR)
    # the commit may have ended since edge 3
    case.read(COMMIT, 0, 0x1)
    case.read(RADIUS1 + 1, coef_set['radius'][1])
    case.wait_commit_done(tries=16)
    case.carrier(1500, 1516)

    # reg_rst_n while COMMIT reads 3, the commit pending for the next opening
    coef_set = radii_set(base, 2)
    write_radii(case, coef_set)
    case.commit(1800)
    case.read(COMMIT, 3, 0x3)
    case.reg_reset(2)
    case.write(RADIUS1, 100, expect=EXPECT_ERROR)
    case.read(COMMIT, 2, 0x3)
    case.write(COMMIT, 1, expect=EXPECT_ERROR)
    case.write(CTRL, 0, expect=EXPECT_ERROR)
    case.read(RADIUS1, coef_set['radius'][0])
    case.wait_commit_done(at=2140, tries=16)
    case.carrier(2100, 2116)
    slow_snapshot(case, 2800, 'requested')

    # reg_rst_n while COMMIT reads 2
    coef_set = radii_set(base, 3)
    write_radii(case, coef_set)
    case.commit(3100)
    case.op(POLL, COMMIT, 0, 0, EXPECT_OK, 2, 0x3, tries=12)
    case.reg_reset(2)
    # bit 1 may have cleared since the poll
    case.read(COMMIT, 0, 0x1)
    case.wait_commit_done(tries=16)
    case.write(RADIUS1 + 2, 1200)
    case.read(RADIUS1 + 2, 1200)
    case.write(RADIUS1 + 2, coef_set['radius'][2])
    case.carrier(3300, 3316)
    slow_snapshot(case, 4000, 'acknowledged')

    # reg_rst_n just after COMMIT reads 0
    coef_set = radii_set(base, 4)
    write_radii(case, coef_set)
    case.commit(4300)
    case.wait_commit_done(tries=16)
    case.reg_reset(2)
    case.write(RADIUS1, 300)
    case.read(COMMIT, 0, 0x3)
    case.read(RADIUS1, 300)
    case.carrier(4500, 4516)
    slow_snapshot(case, 5200, 'ready')
    case.finish()
    return case, ('clk at 100 ns: reg_rst_n right after the write, while the register reads '
                  '3, while it reads 2 and just after it reads 0, for a commit and a snapshot')


def opened_between(start, at):
    return lambda blocks: sum(1 for block in blocks if start <= block['opening'] < at)


def clear_commit_time(case, earliest):
    """The first time from earliest at which a commit of the shadow values is clear."""
    at = earliest
    while True:
        case.commits.append({'at': at, 'set': registers_to_set(case.shadow)})
        try:
            case.check_commit(len(case.commits) - 1)
            return at
        except ValueError:
            at += 4
        finally:
            case.commits.pop()


def traffic_resets(name, seed, clk_period_ps, reg_cycle, taken_stop, lanes):
    """Each reset alone in mid-traffic with transfers on edge 3, and rst_n at the phases of
    a commit and a snapshot held by a clk stop.

    taken_stop is the clk cycle after the SNAPSHOT write at which the clk side has taken the
    snapshot and still holds its acknowledge. It was found by trial, and a read while clk is
    stopped confirms the phase.
    """
    case = Case(name, 4000, seed=seed, lanes=lanes)
    case.clk_period_ps = clk_period_ps
    case.reg_cycle = reg_cycle
    base = fitted('apsk32_34', case.transponder)
    stop_ns = 6000
    bring_up(case, base, 140 * reg_cycle)
    start = 200 * reg_cycle + 100
    case.carrier(start, start + 3 * 256)

    # reg_rst_n alone mid-traffic, a shadow write and then a commit on edge 3
    case.reg_reset(3, at=start + 300)
    case.write(RADIUS1, radii_set(base, 1)['radius'][0])
    case.read(RADIUS1, radii_set(base, 1)['radius'][0])
    case.reg_reset(3)
    case.read(STAT_BLOCKS, 0)
    case.write(RADIUS1 + 1, radii_set(base, 1)['radius'][1])
    case.write(RADIUS1 + 2, radii_set(base, 1)['radius'][2])
    at = clear_commit_time(case, case.cursor + 8 * reg_cycle)
    case.reg_reset(3, at=at)
    case.commit(None, model_at=at)
    case.wait_commit_done()
    status_check_at = start + 3 * 256 + 700
    case.snapshot_reads([(STAT_BLOCKS, 3, 0xFFFF, EXPECT_OK)], at=status_check_at)

    # rst_n alone mid-traffic, the register port used while it is low, a pair on edge 3
    second = status_check_at + 200
    case.extend(second + 4000)
    case.carrier(second, second + 700)
    origin = case.rst_pulse(second + 400, 8)
    case.write(CUB_M1_I, 0x077, at=second + 400)
    case.read(CUB_M1_I, 0x077)
    case.read(STAT_BLOCKS, 3)
    case.carrier(origin, origin + 2 * 256)
    case.write(CUB_M1_I, set_registers(base)[CUB_M1_I])
    at = clear_commit_time(case, max(case.cursor, origin + 3 * 256 + 100))
    case.commit(at)
    case.wait_commit_done()

    # COMMIT and SNAPSHOT written while rst_n is low: both wait for the clk side
    third = at + 1000
    low = 60 * reg_cycle
    origin = case.rst_pulse(third, low)
    case.valid[third:origin] = 0
    coef_set = radii_set(base, 2)
    write_radii(case, coef_set)
    case.cursor = max(case.cursor, third)
    case.commit(case.cursor, model_at=origin + 70)
    case.read(COMMIT, 3, 0x3)
    case.write(SNAPSHOT, 1)
    case.read(SNAPSHOT, 3, 0x3)
    case.read(STAT_BLOCKS, expect=EXPECT_ERROR)
    case.write(RADIUS1, 100, expect=EXPECT_ERROR)
    assert case.cursor < third + low, (case.cursor, third + low)
    case.wait_commit_done(at=origin, tries=40)
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=12)
    case.read(STAT_BLOCKS, 0)
    opening = origin + 300
    case.carrier(opening, opening + 16)

    # rst_n while clk is stopped and the commit is still in the crossing: taken again
    coef_set = radii_set(base, 3)
    at = opening + 900
    case.cursor = max(case.cursor, at - 60 * reg_cycle)
    write_radii(case, coef_set)
    stop = at + 2
    case.extend(stop + 1500)
    origin = case.rst_pulse(stop + 1, 8)
    case.valid[stop + 1:origin] = 0
    case.stop_clock(stop, stop_ns)
    case.commit(at, model_at=origin + 70)
    case.read(COMMIT, 3, 0x3, tries=24)
    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
    case.cursor = stop + 1
    case.wait_commit_done(at=stop + 1, tries=40)
    opening = origin + 300
    case.carrier(opening, opening + 16)

    # the same for a snapshot, and rst_n once the clk side has taken it
    at = opening + 900
    case.cursor = max(case.cursor, at)
    stop = at + 2
    case.extend(stop + 1500)
    origin = case.rst_pulse(stop + 1, 8)
    case.valid[stop + 1:origin] = 0
    case.stop_clock(stop, stop_ns)
    case.write(SNAPSHOT, 1, at=at)
    case.read(SNAPSHOT, 3, 0x3, tries=24)
    case.read(STAT_RECIP, expect=EXPECT_ERROR)
    case.cursor = stop + 1
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=40, at=stop + 1)
    case.read(STAT_BLOCKS, 0)
    opening = origin + 300
    case.carrier(opening, opening + 16)

    at = opening + 900
    case.cursor = max(case.cursor, at)
    stop = at + taken_stop
    case.extend(stop + 1500)
    origin = case.rst_pulse(stop + 1, 8)
    case.valid[stop + 1:origin] = 0
    case.stop_clock(stop, stop_ns)
    case.write(SNAPSHOT, 1, at=at)
    case.read(SNAPSHOT, 2, 0x3, tries=24)
    case.read(STAT_RECIP, expect=EXPECT_ERROR)
    case.cursor = stop + 1
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=40, at=stop + 1)
    case.read(STAT_BLOCKS, 1)
    case.finish()
    return case


def nominal_resets(lanes=2):
    case = traffic_resets('nominal_resets', 115, 0, REG_CYCLE, 20, lanes)
    return case, ('each reset alone in mid-traffic with transfers on edge 3, a commit and a '
                  'snapshot written while rst_n is low, rst_n during a clk stop with a commit '
                  'in the crossing and with a snapshot before and after the clk side takes it')


def slow_traffic(lanes=2):
    case = traffic_resets('slow_traffic', 116, SLOW_CLK_PS, 1, 4, lanes)
    return case, ('as nominal_resets, with clk at 100 ns')


def acknowledged_reset(lanes=2):
    """rst_n with the commit applied and its acknowledge up, held there by a clk stop.

    The stop comes 20 cycles after the COMMIT write, found by trial. The first commit has no
    reset and shows by its read while clk is stopped that the acknowledge is up then.
    """
    case = Case('acknowledged_reset', 2800, seed=117, lanes=lanes)
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 560)
    case.carrier(720, 736)

    # stop with the acknowledge up, no reset: the commit completes once clk runs
    coef_set = radii_set(base, 1)
    write_radii(case, coef_set)
    at = 1800
    stop = at + 20
    case.stop_clock(stop, 6000)
    case.commit(at)
    case.read(COMMIT, 2, 0x3, tries=24)
    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
    case.cursor = stop + 1
    case.wait_commit_done(at=stop + 1, tries=40)
    case.carrier(2000, 2016)

    # the same stop with rst_n: the sets stay cleared and COMMIT reads 2 until clk runs
    coef_set = radii_set(base, 2)
    write_radii(case, coef_set)
    at = 3000
    stop = at + 20
    case.extend(stop + 3000)
    origin = case.rst_pulse(stop + 1, 8)
    case.stop_clock(stop, 6000)
    case.commit(at, model_at=stop - 12, acknowledged=True)
    case.read(COMMIT, 2, 0x3, tries=24)
    case.write(CUB_M1_I + 1, 0x055, expect=EXPECT_ERROR)
    case.read(COMMIT, 2, 0x3)
    case.cursor = stop + 1
    case.wait_commit_done(at=stop + 1, tries=40)
    case.carrier(origin + 300, origin + 316)

    # a new commit after rst_n
    at = clear_commit_time(case, origin + 1200)
    case.commit(at)
    case.wait_commit_done()
    case.carrier(at + 300, at + 316)
    case.finish()
    return case, ('rst_n while clk is stopped with the commit applied and its acknowledge up, '
                  'after the same stop without a reset')


def reset_after_apply(lanes=2):
    """rst_n a few cycles after the clk side applies a commit, before the register side has seen
    the acknowledge, with clk running at its nominal period.

    The clk side leaves reset while the commit level is still high, so its restarted synchronizer
    must not be taken as a fallen level: the acknowledge stays up and the commit is not applied
    again. The offset after the COMMIT write was found by trial, past the apply edge at which either
    outcome is allowed.
    """
    case = Case('reset_after_apply', 3600, seed=118, lanes=lanes)
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 560)
    case.carrier(720, 736)

    # the committed set would show in the block after the reset if it were applied again
    coef_set = radii_set(base, 1)
    write_radii(case, coef_set)
    at = 1800
    case.extend(at + 2400)
    origin = case.rst_pulse(at + RESET_AFTER_APPLY, 2)
    case.commit(at, acknowledged=True)
    case.wait_commit_done(tries=40)
    case.carrier(origin + 300, origin + 316)

    # a new commit after rst_n
    at = clear_commit_time(case, origin + 1200)
    case.commit(at)
    case.wait_commit_done()
    case.carrier(at + 300, at + 316)
    case.finish()
    return case, ('rst_n just after the clk side applies a commit, with the commit level still '
                  'high when the clk side leaves reset')


# rst_n comes this many cycles after pass 1 reads the short block's last pair
PASS1_CUT_OFFSET = 10


def reset_in_pass1(lanes=2):
    """rst_n while the last pairs of a block are inside pass 1's pipeline.

    The pass-1 clock gate shuts with the reset and opens again only with the next block's pass 1,
    so the cut block's side band waits in the pipeline until then, with the valid bits cleared. The
    cut block is noiseless, so a reciprocal formed from what it left in the sum would saturate, and
    the block after the reset is noisy enough that its own does not.
    """
    case = Case('reset_in_pass1', 3000, seed=119, lanes=lanes)
    base = fitted('apsk32_34', case.transponder)
    bring_up(case, base, 560)
    opening = 720
    count = 40
    case.carrier(opening, opening + count)
    case.noise[opening:opening + count] = 0
    case.clean[opening:opening + count] = 1
    origin = case.rst_pulse(opening + 260 + count - 1 + PASS1_CUT_OFFSET, 8)

    # rst_n cleared the live sets, so the block after it takes a new commit
    at = clear_commit_time(case, origin + 40)
    case.commit(at)
    case.wait_commit_done()
    after = origin + 400
    case.carrier(after, after + model.BLOCK_CYCLES)
    case.noise[after:after + model.BLOCK_CYCLES] = 700
    status_check(case, after + model.BLOCK_CYCLES + 900)
    case.finish()
    blocks, flags, _, _ = case.prepare()
    if flags[0] != CUT or not saturated(blocks[0]) or saturated(blocks[-1]):
        raise ValueError('reset_in_pass1: the cut block must saturate and the last must not')
    return case, ('rst_n while a noiseless block is in pass 1, then a noisy block whose '
                  'status must not show the cut one')


def threshold_samples(coef_set, rng, count):
    """Samples whose squared radius lies up to 4096 below RADIUS2 squared, in every octant."""
    r2 = coef_set['radius'][1]
    top = r2 * r2
    samples = []
    while len(samples) < count:
        target = top - int(rng.integers(1, 4097))
        u = int(rng.integers(int(r2 * 0.71) + 1, r2))
        rest = target - u * u
        if rest < 0:
            continue
        v = int(np.sqrt(rest))
        while v * v > rest:
            v -= 1
        if v > u or not top - 4096 <= u * u + v * v < top:
            continue
        picks = octants(u, v)
        samples.append(picks[int(rng.integers(0, len(picks)))])
    return samples


def ring_threshold(lanes=2):
    """A block just inside the middle ring of 32APSK, through a unit centre tap.

    RADIUS2 is 909, whose upper and lower six bits make a cross product with bit 5 set, so the
    squarer's cross term matters to pass 1's ring test for every sample of the block. The inner
    and outer rings lie within about 50 of it, so the ring test changes pass 1's nearest point
    and the weakest LLR, which the soft symbols and the reciprocal then carry to the LLR words.
    """
    case = Case('ring_threshold', 2000, seed=120, lanes=lanes)
    coef_set = unit_tap(1, (860, 909, 960))
    bring_up(case, coef_set, 560)
    start = 720
    case.carrier(start, start + model.BLOCK_CYCLES)
    samples = threshold_samples(coef_set, case.rng, lanes * model.BLOCK_CYCLES)
    for k in range(model.BLOCK_CYCLES):
        case.fixed[start + k] = tuple(samples[lanes * k:lanes * k + lanes])
    status_check(case, start + model.BLOCK_CYCLES + 900)
    return case, ('32APSK samples up to 4096 below RADIUS2 squared, through a unit centre '
                  'tap')


def revision(lanes=2):
    case = Case('revision', 1800, seed=121, lanes=lanes)
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    case.carrier(start, start + model.BLOCK_CYCLES)

    # REVISION and ID through the chain, a refused write that leaves REVISION as it was, and
    # the address below REVISION unmapped, with every bit of each response compared
    value = revision_value(lanes)
    case.read(REVISION, value)
    case.read(ID, ID_VALUE)
    case.write(REVISION, 0xFFFF, expect=EXPECT_ERROR)
    case.read(REVISION, value)
    case.read(REVISION - 1, expect=EXPECT_ERROR)
    case.write(REVISION - 1, 0xFFFF, expect=EXPECT_ERROR)
    case.read(REVISION, value)
    case.finish()
    return case, ('REVISION (0x%02X at this size, metal revision %d) and ID read through the '
                  'chain, a refused write to REVISION, 0x1D unmapped, with one block of traffic'
                  % (value, METAL_REVISION))


def snapshot_errors(case, at, high_water):
    """STAT_ERRORS of a snapshot written at clk cycle at, for a check of every bit: the drop bit
    from the nominal FIFO run, the saturation bit from the model, both over the blocks of that
    segment, and bit 2 as given. A block whose pass-2 start may fall in the snapshot's window
    stops the generator."""
    case.extend(at + 400)
    segment = case.segment_of(at)

    def value(blocks):
        nominal = case.fifo_run(blocks, 0, 0, 5, 0)
        mine = []
        for block, outcome in zip(blocks, nominal):
            if block['segment'] != segment:
                continue
            if at - PASS2_START - 8 <= block['opening'] < at + 100:
                raise ValueError('%s: block at %d too close to the snapshot at %d'
                                 % (case.name, block['opening'], at))
            if block['opening'] < at:
                mine.append((block, outcome))
        dropped = any(outcome is not None and not outcome[0] for _, outcome in mine)
        saturation = any(saturated(block) for block, _ in mine)
        return int(dropped) | int(saturation) << 1 | int(high_water) << 2

    return value


def high_water_snapshot(case, value, label, at=None):
    case.write(SNAPSHOT, 1, at=at)
    case.op(POLL, SNAPSHOT, 0, 0, EXPECT_OK, 0, 0x3, tries=16)
    case.read(STAT_ERRORS, value, expect=EXPECT_HIGH_WATER, label=label)


def overflow(case, start, label):
    """Three blocks from start behind a stalled llr_ready, the third dropped, then a snapshot
    while the FIFO still holds the first two. Returns the cycle at which llr_ready rises and
    the expected STAT_ERRORS of that snapshot.

    The first two blocks fill all 512 words by start + 1093 at the latest, and the stall lasts
    until the snapshot's read has been answered. A 64-cycle block that opens as llr_ready rises
    follows the dropped one in the LLR stream, so the bench sees the drop.
    """
    case.carrier(start, start + 3 * model.BLOCK_CYCLES)
    held = start + 1150
    copy = snapshot_errors(case, held, True)
    high_water_snapshot(case, copy, label, at=held)
    release = case.cursor + 40
    case.stall(start + PASS2_START - 40, release)
    case.carrier(release, release + 64)
    return release, copy


def fill(case, start):
    """As overflow, without the snapshot while the FIFO is full."""
    case.carrier(start, start + 3 * model.BLOCK_CYCLES)
    release = start + 1150
    case.stall(start + PASS2_START - 40, release)
    case.carrier(release, release + 64)
    return release


def high_water(lanes=2):
    case = Case('high_water', 14000, seed=122, lanes=lanes)
    case.expect_drops = True
    case.latency_limit = 0
    coef_set = fitted('apsk32_34', case.transponder)
    # the FIFO has drained and the block after the drop has left
    drained = FIRST_WORD + 160

    # 1: both resets at power-up, then a 128-pair block that leaves the FIFO far from full
    case.read(REVISION, expect=EXPECT_REVISION, label=8)
    case.read(STAT_ERRORS, 0, expect=EXPECT_HIGH_WATER, label=1)
    case.write_set(coef_set)
    case.commit(640)
    case.read(COMMIT, 0, 0x3, at=704)
    case.carrier(800, 928)
    at = 1600
    high_water_snapshot(case, snapshot_errors(case, at, False), 1, at=at)

    # 2 and 3: the first snapshot after the drain reports the flag, the next one does not
    release = fill(case, 1900)
    at = release + drained
    high_water_snapshot(case, snapshot_errors(case, at, True), 2, at=at)
    high_water_snapshot(case, snapshot_errors(case, at, False), 3)

    # 4: the snapshot's own edge cannot be placed from the ports, so the FIFO stays full from
    # before that snapshot to after it, and the condition holds at its edge whichever it is.
    # The copy then shows the earlier set and the flag stays set for the next snapshot.
    release, _ = overflow(case, case.cursor + 100, 4)
    at = release + drained
    high_water_snapshot(case, snapshot_errors(case, at, True), 4, at=at)
    high_water_snapshot(case, snapshot_errors(case, at, False), 4)

    # 5: rst_n alone with the flag set and a copy of 1; the copy is read right after the
    # reset, and the next snapshot finds the flag and the drop bit cleared
    release, copy = overflow(case, case.cursor + 100, 5)
    reset = release + drained
    origin = case.rst_pulse(reset, 8)
    case.read(STAT_ERRORS, copy, expect=EXPECT_HIGH_WATER, label=5, at=reset + 8)
    case.safe_commit(case.cursor)
    case.read(COMMIT, 0, 0x3, at=case.commits[-1]['at'] + 64)
    at = case.cursor
    high_water_snapshot(case, snapshot_errors(case, at, False), 5, at=at)
    assert origin < at

    # 6: reg_rst_n alone with the flag set and a copy of 1 keeps both
    release, copy = overflow(case, case.cursor + 100, 6)
    case.reg_reset(3, at=release + drained)
    case.read(STAT_ERRORS, copy, expect=EXPECT_HIGH_WATER, label=6)
    at = case.cursor
    high_water_snapshot(case, snapshot_errors(case, at, True), 6, at=at)
    high_water_snapshot(case, snapshot_errors(case, at, False), 6)

    # 7: both resets with the flag set and a copy of 1. rst_n ends first, so the read at the
    # first accepting edge after reg_rst_n comes after both.
    release, _ = overflow(case, case.cursor + 100, 7)
    both = release + drained
    case.rst_pulse(both, 20)
    case.reg_reset(8, at=both + 2)
    case.shadow = {address: 0 for address in SHADOW_ADDRESSES}
    case.read(STAT_ERRORS, 0, expect=EXPECT_HIGH_WATER, label=7)
    case.read(STAT_DROPS, 0)
    case.read(REVISION, expect=EXPECT_REVISION, label=8)
    at = case.cursor
    high_water_snapshot(case, snapshot_errors(case, at, False), 7, at=at)
    case.finish()

    # one drop in every fill, the same one under every predicted latency
    blocks, flags, drops_min, drops_max = case.prepare()
    droppable = [index for index, flag in enumerate(flags) if flag & DROPPABLE]
    if drops_min != drops_max or len(droppable) != drops_max or drops_max != 5:
        raise ValueError('%s: drops %d to %d in blocks %s, expected one in each of 5 fills'
                         % (case.name, drops_min, drops_max, droppable))
    return case, ('STAT_ERRORS bit 2 as the LLR FIFO\'s high-water flag, set by fills behind a '
                  'stalled llr_ready, copied and cleared by snapshots, through each reset alone '
                  'and both together, with REVISION at the testbench\'s metal revision')


def distinct_recips(case, indices):
    """Each listed block's reciprocal must differ from that of the two blocks before it.

    Pass 2 keeps one reciprocal per block parity, so a block scaled by the value of the block
    before it, or by the one that its parity register held before, would then show in its words.
    """
    blocks = case.prepare()[0]
    for index in indices:
        recip = blocks[index]['recip']
        for earlier in (index - 1, index - 2):
            if earlier >= 0 and blocks[earlier]['recip'] == recip:
                raise ValueError('%s: block %d has the reciprocal %d of block %d'
                                 % (case.name, index, recip, earlier))


SHORT_COUNTS = range(1, 15)


def short_block(lanes=2):
    case = Case('short_block', 3000, seed=123, lanes=lanes)
    case.gapless = True
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    t = 720
    short = []

    # a full block, then one of count pairs that opens as it closes, then idle
    for count in SHORT_COUNTS:
        case.extend(t + 3 * 256)
        short.append(len(case.openings()) + 1)
        case.carrier(t, t + 256 + count)
        case.noise[t:t + 256] = 30
        case.noise[t + 256:t + 256 + count] = 700 if count % 2 else 1500
        t += 3 * 256

    # the carrier runs two or three full blocks, then stops count pairs into the next
    for count in SHORT_COUNTS:
        full = 2 + count % 2
        case.extend(t + (full + 2) * 256)
        short.append(len(case.openings()) + full)
        case.carrier(t, t + full * 256 + count)
        case.noise[t:t + full * 256] = 45
        case.noise[t + full * 256:t + full * 256 + count] = 1500 if count % 2 else 700
        t += (full + 2) * 256
    status_check(case, t + 600)
    distinct_recips(case, short)
    return case, ('a full block and then one of 1 to 14 pairs, and a carrier that stops 1 to 14 '
                  'pairs into a block after two or three full ones, each short block at another '
                  'noise level')


THIRD_MIDDLE = 163
THIRD_COUNTS = range(1, 21)


def third_short(lanes=2):
    case = Case('third_short', 3000, seed=124, lanes=lanes)
    case.gapless = True
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    t = 720
    short = []

    # 256 pairs, 163 pairs, then count pairs in the block that opens as the second closes
    for count in THIRD_COUNTS:
        case.extend(t + 4 * 256)
        short.append(len(case.openings()) + 2)
        case.carrier(t, t + 256)
        case.carrier(t + 256, t + 256 + THIRD_MIDDLE)
        case.carrier(t + 512, t + 512 + count)
        case.noise[t:t + 256] = 30
        case.noise[t + 256:t + 256 + THIRD_MIDDLE] = 300
        case.noise[t + 512:t + 512 + count] = 1500 if count % 2 else 700
        t += 4 * 256
    status_check(case, t + 600)
    distinct_recips(case, short)
    return case, ('a full block, one of 163 pairs and a third of 1 to 20 pairs that opens as '
                  'the second closes, then idle, each block at its own noise level')


GAPLESS_STALL = 37


def stall_gapless(lanes=2):
    case = Case('stall_gapless', 3000, seed=125, lanes=lanes)
    case.latency_limit = 0
    case.gapless = True
    bring_up(case, fitted('apsk32_34', case.transponder), 560)

    # one stalled edge at word 24 of the first block, then on another carrier at word 159 of
    # the second, so that one word stays stored to the end of each carrier
    t = 720
    for stalled in (609, FIRST_WORD + 256 + 159):
        case.extend(t + 6 * 256 + 1200)
        case.carrier(t, t + 6 * 256)
        case.stall(t + stalled, t + stalled + 1)
        t += 6 * 256 + 1200

    # 256, 255 and 256 pairs back to back, with 37 stalled cycles in the first block's output
    case.extend(t + 3 * 256 + 1200)
    case.carrier(t, t + 256)
    case.carrier(t + 256, t + 511)
    case.carrier(t + 512, t + 768)
    case.stall(t + FIRST_WORD + 100, t + FIRST_WORD + 100 + GAPLESS_STALL)
    t += 3 * 256 + 1200
    status_check(case, t)
    return case, ('llr_ready low at one edge while words are stored, at an even and at an odd '
                  'word, and 37 cycles low ahead of blocks of 256, 255 and 256 pairs, with a '
                  'word due in every cycle while any is stored')


SPARSE_BLOCKS = 60
SPARSE_PERIOD = 100


def sparse_stalls(lanes=2):
    case = Case('sparse_stalls', 3000, seed=126, lanes=lanes)
    case.latency_limit = 0
    case.gapless = True
    bring_up(case, fitted('apsk32_34', case.transponder), 560)
    start = 720
    end = start + SPARSE_BLOCKS * 256
    case.extend(end + FIRST_WORD + 1200)
    case.carrier(start, end)

    # one cycle low in every hundred while the carrier's words leave, from word 50 on
    for t in range(start + FIRST_WORD + 50, end + FIRST_WORD, SPARSE_PERIOD):
        case.ready[t] = 0
    status_check(case, end + FIRST_WORD + 600)
    return case, ('continuous carrier of 60 blocks with llr_ready low in one cycle of every '
                  '100, 154 cycles in all, and no block dropped')


BUILDERS = [workload, duty, commits, resets_clk, resets_reg, stall, noise, corners, chain,
            limits, carried, stopped_commit, stopped_snapshot, slow_resets, nominal_resets,
            slow_traffic, acknowledged_reset, reset_after_apply, reset_in_pass1,
            ring_threshold, revision, high_water, short_block, third_short, stall_gapless,
            sparse_stalls]

# Builders by lane count; the twin of noise exists at two lanes only
SIZES = {2: BUILDERS + [noise_half_rate], 1: BUILDERS}


def write_readme(summaries):
    lines = [
        'Testbench cases',
        '===============',
        '',
        'Every file in this folder is generated by ``%s`` from the reference' % GENERATOR,
        'model and must not be edited. Run ``python3 %s`` to write them again.' % GENERATOR,
        '',
        'Each case has five files, all read with ``$readmemh``:',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - file',
        '     - content',
        '   * - ``NAME.info.hex``',
        '     - 0x4D54 and the lane count, lengths, limits and the expected drop',
        '       range, 32 bits a line, in word 14 the ``clk`` period in ps where a',
        '       case sets its own, and in word 15 a 1 where the testbench checks that',
        '       every due word is on the port (word 14 is then 0 for the default)',
        '   * - ``NAME.stim.hex``',
        '     - one line per ``clk`` cycle: ``clk`` stops after this cycle (bit 53,',
        '       for the time in ps in bits 31 to 0), rst_n low (52), ``llr_ready`` (49),',
        '       ``in_valid`` (48) and ``in_data`` (bits 47 to 0, or 23 to 0 at one lane)',
        '   * - ``NAME.ops.hex``',
        '     - register operations in order, with their expected responses',
        '   * - ``NAME.blocks.hex``',
        '     - per expected block its flags, reset segment, word count and first word',
        '   * - ``NAME.words.hex``',
        '     - per expected LLR word its entry cycle (bits 83 to 60) and the word',
        '',
        'The samples are APSK symbols through a transponder model with memory (a',
        'two-tap filter, AM/AM and AM/PM compression, another filter) and Gaussian',
        'noise at a fixed seed. The Volterra coefficients are a least-squares fit of',
        'that distortion on noiseless symbols. The bit errors of hard decisions',
        'after pass 1 and after pass 2 show what the second pass gains. They are',
        'counted only in blocks that use a fitted set on transponder samples, because',
        'the other sets (complemented bits, no coefficients, a unit centre tap) and',
        'the decision-edge samples are there to exercise the datapath, not to',
        'equalize.',
        '',
    ]
    lines += case_table(summary for summary in summaries if summary['lanes'] == 2)
    lines += [
        '',
        'One-lane cases',
        '--------------',
        '',
        'The cases of ``menkar_teq_one_lane`` are in ``one_lane/``, with the same',
        'names, seeds and file kinds, and the testbench reads them when ``LANES`` is',
        'defined as 1. The same builders write them with one sample per cycle, so',
        '``in_data`` is 24 bits and each LLR word 30 bits, and the model forms the',
        'reciprocal from the block\'s symbol count. A block holds at most 256 symbols',
        'there, so the bit counts below are about half of those above. Every run of',
        'the bench and of the extra bench applies at one lane. The register side and',
        'its handshakes are the same at both sizes, so the clock stops found by trial',
        'at two lanes are kept, and each run\'s read while ``clk`` is stopped confirms',
        'its phase there too.',
        '',
        'At one lane ``noise`` is also a comparison of the sizes. Its carrier of one',
        'symbol per cycle is sent again at two lanes in ``noise_half_rate``, as a pair',
        'every other cycle, so the blocks of both open in the same cycles and hold',
        'the same 256 symbols. The generator stops unless both give the same error',
        'sum, reciprocal and LLRs in every block, and unless some block is below',
        'saturation, where a reciprocal formed at one lane from the pair count (c',
        '2^29 / S) would come out twice as large. ``tests/same_carrier_fault.py``',
        'forms it that way and must see the comparison fail.',
        '',
    ]
    lines += case_table(summary for summary in summaries if summary['lanes'] == 1)
    for summary in summaries:
        if summary['comparison']:
            lines += comparison_table(summary['comparison'])
    lines += [
        '',
        'Short blocks and a gapless output',
        '---------------------------------',
        '',
        'Blocks close by time, so a carrier that stops a few pairs into a block gives',
        'a short block whose pass 1 and division end early, while pass 2 still',
        'scales the block before it. ``short_block`` puts a block of 1 to 14 pairs',
        'right after a full one, then ends a carrier 1 to 14 pairs into a block',
        'after two or three full ones. ``third_short`` sends 256 pairs, 163 pairs',
        'and then 1 to 20 pairs in the block that opens as the second closes. Each',
        'short block has a noise level of its own, and the generator stops unless',
        'its reciprocal differs from those of the two blocks before it, so a block',
        'scaled by another block\'s reciprocal shows as a word mismatch.',
        '',
        'Info word 15 turns on a check of the output rate. A word is due %d cycles' % FIRST_WORD,
        'after its pair entered, the latency without back-pressure, and a stall of',
        '``llr_ready`` delays every later word by the stall. In every cycle outside',
        '``rst_n`` and its release in which the next word of a required block is',
        'due or overdue, ``llr_valid`` must be high, else the testbench fails with',
        'the cycle, the block and the word. So after a stall the stored words must',
        'leave one a cycle until the FIFO is empty again. ``stall_gapless`` stalls',
        'one edge at word 24 of a carrier and one at word 159 of another. It then',
        'sends blocks of 256, 255 and 256 pairs with %d cycles stalled in the' % GAPLESS_STALL,
        'first one\'s output, so that the words of the odd block pass the FIFO',
        'behind a backlog. ``sparse_stalls`` runs %d blocks with ``llr_ready``' % SPARSE_BLOCKS,
        'low in one cycle of every %d, so the backlog grows to 154 words. The' % SPARSE_PERIOD,
        'generator\'s FIFO model still finds 256 words free at every pass-2 start,',
        'so no block may be dropped, and the status check expects ``STAT_DROPS`` 0',
        'and ``STAT_ERRORS`` bit 0 clear. All four cases set the check. With',
        '``llr_ready`` high no word may wait longer than %d cycles, so the check' % FIRST_WORD,
        'holds for the short blocks too.',
        '',
        'What the cases leave out',
        '------------------------',
        '',
        'Commits are placed at least 64 ``clk`` cycles from every block opening and',
        'every slot-free boundary, so the synchronizer latency never decides which',
        'block takes a set. The window in which either block may take it is not',
        'exercised. In the same way, FIFO drops are predicted under a spread of',
        'internal latencies and the stalls are placed so that every prediction',
        'agrees, which leaves the exact free-space threshold unprobed.',
        '',
        'Every stall of the cases with the output-rate check begins while words are',
        'stored, so no case asks for a word at its due cycle behind a stall that',
        'began with the FIFO empty.',
        '',
        '``STAT_ERRORS`` bit 2, the high-water flag, is predicted from the same FIFO',
        'runs. Each accepted block counts all its words from its decision, and each',
        'word counts until it is fetched, between 0 and %d cycles before it leaves.' % HIGH_WATER_LEAD,
        'Bit 2 is expected set when every run has fewer than 256 words free at least',
        '%d cycles inside the window of the snapshot (from the previous snapshot or' % HIGH_WATER_MARGIN,
        '``rst_n`` up to its own edge), and clear when no run comes within %d cycles' % HIGH_WATER_MARGIN,
        'of that window. Otherwise the bit is left out of the comparison, which no',
        'case needs at present. Note that a continuous carrier sets the flag even with',
        '``llr_ready`` high, since each block is accepted while the last words of the',
        'one before are still to be written. The cases that expect bit 2 clear never',
        'reach the high water at all, so no case checks that a snapshot clears the',
        'flag.',
        '',
        'The one commit that lands next to an opening is in ``carried``. Its request',
        'is held through ``rst_n``, and the clk side\'s synchronizer leaves reset on',
        'the same edge as the scheduler, so with the first pair on the first',
        'accepting edge the block opens exactly one cycle before the commit is',
        'pending. That block keeps the cleared set and the next one takes the commit.',
        '',
        '``reg_clk`` keeps one phase against ``clk`` in every run except',
        '``resets`` with ``+domain=reg``, where its period is 25.13 ns so that the',
        'phase drifts, ``slow_resets`` and ``slow_traffic``, where ``clk`` runs at',
        '100 ns, and the runs with ``clk`` stops. A stop holds ``clk`` low after a',
        'falling edge, so the phase after it differs. Scan and ``test_mode`` are',
        'held at 0 throughout.',
        '',
        'The stops that catch a request inside the ``clk`` side\'s synchronizer are',
        'swept from 8 to 20 cycles after the write in ``stopped_commit`` and',
        '``stopped_snapshot``, since where the synchronizer ends cannot be seen at',
        'the ports. The stops that hold an acknowledge up were found by trial, and a',
        'read while ``clk`` is stopped confirms each. With ``clk`` at 100 ns a',
        'commit or snapshot may end before edge 3 after a ``reg_rst_n`` that follows',
        'its first read, so there the checks accept a refusal or the new value.',
        '',
        'Sign-off takes the twelve runs of the bench, ``high_water`` among them, and,',
        'as a second bench, the seven handshake runs, ``reset_in_pass1``,',
        '``ring_threshold``, ``revision``, ``short_block``, ``third_short``,',
        '``stall_gapless`` and ``sparse_stalls`` at both sizes and',
        '``noise_half_rate`` at two lanes.',
        '',
        '``revision`` expects ``REVISION`` to read the lane count in bits 5 and 4',
        'and ``METAL_REVISION`` of ``%s`` in bits 3 to 0, now' % GENERATOR,
        '%d. A release that changes the metal revision changes that one line and' % METAL_REVISION,
        'writes the cases again.',
        '',
        '``high_water`` takes the metal revision from the testbench instead, 1',
        'unless ``+metal_revision=`` gives another. ``REVISION`` must read that',
        'revision, and ``STAT_ERRORS`` bit 2 must follow the high-water flag from',
        'revision 1 on and read 0 below it, so on release 1.4\'s RTL the run fails',
        'on both. Its checks are numbered in the log: 1 after the power-up reset,',
        '2 the first snapshot after a fill, 3 the next one, 4 a snapshot while',
        'the FIFO stays full and the two after it, 5 ``rst_n`` alone, 6',
        '``reg_rst_n`` alone, 7 both resets and 8 ``REVISION``.',
        '',
        'Every snapshot that expects the flag set comes after the FIFO has held',
        'all 512 words behind a stalled ``llr_ready``. Every one that expects it',
        'clear follows a drained FIFO with no traffic since the snapshot before it,',
        'apart from the 128-pair block of check 1, which leaves with ``llr_ready``',
        'high. The expected values therefore hold whether or not the free words',
        'that the flag counts take off the words that accepted blocks have still',
        'to write.',
        '',
        'A set at exactly the edge that takes a snapshot cannot be placed from the',
        'ports, so the run holds the FIFO full across one snapshot instead. The',
        'condition then holds at that edge and at every edge after it, so a flag',
        'that the snapshot clears in spite of a set in the same cycle is set again',
        'one edge later and is not told apart from one that stays set.',
    ]
    with open(os.path.join(CASE_DIR, 'README.rst'), 'w') as out:
        out.write('\n'.join(lines) + '\n')


def case_table(summaries):
    lines = [
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - case',
        '     - content',
        '     - cycles',
        '     - blocks',
        '     - words',
        '     - bit errors, pass 1 / pass 2',
    ]
    for summary in summaries:
        errors1, errors2, bits = summary['errors']
        errors = '%d / %d of %d' % (errors1, errors2, bits) if bits else 'not counted'
        lines += ['   * - ``%s``' % summary['name'],
                  '     - %s' % summary['title'],
                  '     - %d' % summary['cycles'],
                  '     - %d' % summary['blocks'],
                  '     - %d' % summary['words'],
                  '     - %s' % errors]
    return lines


def comparison_table(rows):
    lines = [
        '',
        '.. list-table:: Reciprocal of each block of ``noise``',
        '   :header-rows: 1',
        '',
        '   * - block',
        '     - noise sigma',
        '     - symbols n',
        '     - error sum S',
        '     - R, one lane',
        '     - R, two lanes',
    ]
    for index, symbols, error_sum, one, two in rows:
        lines += ['   * - %d' % index,
                  '     - %d' % NOISE_LEVELS[index],
                  '     - %d' % symbols,
                  '     - %d' % error_sum,
                  '     - %d' % one,
                  '     - %d' % two]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lanes', type=int, choices=sorted(SIZES), action='append',
                        help='write the cases of this lane count only (default both)')
    parser.add_argument('names', nargs='*', help='write these cases only')
    options = parser.parse_args()
    sizes = options.lanes or [2, 1]
    summaries = []
    for lanes in sizes:
        for builder in SIZES[lanes]:
            if options.names and builder.__name__ not in options.names:
                continue
            case, title = builder(lanes)
            summary = case.write_files(title)
            summaries.append(summary)
            high_water = ' '.join('x' if bit is None else str(bit) for bit in summary['high_water'])
            print('%-11s %d %5d cycles %3d ops %3d blocks (%d required) %6d words  '
                  'bit errors %d / %d of %d%s%s'
                  % (case.name, lanes, summary['cycles'], summary['ops'], summary['blocks'],
                     summary['required'], summary['words'], *summary['errors'],
                     '  drops %d to %d' % summary['drops'] if summary['drops'] else '',
                     '  high water %s' % high_water if high_water else ''))
            for index, symbols, error_sum, one, two in summary['comparison'] or []:
                print('    block %2d  n %3d  S %9d  R %5d at one lane, %5d at two'
                      % (index, symbols, error_sum, one, two))
    if not options.names and not options.lanes:
        write_readme(summaries)


if __name__ == '__main__':
    main()
