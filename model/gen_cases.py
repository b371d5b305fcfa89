#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import pathlib
import sys

# one thread per worker process
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ffe_model import (  # noqa: E402
    CAPTURE, INTEG_MAX, INTEG_MIN, PASS, PRE, REG_ENABLES, REG_FREEZE, REG_LVL0, REG_RB_DATA, REG_SELECT,
    REG_STATUS, REG_STEP, REG_TH0, ROWS, SLOT_OF_SUB, FfeLane, Inputs, bus_from_samples, frame, package_taps,
    slots_from_bus,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

ROUND = 1536
RST_N_MIN = 48
RST_RING_MIN = 32

# a freeze frame consumed at ring edge j stops the engine at clk edge 8j + FREEZE_STOP
FREEZE_STOP = 19

MARK_ROUND_COUNT = 1
MARK_BURST = 2

SOURCE_INTEGRATOR = 0
SOURCE_CAPTURE = 1
SOURCE_ROUND_COUNT = 2


# pulse responses at symbol spacing, main cursor at 0
# The long channel has interference at every cursor that the equalizer reaches, with signs mixed so that
# the inverse does not cancel itself out towards the far taps: every tap settles at 2 or more.
LONG_REACH = {-2: 0.1, -1: 0.13, 0: 1.0, 1: 0.1, 2: 0.1, 3: 0.08, 4: -0.08, 5: -0.08, 6: 0.08, 7: 0.08, 8: -0.08}
SHORT_REACH = {-2: 0.02, -1: 0.08, 0: 1.0, 1: 0.16, 2: 0.07, 3: 0.035, 4: 0.015, 5: 0.008}


class Channel:
    SPAN = range(-3, 9)

    def __init__(self, rng, pulse=SHORT_REACH, unit=11.0, noise=0.5):
        self.rng = rng
        self.pulse = pulse
        self.unit = unit
        self.noise = noise
        self.gain = 1.0 + 0.04 * rng.standard_normal(32)
        self.offset = 0.6 * rng.standard_normal(32)
        self.skew = rng.uniform(-0.08, 0.08, 32)
        self.bandwidth = rng.uniform(0.0, 0.12, 32)
        span = list(self.SPAN)
        self.response = np.array([[self._tap(k, i) for i in span] for k in range(32)])
        self.ahead = -span[0]
        self.depth = span[-1]
        self.stream = rng.integers(0, 4, 32 + self.ahead + self.depth)

    def _pulse(self, t):
        # catmull-rom between the listed cursors
        base = int(np.floor(t))
        frac = t - base
        p = [self.pulse.get(base + d, 0.0) for d in (-1, 0, 1, 2)]
        return 0.5 * ((2 * p[1]) + (-p[0] + p[2]) * frac + (2 * p[0] - 5 * p[1] + 4 * p[2] - p[3]) * frac ** 2
                      + (-p[0] + 3 * p[1] - 3 * p[2] + p[3]) * frac ** 3)

    def _tap(self, k, i):
        # sub-ADC k samples late by its skew and sees its own first-order bandwidth loss
        now = self._pulse(i + self.skew[k])
        before = self._pulse(i - 1 + self.skew[k])
        return (1.0 - self.bandwidth[k]) * now + self.bandwidth[k] * before

    def row(self):
        self.stream = np.concatenate([self.stream[32:], self.rng.integers(0, 4, 32)])
        levels = 2 * self.stream - 3
        # cursor i of sub-channel k reads the symbol at index depth + k - i
        index = self.depth + np.arange(32)[:, None] - np.array(list(self.SPAN))[None, :]
        isi = (self.response * levels[index]).sum(axis=1)
        analog = self.gain * self.unit * isi + self.offset + self.noise * self.rng.standard_normal(32)
        samples = np.clip(np.round(analog), -64, 63).astype(np.int64)
        symbols = self.stream[self.depth:self.depth + 32]
        return samples, symbols

    def scale(self):
        return 64.0 * self.unit


class Frame:
    def __init__(self, word):
        self.word = word
        self.answer = None
        self.row = None


class Bench:
    def __init__(self, name, seed, taps, twin=True, pulse=SHORT_REACH):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.model = FfeLane(taps, seed=seed * 4 + 1)
        self.twin = FfeLane(taps, seed=seed * 4 + 2) if twin else None
        self.channel = Channel(np.random.default_rng(seed * 4 + 3), pulse)
        self.rst_n = 0
        self.rst_ring_n = 0
        self.adc_bus = 0
        self.ring_valid = 0
        self.ring_data = 0
        self.frames = collections.deque()
        self.sent = {}
        self.stim = []
        self.expect = []
        self.symbols = []
        self.channel_row = []
        self.adc_valid = []
        self.accepted = []
        self.marks = {}
        self.pick = None
        self.release_row = None

        # what the model did, for the generator's own checks
        self.row_symbol = {}
        self.error_signs = {}
        self.held_results = []
        self.ring_endings = []
        self.watch = None

    @property
    def row(self):
        return len(self.stim)

    # one row

    def _adc(self, mode, samples):
        if mode == "on":
            samples, symbols = self.channel.row()
            self.adc_bus = bus_from_samples(samples)
            return 1, symbols, True
        if mode == "codes":
            self.adc_bus = bus_from_samples(self.pick() if samples is None else samples)
            return 1, None, False
        if mode == "run":
            samples, symbols = self.channel.row()
            self.adc_bus = bus_from_samples(samples)
            return 0, symbols, False
        if mode == "junk":
            self.adc_bus = int.from_bytes(self.rng.bytes(28), "little")
            return 0, None, False
        return 0, None, False

    def tick(self, count=1, adc="off", samples=None):
        if count < 0:
            raise RuntimeError(f"{self.name}: row {self.row} is already past the planned row {self.row + count}")
        for _ in range(count):
            k = self.row
            if k == self.release_row:
                self.rst_n = 1
            if k % 8 == 0:
                if self.frames:
                    item = self.frames.popleft()
                    self.ring_valid = 1
                    self.ring_data = item.word
                    self.sent[k // 8] = item
                else:
                    self.ring_valid = 0
            adc_valid, symbols, on_channel = self._adc(adc, samples)
            inputs = Inputs(self.rst_n, self.rst_ring_n, adc_valid, self.ring_valid, self.ring_data, self.adc_bus)
            before = self._observe()
            out = self.model.step(inputs)
            if self.twin is not None:
                self._compare(k, out, self.twin.step(inputs))
            self._note(k, before)

            self.stim.append((self.rst_n << 259) | (self.rst_ring_n << 258) | (adc_valid << 257)
                             | (self.ring_valid << 256) | (self.ring_data << 224) | self.adc_bus)
            dec = (out.dec_valid << 64 | out.dec_data) if out.check_dec else 0
            ring = (out.ring_out_valid << 32 | out.ring_out_data) if out.check_ring else 0
            self.expect.append((out.check_dec << 99) | (out.check_ring << 98) | ((dec >> 64) << 97)
                               | ((ring >> 32) << 96) | ((dec & ((1 << 64) - 1)) << 32) | (ring & 0xFFFFFFFF))
            packed = 0
            if symbols is not None and adc_valid:
                packed = int(sum(int(s) << (2 * c) for c, s in enumerate(symbols)))
            self.symbols.append(packed)
            self.channel_row.append(on_channel)
            self.adc_valid.append(adc_valid)
            self.accepted.append(bool(adc_valid and self.model.ready and self.model.r2))

            if k % 8 == 1 and (k // 8) in self.sent:
                item = self.sent.pop(k // 8)
                item.answer = out.ring_out_data if out.ring_out_valid and out.check_ring else None
                item.row = k

    def _observe(self):
        model = self.model
        return model.rb_seq, model.rack, model.rbusy, model.rsettle, not model.p2

    def _note(self, k, before):
        # row k drove the model through clk edge k
        model = self.model
        rb_seq, rack, rbusy, rsettle, r_rclk = before
        if model.lc_valid[0]:
            self.row_symbol[model.lc_row[0]] = k - 3
        if model.ecap_valid:
            self.error_signs[k - 7] = model.ecap_err
        if rb_seq == 3 and model.rack != rack:
            self.held_results.append((k, model.c_hold, model.c_refused, model.c_complete))
        if rbusy and not model.rbusy:
            ending = "completed" if rsettle == 1 and not r_rclk else "abandoned"
            self.ring_endings.append((k, ending, rsettle != 0, model.rb_sample))
        if self.watch is not None:
            self.watch(k)

    def _compare(self, k, out, twin):
        same = (out.check_dec, out.check_ring) == (twin.check_dec, twin.check_ring)
        if out.check_dec:
            same = same and (out.dec_valid, out.dec_data) == (twin.dec_valid, twin.dec_data)
        if out.check_ring:
            same = same and (out.ring_out_valid, out.ring_out_data) == (twin.ring_out_valid, twin.ring_out_data)
        if not same:
            raise RuntimeError(f"{self.name}: row {k} depends on the power-up state")

    def mark(self, code, row=None):
        row = self.row if row is None else row
        if self.marks.get(row, code) != code:
            raise RuntimeError(f"{self.name}: two marks on row {row}")
        self.marks[row] = code

    # ring access

    def send(self, word):
        item = Frame(word)
        self.frames.append(item)
        return item

    def write(self, addr, value, hop=0):
        return self.send(frame(hop, 1, addr, value & 0xFFFFF))

    def read(self, addr, hop=0):
        return self.send(frame(hop, 0, addr, 0))

    def wait(self, item, adc="off", limit=4000):
        start = self.row
        while item.row is None:
            if self.row - start > limit:
                raise RuntimeError(f"{self.name}: no answer to frame {item.word:08x}")
            self.tick(adc=adc)
        return item.answer

    def status(self, adc="off"):
        answer = self.wait(self.read(REG_STATUS), adc)
        return None if answer is None else answer & 0xFFFFF

    def wait_ready(self, adc="off", limit=4000):
        start = self.row
        while True:
            value = self.status(adc)
            if value is not None and value & 0x19 == 0x08:
                return
            if self.row - start > limit:
                raise RuntimeError(f"{self.name}: configuration never completed")

    def readback(self, select, adc="off"):
        self.write(REG_SELECT, select)
        while True:
            value = self.status(adc)
            if value is not None and not value & 2:
                break
        item = self.read(REG_RB_DATA)
        self.wait(item, adc)
        item.status = value
        return item

    def program(self, config, adc="off"):
        for addr, value in config:
            self.write(addr, value)
        self.wait_ready(adc)

    # run phases

    def power_up(self, rst_n_rows=RST_N_MIN, rst_ring_rows=RST_RING_MIN):
        self.rst_n = 0
        self.rst_ring_n = 0
        for k in range(max(rst_n_rows, rst_ring_rows)):
            self.rst_n = int(k >= rst_n_rows)
            self.rst_ring_n = int(k >= rst_ring_rows)
            self.tick()
        self.rst_n = 1
        self.rst_ring_n = 1
        self.wait_ready()

    def flush(self, adc="off"):
        while self.frames or self.sent:
            self.tick(adc=adc)

    def align(self, adc="off"):
        while self.row % 8:
            self.tick(adc=adc)

    def drain(self, rows=24):
        self.tick(rows)

    # results

    def converged(self):
        n = self.row
        good = []
        for k in range(n - 9):
            if not (self.accepted[k] and self.channel_row[k]):
                continue
            word = self.expect[k + 9]
            ok = (word >> 99) & 1 and (word >> 97) & 1 and ((word >> 32) & ((1 << 64) - 1)) == self.symbols[k]
            good.append((k, bool(ok)))
        first = 0
        for index, (k, ok) in enumerate(good):
            if not ok:
                first = index + 1
        tail = [k for k, _ in good[first:]]
        if len(tail) < ROUND:
            return set()
        return set(tail)

    def burst_marks(self):
        n = self.row
        for k in range(16, n - 9):
            if not self.accepted[k] or any(self.adc_valid[k - 16:k]):
                continue
            window = self.expect[k + 1:k + 10]
            drained = all((w >> 99) & 1 and not (w >> 97) & 1 for w in window[:-1])
            arrives = (window[-1] >> 99) & 1 and (window[-1] >> 97) & 1
            if drained and arrives:
                self.mark(MARK_BURST, k)

    def files(self):
        self.burst_marks()
        converged = self.converged()
        n = self.row
        tx = [((1 << 64) if k in converged else 0) | self.symbols[k] for k in range(n)]
        return {
            "rows.hex": f"{n:08x}\n",
            "stim.hex": "".join(f"{w:065x}\n" for w in self.stim),
            "expect.hex": "".join(f"{w:025x}\n" for w in self.expect),
            "tx.hex": "".join(f"{w:017x}\n" for w in tx),
            "marks.hex": "".join(f"{self.marks.get(k, 0):02x}\n" for k in range(n)),
        }, {"rows": n, "converged": len(converged), "first_converged": min(converged) if converged else None}


# configuration words

def channel_config(bench, step, enables=None, freeze=0):
    scale = bench.channel.scale()
    level = int(round(scale))
    config = [(REG_TH0, -2 * level), (REG_TH0 + 1, 0), (REG_TH0 + 2, 2 * level)]
    config += [(REG_LVL0 + i, value * level) for i, value in enumerate((-3, -1, 1, 3))]
    config += [(REG_STEP, step), (REG_ENABLES, (1 << bench.taps) - 1 if enables is None else enables)]
    config += [(REG_FREEZE, freeze)]
    return config


def integrator_select(sub, tap):
    return (SOURCE_INTEGRATOR << 14) | (sub << 4) | tap


def capture_select(buffer, row, half):
    return (SOURCE_CAPTURE << 14) | (buffer << 12) | (row << 4) | half


def round_count_select():
    return SOURCE_ROUND_COUNT << 14


def wait_state(bench, state, rows_from=0, pass_index=None, adc="on", limit=4000):
    start = bench.row
    model = bench.model
    while True:
        position = model.eng_row if state == CAPTURE else model.eng_read
        if model.eng_state == state and position >= rows_from and (pass_index is None or model.eng_pass == pass_index):
            return
        if bench.row - start > limit:
            raise RuntimeError(f"{bench.name}: engine never reached state {state}")
        bench.tick(adc=adc)


def round_count_readback(bench, adc="on"):
    bench.align(adc)
    item = bench.readback(round_count_select(), adc)
    bench.mark(MARK_ROUND_COUNT, item.row)
    return item


# runs

def run_workload(bench):
    taps = []
    bench.watch = lambda k: taps.append((bench.model.integ >> 6).astype(np.int8))
    bench.power_up()
    bench.program(channel_config(bench, step=7))
    bench.align()
    start = bench.row
    bench.tick(6 * ROUND, adc="on")

    # finer step once the taps have been acquired
    bench.program([(REG_STEP, 6)], adc="on")
    bench.tick(start + 9 * ROUND - bench.row, adc="on")

    # two round-count readbacks with identical timing, fifteen rounds apart
    first_start = bench.row
    first = round_count_readback(bench)
    bench.tick(first_start + 15 * ROUND - bench.row, adc="on")
    second = round_count_readback(bench)
    if second.row - first.row != 15 * ROUND:
        raise RuntimeError(f"workload: round-count answers are {second.row - first.row} rows apart")

    bench.tick(start + 25 * ROUND - bench.row, adc="on")
    bench.drain()

    # every tap of every sub-channel non-zero from convergence to the end
    converged = bench.converged()
    if not converged:
        raise RuntimeError("workload: decisions never equal the transmitted symbols for a whole round")
    settled = np.abs(np.array(taps[min(converged):]))
    zero_taps = int((settled == 0).sum())
    if zero_taps:
        raise RuntimeError(f"workload: {zero_taps} zero taps after convergence")
    bench.final_taps = taps[-1]
    return {"round_counts": (first.answer & 0xFFFF, second.answer & 0xFFFF), "zero_taps": zero_taps,
            "least_tap": int(settled.min())}


def start_traffic(bench, step=7, rounds=0):
    bench.power_up()
    bench.program(channel_config(bench, step=step))
    bench.align()
    bench.tick(rounds * ROUND, adc="on")


def run_idle(bench):
    start_traffic(bench, rounds=4)

    # stop only once the last pass's beats have landed
    wait_state(bench, CAPTURE, rows_from=16)
    idle_start = bench.row
    bench.tick(200)
    selects = [integrator_select(sub, tap) for sub, tap in ((0, 2), (5, 3), (13, 1), (22, 4), (31, 9), (16, 0))]
    first = [bench.readback(select).answer for select in selects]
    bench.tick(idle_start + 2400 - bench.row)
    second = [bench.readback(select).answer for select in selects]
    if first != second:
        raise RuntimeError("idle: taps moved while adc_valid was low")
    bench.align()
    bench.tick(idle_start + 3200 - bench.row)
    bench.tick(ROUND, adc="on")
    bench.drain()
    return {"idle_rows": 3200}


def run_partial(bench):
    start_traffic(bench, rounds=6)
    bench.program([(REG_STEP, 6)], adc="on")
    bench.tick(3 * ROUND, adc="on")
    wait_state(bench, CAPTURE, rows_from=16)

    # the four farthest post-cursor taps, which alone read window slots 0 to 3
    enables = ((1 << bench.taps) - 1) & ~(15 << (bench.taps - 4))
    bench.program([(REG_ENABLES, enables), (REG_FREEZE, 1)], adc="on")
    frozen = bench.row
    bench.tick(3 * ROUND, adc="on")
    bench.drain()
    errors = decision_errors(bench, frozen, bench.row)
    if errors:
        raise RuntimeError(f"partial: {errors} wrong decisions with taps 7 to 10 disabled")
    return {"enables": f"{enables:03x}"}


def compute_reset_in_traffic(bench, release_frame, low_rows=RST_N_MIN):
    bench.flush("on")
    bench.align("on")
    bench.tick(8 * int(bench.rng.integers(4, 12)), adc="on")
    bench.rst_n = 0
    bench.tick(low_rows, adc="on")

    # release on a ring row, so that the frame and adc_valid both meet the first cycle out of reset
    bench.rst_n = 1
    release = bench.row
    bench.wait(bench.send(release_frame), "on")
    if release % 8 or (bench.stim[release] >> 224) & 0x1FFFFFFFF != (1 << 32) | release_frame:
        raise RuntimeError(f"{bench.name}: release frame missed row {release}")
    bench.wait_ready("on")


def run_rst_compute(bench):
    start_traffic(bench, rounds=2)
    compute_reset_in_traffic(bench, frame(0, 0, REG_STATUS, 0))
    reset_taps = [bench.readback(integrator_select(sub, tap), "on").answer for sub, tap in ((3, 2), (3, 3), (30, 0))]
    bench.tick(ROUND, adc="on")
    compute_reset_in_traffic(bench, frame(0, 1, REG_TH0 + 1, 32))
    bench.readback(integrator_select(12, 2), "on")
    bench.tick(ROUND, adc="on")
    dropped = dropped_selects(bench)
    bench.drain()
    return {"taps_after_reset": [f"{value & 0xFFFF:04x}" for value in reset_taps], "dropped_selects": dropped}


def run_rst_ring(bench):
    start_traffic(bench, rounds=2)
    bench.align("on")
    bench.tick(8 * 3 + 5, adc="on")
    bench.rst_ring_n = 0
    bench.tick(20, adc="on")

    # dropped while the ring domain is in reset
    bench.read(REG_STATUS)
    bench.tick(28, adc="on")
    bench.align("on")

    # a status read in every ring cycle from the release on
    bench.rst_ring_n = 1
    items = [bench.read(REG_STATUS) for _ in range(4)]
    bench.flush("on")
    bench.wait_ready("on")
    bench.tick(ROUND // 2, adc="on")
    bench.program(channel_config(bench, step=7), adc="on")
    bench.tick(ROUND, adc="on")
    bench.drain()
    return {"release_answers": [None if i.answer is None else f"{i.answer:08x}" for i in items]}


def random_register_write(bench):
    addr = int(bench.rng.integers(0, 10))
    if addr < 7:
        value = int(bench.rng.integers(-1 << 17, 1 << 17))
    elif addr == REG_STEP:
        value = int(bench.rng.integers(0, 16))
    elif addr == REG_ENABLES:
        value = int(bench.rng.integers(0, 1 << bench.taps))
    else:
        value = int(bench.rng.integers(0, 2))
    return addr, value


def pulse_reset(bench, kind):
    rows = RST_N_MIN if kind != "ring" else RST_RING_MIN
    for k in range(rows):
        if kind in ("n", "both"):
            bench.rst_n = 0
        if kind in ("ring", "both"):
            bench.rst_ring_n = int(k >= RST_RING_MIN)
        bench.tick(adc="on")
    bench.rst_n = 1
    bench.rst_ring_n = 1


def sweep(kind):
    return range(0, 48, 4) if kind == "ring" else range(48)


def run_rst_min_cfg(bench):
    start_traffic(bench, rounds=1)
    count = 0
    for kind in ("n", "both", "ring"):
        for offset in sweep(kind):
            bench.align("on")
            bench.write(*random_register_write(bench))
            bench.tick(offset, adc="on")
            pulse_reset(bench, kind)
            bench.wait_ready("on")
            count += 1
    bench.tick(64, adc="on")
    bench.drain()
    return {"resets": count}


def random_select(bench, served):
    source = int(bench.rng.integers(0, 3))
    if source == SOURCE_INTEGRATOR:
        return integrator_select(int(bench.rng.integers(0, 32)), int(bench.rng.integers(0, 16)))
    if source == SOURCE_CAPTURE or served:
        return capture_select(int(bench.rng.integers(0, 4)), int(bench.rng.integers(0, 256)),
                              int(bench.rng.integers(0, 2)))
    return round_count_select()


def run_rst_min_rb(bench):
    start_traffic(bench, rounds=1)
    wait_state(bench, CAPTURE, rows_from=16)
    count = 0
    outcomes = collections.Counter()
    for frozen in (False, True):
        for kind in ("n", "both", "ring"):
            if kind == "n":
                offsets = range(0, 56, 4) if frozen else range(56)
            else:
                offsets = range(0, 40, 4) if kind == "ring" or frozen else range(40)
            for offset in offsets:
                if frozen and not bench.model.reg_freeze:
                    bench.program([(REG_FREEZE, 1)], "on")
                bench.align("on")
                start = bench.row
                if kind != "n":
                    select = random_select(bench, frozen)
                elif frozen:
                    select = capture_select(int(bench.rng.integers(0, 4)), int(bench.rng.integers(0, 256)),
                                            int(bench.rng.integers(0, 2)))
                else:
                    select = integrator_select(int(bench.rng.integers(0, 32)), PRE)
                bench.write(REG_SELECT, select)
                bench.tick(offset, adc="on")
                pulse_reset(bench, kind)
                bench.wait_ready("on")
                data = bench.read(REG_RB_DATA)
                status = bench.wait(bench.read(REG_STATUS), "on")
                outcome = readback_after_reset(bench, kind, start, data.answer, status)
                outcomes[outcome] += 1
                count += 1
    bench.drain()
    return {"resets": count, "outcomes": dict(sorted(outcomes.items()))}


def readback_after_reset(bench, kind, start, answer, status):
    # a word that leaves bit 2 clear is exactly what the compute side read, and anything else reads 0
    if answer is None or status is None:
        raise RuntimeError(f"{bench.name}: unchecked answer after the reset from row {start}")
    data = answer & 0xFFFF
    refused = (status >> 2) & 1
    complete = (status >> 5) & 1
    held = [result for result in bench.held_results if result[0] > start]
    endings = [ending for ending in bench.ring_endings if ending[0] >= start]
    if status & 2:
        raise RuntimeError(f"{bench.name}: readback from row {start} still in flight after the reset")
    if kind != "n":
        if (data, refused, complete) != (0, 0, 0):
            raise RuntimeError(f"{bench.name}: ring reset left readback data {data:04x}, status {status:02x}")
        return "ring reset"
    if not endings:
        raise RuntimeError(f"{bench.name}: readback from row {start} neither completed nor was abandoned")
    ending = endings[0]
    if not refused:
        if not held or (data, complete) != (held[0][1], held[0][3]) or held[0][2]:
            raise RuntimeError(f"{bench.name}: readback from row {start} passed {data:04x}, which was not read")
        return "completed"
    if data or complete:
        raise RuntimeError(f"{bench.name}: refused readback from row {start} left {data:04x}, status {status:02x}")
    if ending[1] == "completed":
        return "refused"
    if not ending[2]:
        return "abandoned before arrival"
    if held and ending[3][0] == held[0][1] and ending[3][2] == held[0][2]:
        return "abandoned after arrival"
    return "abandoned after a cleared arrival"


def read_after_select(bench, select):
    # the documented readback steps from the select write on
    written = bench.write(REG_SELECT, select)
    bench.wait(written, "on")
    while True:
        status = bench.status("on")
        if status is not None and not status & 2:
            break
    data = bench.wait(bench.read(REG_RB_DATA), "on")
    if data is None:
        raise RuntimeError(f"{bench.name}: unchecked register 11 after the select at row {written.row}")
    return written.row // 8, data & 0xFFFF, status


def dropped_selects(bench):
    ring_in_reset = {}

    def note(k):
        if (k + 1) % 8 == 0:
            ring_in_reset[(k + 1) // 8] = not bench.model.p2

    def check_dropped(edge, before, previous, data, status, seen):
        if before is None or before & 0x12 != seen or not ring_in_reset[edge]:
            raise RuntimeError(f"{bench.name}: select at ring edge {edge} not written as planned")
        if previous.status & 4 or (data, status & 0x24) != (0, 0x04):
            raise RuntimeError(f"{bench.name}: select dropped at ring edge {edge} left {data:04x}, "
                               f"status {status:02x}")

    def check_pulse(low):
        levels = [(bench.stim[k] >> 259) & 1 for k in range(low - 1, low + RST_N_MIN + 1)]
        if levels != [1] + [0] * RST_N_MIN + [1]:
            raise RuntimeError(f"{bench.name}: rst_n from row {low} not low for exactly {RST_N_MIN} rows")

    bench.watch = note
    dropped = 0

    # rst_n first seen by the ring at the edge of the select, after a status read with bits 1 and 4 at 0
    previous = None
    for phase, sub in enumerate((0, 5, 9, 14, 18, 23, 27, 31)):
        if phase % 2 == 0:
            previous = bench.readback(round_count_select(), "on")
        bench.align("on")
        edge = bench.row // 8 + 4
        low = 8 * edge - 25 + phase
        bench.tick(low - bench.row, adc="on")
        bench.rst_n = 0
        bench.release_row = low + RST_N_MIN
        bench.tick(8 * (edge - 2) + 1 - bench.row, adc="on")
        before = bench.status("on")
        taken, data, status = read_after_select(bench, integrator_select(sub, PRE))
        if taken != edge or ring_in_reset[edge - 1]:
            raise RuntimeError(f"{bench.name}: the ring saw rst_n before ring edge {edge}")
        check_dropped(edge, before, previous, data, status, 0x00)
        dropped += 1

        # repeated once bit 4 has read 1 and then 0
        bench.wait_ready("on")
        check_pulse(low)
        previous = bench.readback(integrator_select(sub, PRE), "on")
        if previous.status & 4:
            raise RuntimeError(f"{bench.name}: repeated readback of sub-channel {sub} refused")

    # select in the first ring cycles after the release, with status bit 4 still at 1
    for phase, sub in enumerate((2, 7, 11, 16, 20, 25, 28, 30)):
        previous = bench.readback(integrator_select(sub, PRE), "on")
        bench.align("on")
        low = bench.row + 16 + phase
        bench.tick(low - bench.row, adc="on")
        bench.rst_n = 0
        release = low + RST_N_MIN
        bench.release_row = release

        # first frame after the release, and the ring edge that first sees the release
        first = -(-release // 8)
        clear = -(-(release + 2) // 8) + 2
        edge = first if phase % 2 == 0 else clear - 1
        bench.tick(8 * (edge - 2) + 1 - bench.row, adc="on")
        before = bench.status("on")
        taken, data, status = read_after_select(bench, integrator_select(sub, PRE))
        check_dropped(edge, before, previous, data, status, 0x10)
        dropped += 1
        bench.wait_ready("on")
        check_pulse(low)
        if taken != edge or edge < first or not ring_in_reset[clear - 1] or ring_in_reset[clear]:
            raise RuntimeError(f"{bench.name}: the ring did not see the release of row {release} at ring edge {clear}")

    bench.tick(64, adc="on")
    bench.watch = None
    return dropped


def run_ring(bench):
    bench.power_up()

    # every register written, then read back
    patterns = [(REG_TH0, 0x2AAAA), (REG_TH0 + 1, 0x15555), (REG_TH0 + 2, -1), (REG_LVL0, -(1 << 17)),
                (REG_LVL0 + 1, (1 << 17) - 1), (REG_LVL0 + 2, 0), (REG_LVL0 + 3, -5), (REG_STEP, 0xF),
                (REG_ENABLES, 0x2AA), (REG_FREEZE, 1), (REG_SELECT, integrator_select(5, 3))]
    for addr, value in patterns:
        bench.write(addr, value | (0x3 << 18 if value >= 0 else 0))
    bench.wait_ready()
    for addr in list(range(16)) + [20, 33, 63]:
        bench.read(addr)
    bench.flush()

    # read-only and unused addresses drop writes
    for addr in (REG_RB_DATA, REG_STATUS, 13, 40, 63):
        bench.write(addr, 0xFFFFF)
    for addr in (REG_RB_DATA, REG_STATUS, 13, 40, 63):
        bench.read(addr)
    bench.flush()

    # frames for the other slices pass with their hop count decremented
    for hop in range(1, 32):
        if hop % 2:
            bench.send(frame(hop, 1, REG_TH0, 0x12345 + hop))
        else:
            bench.send(frame(hop, 0, REG_STATUS, 0xABCDE))
    bench.read(REG_TH0)
    bench.read(REG_STATUS)
    bench.flush()

    # writes while a transfer is in flight
    bench.program(channel_config(bench, step=7))
    bench.write(REG_TH0, -1500)
    bench.tick(8 * 2)
    bench.write(REG_TH0 + 1, 8)
    bench.tick(8)
    bench.write(REG_TH0 + 1, 0)
    bench.wait_ready()
    bench.write(REG_TH0, -2 * int(round(bench.channel.scale())))
    bench.wait_ready()

    # readbacks with traffic and the engine running
    bench.tick(2 * ROUND, adc="on")
    for sub, tap in ((0, 2), (31, 9), (17, 0), (9, 12), (9, 15), (4, 5)):
        bench.readback(integrator_select(sub, tap), "on")
    bench.readback(3 << 14, "on")
    bench.readback(capture_select(0, 10, 0), "on")
    bench.readback(capture_select(2, 200, 1), "on")
    previous = round_count_readback(bench)

    # a second select while one readback is in flight is dropped, and register 11 keeps the previous
    # result until the first one completes
    bench.align("on")
    bench.write(REG_SELECT, integrator_select(6, 2))
    bench.write(REG_SELECT, integrator_select(7, 3))
    bench.read(REG_SELECT)
    bench.read(REG_STATUS)
    bench.tick(8 * 4, adc="on")
    early = bench.read(REG_RB_DATA)
    bench.flush("on")
    while bench.status("on") & 2:
        pass
    late = bench.wait(bench.read(REG_RB_DATA), "on")
    if early.answer != previous.answer or late == previous.answer:
        raise RuntimeError("ring: register 11 changed before the readback completed, or not after")

    # capture buffers with the engine stopped
    bench.program([(REG_FREEZE, 1)], "on")
    bench.tick(ROUND // 4, adc="on")
    for buffer in range(4):
        for row in (0, 1, 128, 255):
            bench.readback(capture_select(buffer, row, row & 1), "on")
    bench.readback(capture_select(1, 77, 0), "on")
    bench.readback(capture_select(1, 77, 1), "on")
    bench.tick(64, adc="on")
    bench.drain()
    return {}


def run_freeze(bench):
    start_traffic(bench, rounds=1)

    # freeze in mid-capture, then in mid-pass
    wait_state(bench, CAPTURE, rows_from=100)
    bench.program([(REG_FREEZE, 1)], "on")
    bench.tick(300, adc="on")
    bench.program([(REG_FREEZE, 0)], "on")
    wait_state(bench, PASS, rows_from=60, pass_index=2)
    bench.program([(REG_FREEZE, 1)], "on")
    bench.tick(300, adc="on")
    bench.program([(REG_FREEZE, 0)], "on")

    # tap enable and step changes in mid-round
    enables = (1 << bench.taps) - 1
    wait_state(bench, CAPTURE, rows_from=128)
    bench.program([(REG_ENABLES, enables & ~(1 << 4))], "on")
    wait_state(bench, PASS, rows_from=128, pass_index=2)
    bench.program([(REG_ENABLES, enables), (REG_STEP, 8)], "on")
    wait_state(bench, PASS, rows_from=200, pass_index=4)
    bench.program([(REG_STEP, 6)], "on")

    # freeze landing between two back-to-back beats, then just before both
    cut = [freeze_at_beat(bench, 1, phase=0), freeze_at_beat(bench, 3, phase=1)]
    bench.tick(ROUND, adc="on")

    # complete-block flag
    block_flag_checks(bench)
    bench.drain()
    return {"beats_around_freeze": cut}


def freeze_at_beat(bench, pass_index, phase):
    # a gap sets the phase of the next block, and a freeze written at ring edge j stops the engine at edge
    # 8j + FREEZE_STOP
    wait_state(bench, CAPTURE, rows_from=20)
    gap = 4
    while (bench.row + gap + 1 + 524 - FREEZE_STOP - phase) % 8:
        gap += 1
    bench.tick(gap)
    n0 = bench.row + 1
    beat = n0 + 524 + 256 * pass_index
    ring_edge = (beat - FREEZE_STOP - phase) // 8
    if 8 * ring_edge + FREEZE_STOP + phase != beat:
        raise RuntimeError("freeze: beat edge off the ring grid")
    while bench.row < 8 * ring_edge:
        bench.tick(adc="on")
    bench.write(REG_FREEZE, 1)
    bench.tick(adc="on")
    if bench.model.n0 != n0:
        raise RuntimeError("freeze: block did not start where expected")
    bench.wait_ready("on")
    bench.tick(200, adc="on")
    taps = [tap for edge, tap in bench.model.beat_log if beat - 2 <= edge <= beat + 2]
    bench.program([(REG_FREEZE, 0)], "on")
    return taps


def run_gaps(bench):
    start_traffic(bench, rounds=1)
    modes = ("run", "junk", "off")

    # gaps in capture restart the block
    wait_state(bench, CAPTURE, rows_from=40)
    for index, length in enumerate((1, 2, 3, 100)):
        bench.tick(length, adc=modes[index % 3])
        bench.tick(40, adc="on")

    # gaps in the passes leave the round running
    wait_state(bench, PASS, rows_from=30, pass_index=1)
    for index, length in enumerate((1, 2, 3, 200)):
        bench.tick(length, adc=modes[index % 3])
        bench.tick(50, adc="on")
    wait_state(bench, PASS, rows_from=240, pass_index=4)
    bench.tick(3, adc="run")
    bench.tick(30, adc="on")

    # alternate valid and gap rows for a while, then sustained traffic
    for _ in range(64):
        bench.tick(adc="on")
        bench.tick(adc="run")
    bench.tick(2 * ROUND, adc="on")
    bench.drain()
    return {}


def run_extremes(bench):
    bench.power_up()
    top = (1 << 17) - 1
    bottom = -(1 << 17)

    def codes(rows, pick):
        bench.pick = pick
        bench.tick(rows, adc="codes")

    def mixed(ends=0.3):
        samples = bench.rng.integers(-64, 64, 32)
        extreme = bench.rng.random(32) < ends
        return np.where(extreme, np.where(bench.rng.random(32) < 0.5, -64, 63), samples)

    # out-of-order thresholds and levels on full-range codes
    bench.program([(REG_TH0, 3000), (REG_TH0 + 1, -3000), (REG_TH0 + 2, 0), (REG_LVL0, 5000),
                   (REG_LVL0 + 1, bottom), (REG_LVL0 + 2, top), (REG_LVL0 + 3, -7), (REG_STEP, 13)])
    bench.align()
    codes(ROUND + 64, mixed)
    bench.pick = lambda: np.full(32, 63)

    # with every level at the bottom, positive codes drive every integrator to its low limit
    bench.program([(REG_TH0, -40000), (REG_TH0 + 1, 0), (REG_TH0 + 2, 40000)]
                  + [(REG_LVL0 + i, bottom) for i in range(4)] + [(REG_STEP, 15)], "codes")
    wait_state(bench, CAPTURE, rows_from=16, adc="codes")
    codes(ROUND + 32, lambda: np.full(32, 63))
    codes(64, lambda: np.full(32, -64))

    # the largest sum against the lowest level, then saturation at the top
    codes(ROUND + 32, lambda: np.full(32, -64))
    codes(64, lambda: np.full(32, 63))
    codes(64, lambda: np.full(32, -64))

    # every level at the top
    bench.program([(REG_LVL0 + i, top) for i in range(4)], "codes")
    codes(ROUND + 32, lambda: np.full(32, -64))
    codes(ROUND // 2, mixed)

    rounds = sweep_taps(bench, lambda: mixed(0.1))

    # every tap disabled once while it holds a large value, then enabled again
    every = (1 << bench.taps) - 1
    for enables in (0x555 & every, 0xAAA & every, every):
        bench.program([(REG_ENABLES, enables)], "codes")
        bench.tick(200, adc="codes")
    bench.drain()
    return {"integrators": [int(bench.model.integ.min()), int(bench.model.integ.max())], "sweep_rounds": rounds}


# step and move of each sweep round for taps fed by an even sub-channel (the others move the other way),
# which takes every tap through -128, 127 and values holding each of the eight Booth bit triplets in each
# digit position. The round at step 2 leaves bits below the tap set, which the readbacks show.
SWEEP = ((14, -1), (2, 1), (13, 1), (11, -1), (9, -1), (7, -1), (6, -1), (11, -1), (9, -1), (14, 1), (12, -1),
         (8, 1), (9, 1))


def wait_block(bench, n0, adc="codes", limit=2 * ROUND):
    # capture row 16 of the block starting at symbol n0, after the last beat of the round before
    start = bench.row
    model = bench.model
    while not (model.eng_state == CAPTURE and model.n0 == n0 and model.eng_row >= 16):
        if bench.row - start > limit:
            raise RuntimeError(f"{bench.name}: block {n0} never started")
        bench.tick(adc=adc)


def sweep_taps(bench, full_range):
    top = (1 << 17) - 1
    sub = np.arange(32)
    feed_odd = (sub[:, None] + PRE - np.arange(bench.taps)[None, :]) % 2 == 1
    first = None

    # with every level at the top every error is negative, so a tap moves up when the samples feeding it
    # are mostly positive in the block, and the capture rows lean 7:1 to the sign of the planned move
    def pick():
        if first is not None:
            symbol = bench.row + 1
            block, phase = divmod(symbol - first + 4, ROUND)
            if block < len(SWEEP) and phase < 256 + 8:
                up = np.where(sub % 2 == 0, SWEEP[block][1], -SWEEP[block][1]) > 0
                agree = bench.rng.random(32) < 0.875
                magnitude = bench.rng.integers(0, 64, 32)
                return np.where(up == agree, magnitude, -1 - magnitude)
        return full_range()

    bench.pick = pick
    bench.program([(REG_TH0, 4096), (REG_TH0 + 1, -4096), (REG_TH0 + 2, 0)]
                  + [(REG_LVL0 + i, top) for i in range(4)], "codes")
    wait_state(bench, PASS, pass_index=4, adc="codes")
    first = bench.model.n0 + ROUND

    # every round moves each integrator by one step, checked against the plan
    plan = None
    for index, (step, move) in enumerate(SWEEP):
        wait_block(bench, first + index * ROUND)
        if plan is None:
            plan = bench.model.integ.copy()
        elif not (bench.model.integ == plan).all():
            raise RuntimeError(f"{bench.name}: taps off the sweep plan before round {index}")
        bench.program([(REG_STEP, step)], "codes")
        plan = np.clip(plan + np.where(feed_odd, -move, move) * (1 << step), INTEG_MIN, INTEG_MAX)

        # one tap in each local sub-channel read back before the round's first beat, in a new tile each time
        tap = index - 2
        if 0 <= tap < bench.taps:
            for local in range(4):
                bench.readback(integrator_select(4 * ((tap + local) % 8) + local, tap), "codes")
            if bench.held_results[-1][0] > first + index * ROUND + 526:
                raise RuntimeError(f"{bench.name}: readbacks of round {index} end after its first beat")

    # a round of ordinary adaptation with spread levels, so that error signs vary at every decision
    wait_block(bench, first + len(SWEEP) * ROUND)
    if not (bench.model.integ == plan).all():
        raise RuntimeError(f"{bench.name}: taps off the sweep plan after the last round")
    bench.program([(REG_LVL0, -8192), (REG_LVL0 + 1, -2048), (REG_LVL0 + 2, 2048), (REG_LVL0 + 3, 8192),
                   (REG_STEP, 6)], "codes")
    wait_block(bench, first + (len(SWEEP) + 1) * ROUND)
    return len(SWEEP) + 1


def captured_word(bench, buffer, row, half):
    # the half row that buffer `buffer` holds for the symbol last written to buffer 0 at that row
    symbol = bench.row_symbol[row]
    if buffer == 0:
        samples = slots_from_bus(bench.stim[symbol - 1])[SLOT_OF_SUB]
        word = sum(1 << k for k in range(32) if samples[k] < 0)
    elif buffer == 1:
        word = bench.error_signs[symbol]
    else:
        expect = bench.expect[symbol + 8]
        if not (expect >> 99) & 1 or not (expect >> 97) & 1:
            raise RuntimeError(f"{bench.name}: no checked decision for symbol {symbol}")
        word = (expect >> (32 if buffer == 2 else 64)) & 0xFFFFFFFF
    return (word >> (16 * half)) & 0xFFFF


def check_capture(bench, n0, last, complete, reads):
    for buffer, row, half in reads:
        item = bench.readback(capture_select(buffer, row, half), "on")
        status = item.status
        symbol = bench.row_symbol.get(row)
        if status & 4 or (status >> 5) & 1 != complete:
            raise RuntimeError(f"{bench.name}: capture read of row {row} gave status {status:02x}")
        if symbol is None or (symbol == n0 + row) != (row <= last):
            raise RuntimeError(f"{bench.name}: row {row} holds symbol {symbol}, block {n0} ends at row {last}")
        if item.answer & 0xFFFF != captured_word(bench, buffer, row, half):
            raise RuntimeError(f"{bench.name}: buffer {buffer} row {row} does not line up with symbol {symbol}")


def boundary_reads(last):
    reads = [(0, last, 0), (1, last, 1), (2 + last % 2, last, last % 2)]
    if last < ROWS - 1:
        reads += [(0, last + 1, 1), (1, last + 1, 0), (3 - last % 2, last + 1, 1)]
    return reads


def freeze_after_row(bench, last):
    # a gap sets the phase of the block, and a freeze written at ring edge j stops the engine at edge
    # 8j + FREEZE_STOP, so buffer 0 takes rows up to 8j + FREEZE_STOP - 4 - n0
    wait_state(bench, CAPTURE, rows_from=2)
    gap = 4
    while (bench.row + gap + 1 + last + 4 - FREEZE_STOP) % 8:
        gap += 1
    bench.tick(gap)
    n0 = bench.row + 1
    bench.tick(n0 + last + 4 - FREEZE_STOP - bench.row, adc="on")
    bench.write(REG_FREEZE, 1)
    bench.tick(adc="on")
    bench.wait_ready("on")
    if bench.model.n0 != n0 or bench.row_symbol[last] != n0 + last:
        raise RuntimeError(f"{bench.name}: freeze did not land after row {last} of block {n0}")
    return n0


def block_flag_checks(bench):
    integrator = integrator_select(9, PRE + 1)

    # freeze in mid-capture, once after the last row of buffer 0 and before that of buffers 1 to 3
    for last in (99, 250, 254, 255):
        n0 = freeze_after_row(bench, last)
        check_capture(bench, n0, last, int(last == ROWS - 1), boundary_reads(last))
        bench.program([(REG_FREEZE, 0)], "on")

    # freeze in mid-pass, then reads of other sources
    wait_state(bench, PASS, rows_from=60, pass_index=2)
    bench.program([(REG_FREEZE, 1)], "on")
    n0 = bench.model.n0
    check_capture(bench, n0, ROWS - 1, 1, [(0, 0, 1), (1, 0, 0), (2, 128, 1), (3, 255, 0)])
    for select in (integrator, round_count_select()):
        if bench.readback(select, "on").status & 0x24:
            raise RuntimeError(f"{bench.name}: read of {select:04x} reported a complete block")

    # rst_n clears the flag and keeps the rows
    pulse_reset(bench, "n")
    bench.wait_ready("on")
    check_capture(bench, n0, ROWS - 1, 0, [(0, 200, 0), (2, 200, 1)])

    # refused while the engine captures, then a block started and completed after the reset
    bench.program([(REG_FREEZE, 0)], "on")
    status = bench.readback(capture_select(1, 3, 0), "on").status
    if status & 0x24 != 0x04:
        raise RuntimeError(f"{bench.name}: capture read while the engine runs gave status {status:02x}")
    n0 = freeze_after_row(bench, 60)
    check_capture(bench, n0, 60, 0, boundary_reads(60))
    bench.program([(REG_FREEZE, 0)], "on")
    wait_state(bench, PASS, rows_from=10, pass_index=0)
    bench.program([(REG_FREEZE, 1)], "on")
    check_capture(bench, bench.model.n0, ROWS - 1, 1, [(0, 255, 1), (1, 255, 0)])
    bench.program([(REG_FREEZE, 0)], "on")
    bench.tick(64, adc="on")


def decision_errors(bench, first, last):
    count = 0
    for k in range(first, min(last, bench.row - 9)):
        if bench.accepted[k] and bench.channel_row[k]:
            word = bench.expect[k + 9]
            count += ((word >> 32) & ((1 << 64) - 1)) != bench.symbols[k] or not (word >> 97) & 1
    return count


def run_tap_hold(bench):
    held_tap = 5
    big_step = 12
    selects = [integrator_select(sub, held_tap) for sub in (0, 9, 18, 27)]
    every = (1 << bench.taps) - 1
    beats = []

    def note_beat(k):
        model = bench.model
        if model.beat_valid:
            enabled = (model.tile_enables >> model.beat_tap) & 1
            beats.append((k + 1, model.beat_tap, model.tile_step, enabled, model.beat_dir.copy()))

    bench.watch = note_beat
    start_traffic(bench, step=7, rounds=7)
    if decision_errors(bench, bench.row - ROUND, bench.row):
        raise RuntimeError("tap_hold: decisions not converged before the tap is disabled")
    bench.program([(REG_STEP, 6), (REG_ENABLES, every & ~(1 << held_tap))], "on")
    before = [bench.readback(select, "on").answer for select in selects]

    # the step change must land between the beats of taps 4 and 5, at edge n0 + 782, so a gap sets n0 to
    # 6 modulo 8 and every write of the large step is sent at ring edge (n0 + 762) / 8 of its round
    wait_state(bench, CAPTURE, rows_from=2)
    gap = 4
    while (bench.row + gap + 1 + 762) % 8:
        gap += 1
    bench.tick(gap)
    n0 = bench.row + 1
    for index in range(3):
        bench.tick(n0 + index * ROUND + 762 - bench.row, adc="on")
        bench.write(REG_STEP, big_step)
        bench.tick(adc="on")
        if bench.model.n0 != n0 + index * ROUND:
            raise RuntimeError(f"tap_hold: round {index} did not start at symbol {n0 + index * ROUND}")
        bench.wait_ready("on")
        bench.program([(REG_STEP, 6)], "on")
    wait_state(bench, PASS, rows_from=10, pass_index=2)
    after = [bench.readback(select, "on").answer for select in selects]
    if after != before:
        raise RuntimeError("tap_hold: a disabled tap's integrator moved")

    # every beat of the held tap met the large step, and its neighbours did not
    held = [beat for beat in beats if beat[1] == held_tap and beat[0] > n0]
    moving = np.zeros(32, dtype=bool)
    for index in range(3):
        edge = n0 + index * ROUND + 525 + 256 + 2
        found = [beat for beat in held if beat[0] == edge]
        if len(found) != 1 or found[0][2] != big_step or found[0][3]:
            raise RuntimeError(f"tap_hold: beat of tap {held_tap} at edge {edge} missing or not at step {big_step}")
        moving |= found[0][4] != 0
        others = [beat for beat in beats if beat[1] != held_tap and abs(beat[0] - edge) < 300]
        if any(beat[2] == big_step for beat in others):
            raise RuntimeError(f"tap_hold: another tap took step {big_step} near edge {edge}")
    if not all(moving[(select >> 4) & 31] for select in selects):
        raise RuntimeError("tap_hold: a read sub-channel had no update direction to drop")

    # re-enabled, the held integrator applies again and decisions return to the transmitted symbols
    bench.program([(REG_ENABLES, every)], "on")
    enabled = bench.row
    bench.tick(ROUND, adc="on")
    bench.drain()
    tail = bench.converged()
    if not tail or min(tail) > enabled:
        raise RuntimeError("tap_hold: decisions not equal to the symbols after the tap is enabled again")
    return {"held": [f"{value & 0xFFFF:04x}" for value in before], "moving_subchannels": int(moving.sum())}


# the partial case runs on the short channel, whose interference ends within the first post-cursors
RUNS = {
    "workload": (run_workload, 11, LONG_REACH),
    "idle": (run_idle, 12, LONG_REACH),
    "partial": (run_partial, 13, SHORT_REACH),
    "rst_compute": (run_rst_compute, 14, SHORT_REACH),
    "rst_ring": (run_rst_ring, 15, SHORT_REACH),
    "rst_min_cfg": (run_rst_min_cfg, 16, SHORT_REACH),
    "rst_min_rb": (run_rst_min_rb, 17, SHORT_REACH),
    "ring": (run_ring, 18, SHORT_REACH),
    "freeze": (run_freeze, 19, SHORT_REACH),
    "gaps": (run_gaps, 20, SHORT_REACH),
    "extremes": (run_extremes, 21, SHORT_REACH),
    "tap_hold": (run_tap_hold, 24, SHORT_REACH),
}


def damage(fault):
    # faults put into the model of one process, each of which one generator check must catch
    if fault == "settle":
        ring_edge = FfeLane.ring_edge

        def passed_at_arrival(self, pins):
            ring_edge(self, pins)
            if self.rsettle == 3:
                self.rsettle = 0
                self.rbusy = 0
                self.reg_rb_data, self.reg_rb_known, self.rb_refused, self.rb_complete = self.rb_sample

        FfeLane.ring_edge = passed_at_arrival
    elif fault == "enables":
        tile_edge = FfeLane._tile_edge

        def lands_when_disabled(self, tile_reset):
            enables = self.tile_enables
            forced = self.beat_valid and self.beat_tap < self.taps and not (enables >> self.beat_tap) & 1
            if forced:
                self.tile_enables = enables | (1 << self.beat_tap)
            tile_edge(self, tile_reset)
            if forced and self.tile_enables == enables | (1 << self.beat_tap):
                self.tile_enables = enables

        FfeLane._tile_edge = lands_when_disabled
    elif fault == "flag":
        engine_edge = FfeLane._engine_edge

        def kept_at_row_0(self, *args):
            flag = self.block_flag
            engine_edge(self, *args)
            self.block_flag |= flag

        FfeLane._engine_edge = kept_at_row_0
    elif fault == "freeze":
        # the tile freeze bit written six edges late, after the first error signs of a new block
        import ffe_model
        ffe_model.FREEZE_WRITE_DELAY = 8
    elif fault == "pipeline":
        clk_edge = FfeLane.clk_edge

        def tiles_released_late(self, pins):
            # the tiles leave reset 30 edges after the top
            history = getattr(self, "release_history", [0] * 30)
            clk_edge(self, pins)
            history = history[1:] + [self.tile_copy]
            self.release_history = history
            self.tile_copy = int(all(history))

        FfeLane.clk_edge = tiles_released_late


def generate(job):
    name, taps, twin, fault = job
    if fault:
        damage(fault)
    function, seed, pulse = RUNS[name]
    bench = Bench(name, seed, taps, twin, pulse)
    try:
        info = function(bench)
        model = bench.model
        if model.stale_errors:
            edge, row = model.stale_errors[0]
            raise RuntimeError(f"{name}: buffer 1 row {row} written at edge {edge} with a held error sign")
        if model.reset_inputs:
            raise RuntimeError(f"{name}: the tiles take a transfer at edge {model.reset_inputs[0]} in reset")
    except RuntimeError as error:
        return name, None, {"rows": bench.row, "failed": str(error)}
    files, summary = bench.files()
    summary.update(info)
    return name, files, summary


def write_case(name, files, check):
    folder = CASES / name
    changed = []
    for file_name, text in files.items():
        path = folder / file_name
        if path.exists() and path.read_text() == text:
            continue
        changed.append(file_name)
        if not check:
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--no-twin", action="store_true",
                        help="skip the second model started from another power-up state")
    parser.add_argument("--check", action="store_true", help="write nothing and fail if a file is out of date")
    parser.add_argument("--fault", choices=("settle", "enables", "flag", "freeze", "pipeline"),
                        help="run a damaged model, write nothing and fail where a generator check catches it")
    args = parser.parse_args()

    names = args.names or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")
    taps = package_taps()
    jobs = [(name, taps, not args.no_twin, args.fault) for name in names]

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(generate, jobs, chunksize=1)

    # a failed check anywhere leaves every case as it was
    failed = [(name, summary) for name, files, summary in results if files is None]
    for name, summary in failed:
        print(f"{name:12s} {summary['rows']:7d} rows  FAILED: {summary['failed']}")
    if failed:
        sys.exit(1)

    total = 0
    stale = 0
    for name, files, summary in results:
        changed = write_case(name, files, args.check or args.fault is not None)
        total += summary["rows"]
        stale += len(changed)
        if not changed:
            state = "unchanged"
        else:
            state = ("out of date: " if args.check else "written: ") + " ".join(changed)
        extra = {key: value for key, value in summary.items() if key != "rows"}
        print(f"{name:12s} {summary['rows']:7d} rows  {state}  {extra}")
    print(f"{'total':12s} {total:7d} rows")
    if args.check and stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
