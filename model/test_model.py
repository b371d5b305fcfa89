import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ffe_model import (  # noqa: E402
    CAPTURE, INTEG_MAX, INTEG_MIN, PASS, PRE, REG_FREEZE, REG_RB_DATA, REG_SELECT, REG_STATUS, REG_TH0,
    FfeLane, Inputs, bus_from_samples, frame, frame_fields,
)

TAPS = 10


class Driver:
    def __init__(self, seed=5):
        self.model = FfeLane(TAPS, seed=seed)
        self.pins = dict(rst_n=0, rst_ring_n=0, adc_valid=0, ring_in_valid=0, ring_in_data=0, adc_data=0)
        self.queue = []
        self.outputs = []
        self.rng = np.random.default_rng(seed)

    @property
    def row(self):
        return len(self.outputs)

    def step(self, rows=1, traffic=False, **pins):
        self.pins.update(pins)
        for _ in range(rows):
            if self.row % 8 == 0:
                self.pins["ring_in_valid"] = int(bool(self.queue))
                if self.queue:
                    self.pins["ring_in_data"] = self.queue.pop(0)
            self.pins["adc_valid"] = int(traffic)
            if traffic:
                self.pins["adc_data"] = bus_from_samples(self.rng.integers(-48, 48, 32))
            self.outputs.append(self.model.step(Inputs(**self.pins)))

    def start(self):
        self.step(64)
        self.step(rst_n=1, rst_ring_n=1)
        while not self.model.ready:
            self.step()
            assert self.row < 1000, "block never became ready"

    def transact(self, word, traffic=False):
        # returns the frame leaving the slice one ring cycle after it entered
        self.queue.append(word)
        while self.queue:
            self.step(traffic=traffic)
        self.step(traffic=traffic)
        out = self.outputs[-1]
        return out.ring_out_data if out.ring_out_valid else None

    def readback(self, select, traffic=False):
        self.transact(frame(0, 1, REG_SELECT, select), traffic)
        while frame_fields(self.transact(frame(0, 0, REG_STATUS, 0), traffic))[3] & 2:
            pass
        status = frame_fields(self.transact(frame(0, 0, REG_STATUS, 0), traffic))[3]
        data = frame_fields(self.transact(frame(0, 0, REG_RB_DATA, 0), traffic))[3]
        return data, status


def test_latency_is_eight_cycles():
    driver = Driver()
    driver.start()
    driver.step(40)
    burst = driver.row
    driver.step(traffic=True)
    driver.step(20)
    first = next(k for k in range(burst, driver.row) if driver.outputs[k].dec_valid)
    assert first - (burst + 1) == 8
    assert sum(out.dec_valid for out in driver.outputs[burst:]) == 1


def test_dec_data_holds_while_not_valid():
    driver = Driver()
    driver.start()
    driver.step(30, traffic=True)
    driver.step(30)
    last = [out.dec_data for out in driver.outputs[-20:]]
    assert len(set(last)) == 1 and not any(out.dec_valid for out in driver.outputs[-20:])


def test_round_takes_1536_cycles():
    driver = Driver()
    driver.start()
    changes = []
    count = driver.model.round_count
    for _ in range(4 * 1536 + 600):
        driver.step(traffic=True)
        if driver.model.round_count != count:
            count = driver.model.round_count
            changes.append(driver.row)
    assert len(changes) >= 3
    assert all(b - a == 1536 for a, b in zip(changes, changes[1:]))


def test_beat_edges():
    driver = Driver()
    driver.start()
    n0 = None
    while driver.model.eng_state != PASS:
        driver.step(traffic=True)
        if driver.model.eng_state == CAPTURE and driver.model.eng_row == 1:
            n0 = driver.model.n0
    driver.step(1300, traffic=True)
    group = (TAPS + 4) // 5
    expected = [(n0 + 525 + 256 * p + g, group * p + g) for p in range(5) for g in range(group)
                if group * p + g < TAPS]
    beats = [beat for beat in driver.model.beat_log if beat[0] > n0]
    assert beats[:len(expected)] == expected
    assert expected[1][0] - expected[0][0] == 1


def test_hop_count_decrements_and_only_hop_zero_is_consumed():
    driver = Driver()
    driver.start()
    for hop in (1, 2, 17, 31):
        out = driver.transact(frame(hop, 1, REG_TH0, 0x00123))
        assert frame_fields(out) == ((hop - 1) % 32, 1, REG_TH0, 0x00123)
    value = frame_fields(driver.transact(frame(0, 0, REG_TH0, 0)))
    assert value == (31, 0, REG_TH0, (-2048) & 0x3FFFF)
    driver.transact(frame(0, 1, REG_TH0, 0x00123))
    assert frame_fields(driver.transact(frame(0, 0, REG_TH0, 0)))[3] == 0x00123


def test_capture_read_refused_while_engine_runs():
    driver = Driver()
    driver.start()
    driver.step(300, traffic=True)
    select = (1 << 14) | (0 << 12) | (5 << 4) | 1
    data, status = driver.readback(select, traffic=True)
    assert data == 0 and status & 4

    driver.transact(frame(0, 1, REG_FREEZE, 1), traffic=True)
    driver.step(200, traffic=True)
    assert driver.model.eng_state != CAPTURE
    data, status = driver.readback(select, traffic=True)
    assert not status & 4
    assert data == driver.model.mem[0][5] >> 16


def test_integrator_saturates_at_both_ends():
    driver = Driver()
    driver.start()
    model = driver.model
    model.tile_step = 15
    model.integ[:, 3] = np.where(np.arange(32) % 2 == 0, 8000, -8000)
    model.upd_valid = 1
    model.upd_tap = 3
    model.upd_dir = np.where(np.arange(32) % 2 == 0, 1, 2)
    driver.step()
    driver.step()
    assert all(model.integ[0::2, 3] == INTEG_MAX)
    assert all(model.integ[1::2, 3] == INTEG_MIN)


def test_disabled_tap_ignores_beats():
    driver = Driver()
    driver.start()
    model = driver.model
    model.tile_enables = ((1 << TAPS) - 1) & ~(1 << 4)
    before = model.integ[:, 4].copy()
    model.upd_valid = 1
    model.upd_tap = 4
    model.upd_dir = np.ones(32, dtype=np.int64)
    driver.step()
    driver.step()
    assert (model.integ[:, 4] == before).all()


def select_then_reset(offset, select=PRE):
    # select written at ring edge j, rst_n low from row 8j + offset for 48 rows
    driver = Driver()
    driver.start()
    while driver.row % 8:
        driver.step()
    start = driver.row
    driver.queue.append(frame(0, 1, REG_SELECT, select))
    settled = False
    while driver.row < start + 200:
        low = offset is not None and start + offset <= driver.row < start + offset + 48
        driver.step(rst_n=int(not low))
        settled = settled or driver.model.rsettle != 0
    model = driver.model
    return model.reg_rb_data, model.rb_refused, model.rb_complete, settled


def test_readback_completes_three_ring_edges_after_arrival():
    driver = Driver()
    driver.start()
    while driver.row % 8:
        driver.step()
    j = driver.row // 8
    driver.queue.append(frame(0, 1, REG_SELECT, PRE))
    edges = {}
    for _ in range(80):
        before = (driver.model.rsettle, driver.model.rbusy)
        driver.step()
        after = (driver.model.rsettle, driver.model.rbusy)
        if before != after:
            edges[after] = (driver.row - 1) // 8 - j
    assert edges[(3, 1)] == 3 and edges[(0, 0)] == 6
    assert driver.model.reg_rb_data == 4096 and not driver.model.rb_refused


def test_compute_reset_after_arrival_abandons_the_readback():
    assert select_then_reset(None) == (4096, 0, 0, True)
    # the ring has sampled a result that the reset then cleared, or a good one, and sees the reset in time
    assert select_then_reset(12) == (0, 1, 0, True)
    assert select_then_reset(30) == (0, 1, 0, True)
    # the reset reaches the ring one edge after the completion
    assert select_then_reset(31) == (4096, 0, 0, True)


def test_block_flag_in_status_bit_5():
    driver = Driver()
    driver.start()
    capture = (1 << 14) | (2 << 12) | (40 << 4)
    model = driver.model
    while model.eng_state != PASS:
        driver.step(traffic=True)
    driver.step(40, traffic=True)
    driver.transact(frame(0, 1, REG_FREEZE, 1), traffic=True)
    driver.step(200, traffic=True)
    data, status = driver.readback(capture, traffic=True)
    assert status & 0x24 == 0x20 and data == model.mem[2][40] & 0xFFFF
    assert not driver.readback(PRE, traffic=True)[1] & 0x20

    # a freeze in mid-capture leaves the flag clear
    driver.transact(frame(0, 1, REG_FREEZE, 0), traffic=True)
    while not (model.eng_state == CAPTURE and model.eng_row > 50):
        driver.step(traffic=True)
    driver.transact(frame(0, 1, REG_FREEZE, 1), traffic=True)
    driver.step(200, traffic=True)
    assert driver.readback(capture, traffic=True)[1] & 0x24 == 0

    # rst_n clears it and keeps the memories
    driver.transact(frame(0, 1, REG_FREEZE, 0), traffic=True)
    while model.eng_state != PASS:
        driver.step(traffic=True)
    driver.transact(frame(0, 1, REG_FREEZE, 1), traffic=True)
    driver.step(200, traffic=True)
    word = model.mem[2][40]
    driver.step(48, rst_n=0)
    driver.step(300, rst_n=1)
    data, status = driver.readback(capture)
    assert status & 0x24 == 0 and data == word & 0xFFFF

def edges_of_change(driver, rows, fields, **pins):
    # first row at which each field differs from its value before the call
    model = driver.model
    before = {field: getattr(model, field) for field in fields}
    found = {}
    for _ in range(rows):
        driver.step(**pins)
        for field in fields:
            value = getattr(model, field)
            if field not in found and not np.array_equal(value, before[field]):
                found[field] = driver.row
    return found


def test_reset_pipeline_edges():
    driver = Driver()
    driver.start()
    driver.transact(frame(0, 1, REG_TH0, 100))
    driver.step(2 * 1536 + 100, traffic=True)
    model = driver.model
    assert model.round_count > 0 and model.tile_th[0] == 100
    found = edges_of_change(driver, 20, ("ready", "round_count", "tile_th"), rst_n=0, traffic=True)
    # the top on c_rst first, the engine one edge later, the tile state three edges later
    assert found["round_count"] - found["ready"] == 1
    assert found["tile_th"] - found["ready"] == 3
    driver.step(30, rst_n=0)
    found = edges_of_change(driver, 20, ("tile_copy", "engine_reset"), rst_n=1)
    assert found["tile_copy"] - found["engine_reset"] == 2


def test_freeze_shadow_and_tile_bit_follow_the_transfer():
    driver = Driver()
    driver.start()
    model = driver.model
    driver.queue.append(frame(0, 1, REG_FREEZE, 1))
    start = None
    changes = {}
    for _ in range(200):
        seq = model.xfer_seq
        before = (model.sh_freeze, model.tile_freeze, model.ack)
        driver.step(traffic=True)
        if seq == 0 and model.xfer_seq == 1:
            start = driver.row
        after = (model.sh_freeze, model.tile_freeze, model.ack)
        for name, old, new in zip(("shadow", "tile", "ack"), before, after):
            if old != new and name not in changes:
                changes[name] = driver.row
    assert start is not None
    assert (changes["shadow"] - start, changes["ack"] - start, changes["tile"] - start) == (7, 9, 10)


def test_frozen_tile_holds_error_signs():
    driver = Driver()
    driver.start()
    driver.step(4)
    model = driver.model
    model.tile_freeze = 1
    driver.step(40, traffic=True)
    held = model.d1_err.copy()
    driver.step(40, traffic=True)
    assert (model.d1_err == held).all() and not (model.d1_live == held).all()


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
