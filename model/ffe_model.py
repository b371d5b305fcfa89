import pathlib
import re

import numpy as np

LANES = 32
TILES = 8
PRE = 2
LC = 5
ROWS = 256
PASSES = 5

IDLE = 0
CAPTURE = 1
PASS = 2

TH_RESET = (-2048, 0, 2048)
LVL_RESET = (-3072, -1024, 1024, 3072)
STEP_RESET = 6
MAIN_INTEG_RESET = 4096
INTEG_MAX = 8191
INTEG_MIN = -8192

REG_TH0 = 0
REG_LVL0 = 3
REG_STEP = 7
REG_ENABLES = 8
REG_FREEZE = 9
REG_SELECT = 10
REG_RB_DATA = 11
REG_STATUS = 12

TILE_ENABLES = 7
TILE_STEP = 8
TILE_RBSEL = 9
TILE_FREEZE = 10

# transfer edges after its start s: freeze shadow, acknowledge, and the tile freeze write after the shadow
FREEZE_SHADOW_SEQ = 7
LAST_SEQ = 9
FREEZE_WRITE_DELAY = 2


def package_taps(root=None):
    root = pathlib.Path(root) if root else pathlib.Path(__file__).resolve().parent.parent
    text = (root / "rtl" / "ffe_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    return int(match.group(1))


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def frame(hop, write, addr, data):
    return ((hop & 31) << 27) | ((write & 1) << 26) | ((addr & 63) << 20) | (data & 0xFFFFF)


def frame_fields(word):
    return (word >> 27) & 31, (word >> 26) & 1, (word >> 20) & 63, word & 0xFFFFF


def slots_from_bus(bus):
    return np.array([to_signed(bus >> (7 * s), 7) for s in range(LANES)], dtype=np.int64)


def bus_from_samples(samples):
    # sub-channel k rides in slot bitrev5(k)
    bus = 0
    for k in range(LANES):
        bus |= (int(samples[k]) & 0x7F) << (7 * bitrev5(k))
    return bus


SLOT_OF_SUB = np.array([bitrev5(k) for k in range(LANES)])


class Inputs:
    __slots__ = ("rst_n", "rst_ring_n", "adc_valid", "ring_in_valid", "ring_in_data", "adc_data")

    def __init__(self, rst_n=1, rst_ring_n=1, adc_valid=0, ring_in_valid=0, ring_in_data=0, adc_data=0):
        self.rst_n = rst_n
        self.rst_ring_n = rst_ring_n
        self.adc_valid = adc_valid
        self.ring_in_valid = ring_in_valid
        self.ring_in_data = ring_in_data
        self.adc_data = adc_data


class Outputs:
    __slots__ = ("dec_valid", "dec_data", "ring_out_valid", "ring_out_data", "check_dec", "check_ring")

    def __init__(self, dec_valid, dec_data, ring_out_valid, ring_out_data, check_dec, check_ring):
        self.dec_valid = dec_valid
        self.dec_data = dec_data
        self.ring_out_valid = ring_out_valid
        self.ring_out_data = ring_out_data
        self.check_dec = check_dec
        self.check_ring = check_ring


class FfeLane:
    def __init__(self, taps=10, seed=0):
        self.taps = taps
        self.post = taps - 3
        self.win = taps + 3
        self.group = (taps + 4) // 5
        self.enable_mask = (1 << taps) - 1
        self.rng = np.random.default_rng(seed)

        # sub-channel k, tap j reads window sample k % 4 + TAPS - 1 - j of tile k // 4
        k = np.arange(LANES)[:, None]
        j = np.arange(taps)[None, :]
        self.product_index = (k // 4) * self.win + (k % 4) + taps - 1 - j
        self.neighbour_row = np.floor_divide(k + PRE - j, LANES)
        self.neighbour_sub = np.mod(k + PRE - j, LANES)

        self.edge = 0
        self.beat_log = []
        self.dec_defined = False
        self.ring_defined = False
        self.last_inputs = self._random_inputs()
        # which synchronizer stages hold a sample of a driven pin
        self.pins_known = False
        self.r1_known = self.r2_known = False
        self.rs1_known = self.rs2_known = False
        self._randomize()

    # power-up state

    def _word(self, bits):
        return int.from_bytes(self.rng.bytes((bits + 7) // 8), "little") & ((1 << bits) - 1)

    def _random_inputs(self):
        return Inputs(*(self._word(bits) for bits in (1, 1, 1, 1, 32, 224)))

    def _randomize(self):
        rng = self.rng
        word = self._word

        def bit():
            return word(1)

        def sword(bits):
            return to_signed(word(bits), bits)

        # compute synchronizers and reset pipeline
        self.r1, self.r2, self.q1, self.q2 = bit(), bit(), bit(), bit()
        self.tile_rst_n = bit()
        self.tile_boundary = bit()
        self.tile_copy = bit()
        self.engine_reset = bit()

        # feeder
        self.a1_valid = bit()
        self.a1_data = rng.integers(-64, 64, LANES)
        self.a2_valid = bit()
        self.a2_data = rng.integers(-64, 64, LANES)
        self.hist_valid = bit()
        self.hist_data = rng.integers(-64, 64, self.post)

        # tiles (every tile holds the same configuration, so one copy is kept)
        self.win_valid = bit()
        self.win_data = rng.integers(-64, 64, (TILES, self.win))
        self.prod_valid = bit()
        self.prod = rng.integers(-8128, 8193, (LANES, self.taps))
        self.csa_valid = bit()
        self.csa_sum = rng.integers(-1 << 17, 1 << 17, LANES)
        self.sum_valid = bit()
        self.sum = rng.integers(-1 << 17, 1 << 17, LANES)
        self.d1_valid = bit()
        self.d1_dec = rng.integers(0, 4, LANES)
        self.d1_err = rng.integers(0, 2, LANES)
        self.d1_live = self.d1_err.copy()
        self.tile_freeze = bit()
        self.integ = rng.integers(INTEG_MIN, INTEG_MAX + 1, (LANES, self.taps))
        self.tile_th = np.array([sword(18) for _ in range(3)])
        self.tile_lvl = np.array([sword(18) for _ in range(4)])
        self.tile_enables = word(self.taps)
        self.tile_step = word(4)
        self.tile_rbsel = word(6)
        self.rb_data = rng.integers(0, 1 << 14, TILES)

        # capture path
        self.cap_valid = bit()
        self.cap_sign = word(32)
        self.ecap_valid = bit()
        self.ecap_err = word(32)
        self.ecap_live = self.ecap_err
        self.ecap_dec = word(64)
        self.stale_errors = []
        self.reset_inputs = []
        self.lc_valid = [bit() for _ in range(LC)]
        self.lc_row = [word(8) for _ in range(LC)]
        self.mem = [[word(32) for _ in range(ROWS)] for _ in range(4)]
        self.mem_known = [[False] * ROWS for _ in range(4)]
        self.block_flag = bit()

        # engine
        self.eng_state = int(rng.integers(0, 3))
        self.eng_row = word(8)
        self.eng_pass = int(rng.integers(0, PASSES))
        self.eng_read = word(8)
        self.n0 = 0
        self.round_count = word(16)
        self.pending_beats = []
        self.idle_cycles = int(rng.integers(0, 9))
        self.upd_valid = bit()
        self.upd_tap = word(4)
        self.upd_dir = rng.integers(0, 4, LANES)
        self.beat_valid = bit()
        self.beat_tap = word(4)
        self.beat_dir = rng.integers(0, 4, LANES)

        # gather
        self.dec_valid = bit()
        self.dec_data = word(64)

        # compute side of the crossing
        self.ready = bit()
        self.sh_th = [sword(18) for _ in range(3)]
        self.sh_lvl = [sword(18) for _ in range(4)]
        self.sh_step = word(4)
        self.sh_enables = word(self.taps)
        self.sh_freeze = bit()
        self.req1, self.req2, self.ack = bit(), bit(), bit()
        self.rreq1, self.rreq2, self.rack = bit(), bit(), bit()
        self.xfer_seq = int(rng.integers(0, 10))
        self.freeze_write = bit()
        self.cfg_valid = bit()
        self.cfg_addr = word(4)
        self.cfg_data = word(18)
        self.rb_seq = int(rng.integers(0, 4))
        self.rb_select = word(16)
        self.rb_served = bit()
        self.rb_word = word(32)
        self.rb_word_known = False
        self.c_hold = word(16)
        self.c_hold_known = False
        self.c_refused = bit()
        self.c_complete = bit()
        self.rb_flag = bit()

        # ring side
        self.rs1, self.rs2, self.p1, self.p2 = bit(), bit(), bit(), bit()
        self.reg_th = [sword(18) for _ in range(3)]
        self.reg_lvl = [sword(18) for _ in range(4)]
        self.reg_step = word(4)
        self.reg_enables = word(self.taps)
        self.reg_freeze = bit()
        self.reg_select = word(16)
        self.reg_rb_data = word(16)
        self.reg_rb_known = False
        self.rb_refused = bit()
        self.rb_complete = bit()
        self.rsettle = int(rng.integers(0, 4))
        self.rb_sample = (word(16), False, bit(), bit())
        self.held = self._ring_registers()
        self.dirty, self.req, self.ack1, self.ack2 = bit(), bit(), bit(), bit()
        self.busy, self.loaded = bit(), bit()
        self.rreq, self.rack1, self.rack2, self.rbusy = bit(), bit(), bit(), bit()
        self.out_valid = bit()
        self.out_data = word(32)
        self.out_known = False

    # register views

    def _ring_registers(self):
        return (tuple(self.reg_th), tuple(self.reg_lvl), self.reg_step, self.reg_enables, self.reg_freeze)

    def status(self):
        r_rclk = 1 - self.p2
        return ((self.rb_complete << 5) | (r_rclk << 4) | (self.loaded << 3) | (self.rb_refused << 2)
                | (self.rbusy << 1) | (self.busy | self.dirty))

    def tap_values(self):
        return self.integ >> 6

    def outputs(self):
        return Outputs(self.dec_valid, self.dec_data, self.out_valid, self.out_data,
                       int(self.dec_defined), int(self.ring_defined and self.out_known))

    # one row of the testbench

    def step(self, inputs):
        out = self.outputs()
        self.clk_edge(self.last_inputs)
        if self.edge % 8 == 0:
            self.ring_edge(inputs)
        self.last_inputs = inputs
        self.pins_known = True
        self.edge += 1
        return out

    # clk domain

    def clk_edge(self, pins):
        e = self.edge
        c_rst = not self.r2
        c_rring = not self.q2
        engine_reset = self.engine_reset
        tile_reset = not self.tile_copy
        stop = engine_reset or not self.ready or self.sh_freeze
        block_flag = self.block_flag
        round_count = self.round_count

        tile_out = (self.d1_valid, self.d1_dec, self.d1_err, self.d1_live, self.rb_data)
        self._tile_edge(tile_reset)
        self._memory_edge(c_rst)

        r1 = pins.rst_n
        r2 = self.r1
        q1 = self.rs2
        q2 = self.q1

        # reset pipeline: a register per tile in the top, the tile's boundary register, its group copies
        tile_rst_n = self.r2
        tile_boundary = self.tile_rst_n
        tile_copy = self.tile_boundary

        # the engine resets from its own copy of c_rst, one edge after the top
        if engine_reset:
            self._engine_reset()
        else:
            self._engine_edge(e, stop, self.cap_valid, self.cap_sign)
        if c_rst:
            self._compute_reset()
            self.dec_defined = self.dec_defined or self.r2_known
        else:
            self._top_edge(pins, c_rring, tile_out, block_flag, round_count)

        if engine_reset:
            self.idle_cycles = 0
        else:
            self.idle_cycles = min(self.idle_cycles + 1, 8) if stop else 0
        self.r1, self.r2, self.q1, self.q2 = r1, r2, q1, q2
        self.tile_rst_n, self.tile_boundary, self.tile_copy = tile_rst_n, tile_boundary, tile_copy
        self.engine_reset = c_rst
        self.r2_known = self.r1_known
        self.r1_known = self.pins_known

    def _window(self):
        history = self.hist_data if self.hist_valid else np.zeros(self.post, dtype=np.int64)
        ahead = self.a1_data[SLOT_OF_SUB[:2]] if self.a1_valid else np.zeros(2, dtype=np.int64)
        ext = np.concatenate([history, self.a2_data, ahead])
        return np.stack([ext[4 * t:4 * t + self.win] for t in range(TILES)])

    def _tile_edge(self, tile_reset):
        if tile_reset:
            if self.dec_defined and (self.cfg_valid or self.upd_valid or self.a2_valid):
                self.reset_inputs.append(self.edge)
            self.win_valid = 0
            self.win_data = np.zeros((TILES, self.win), dtype=np.int64)
            self.prod_valid = 0
            self.prod = np.zeros((LANES, self.taps), dtype=np.int64)
            self.csa_valid = 0
            self.csa_sum = np.zeros(LANES, dtype=np.int64)
            self.sum_valid = 0
            self.sum = np.zeros(LANES, dtype=np.int64)
            self.d1_valid = 0
            self.d1_dec = np.zeros(LANES, dtype=np.int64)
            self.d1_err = np.zeros(LANES, dtype=np.int64)
            self.d1_live = np.zeros(LANES, dtype=np.int64)
            self.tile_freeze = 0
            self.integ = np.zeros((LANES, self.taps), dtype=np.int64)
            self.integ[:, PRE] = MAIN_INTEG_RESET
            self.tile_th = np.array(TH_RESET)
            self.tile_lvl = np.array(LVL_RESET)
            self.tile_enables = self.enable_mask
            self.tile_step = STEP_RESET
            self.beat_valid = 0
            self.beat_tap = 0
            self.beat_dir = np.zeros(LANES, dtype=np.int64)
            self.tile_rbsel = 0
            self.rb_data = np.zeros(TILES, dtype=np.int64)
            return

        # readback register, integrator and select as held before the edge
        sub = (self.tile_rbsel >> 4) & 3
        tap = self.tile_rbsel & 15
        if tap < self.taps:
            rb_data = self.integ[np.arange(TILES) * 4 + sub, tap] & 0x3FFF
        else:
            rb_data = np.zeros(TILES, dtype=np.int64)

        # datapath stages
        d1_valid = self.sum_valid
        if d1_valid:
            dec = (self.sum[:, None] >= self.tile_th[None, :]).sum(axis=1)
            err = ((self.sum - self.tile_lvl[dec]) < 0).astype(np.int64)
            self.d1_dec = dec
            self.d1_live = err
            # frozen, the error-sign path is held and err_sign keeps its value
            if not self.tile_freeze:
                self.d1_err = err
        self.d1_valid = d1_valid

        sum_valid = self.csa_valid
        if sum_valid:
            self.sum = self.csa_sum.copy()
        self.sum_valid = sum_valid

        csa_valid = self.prod_valid
        if csa_valid:
            self.csa_sum = self.prod.sum(axis=1)
        self.csa_valid = csa_valid

        prod_valid = self.win_valid
        if prod_valid:
            enabled = ((self.tile_enables >> np.arange(self.taps)) & 1).astype(bool)
            samples = self.win_data.reshape(-1)[self.product_index]
            self.prod = np.where(enabled[None, :], self.tap_values() * samples, 0)
        self.prod_valid = prod_valid

        win_valid = self.a2_valid
        if win_valid:
            self.win_data = self._window()
        self.win_valid = win_valid

        # update beat, registered at the tile's north edge and applied one edge later
        if self.beat_valid:
            self.beat_log.append((self.edge, self.beat_tap))
        if self.beat_valid and self.beat_tap < self.taps and (self.tile_enables >> self.beat_tap) & 1:
            delta = 1 << self.tile_step
            column = self.integ[:, self.beat_tap]
            moved = np.where(self.beat_dir == 1, np.minimum(column + delta, INTEG_MAX),
                             np.where(self.beat_dir == 2, np.maximum(column - delta, INTEG_MIN), column))
            self.integ = self.integ.copy()
            self.integ[:, self.beat_tap] = moved
        self.beat_valid = self.upd_valid
        if self.upd_valid:
            self.beat_tap = self.upd_tap
            self.beat_dir = self.upd_dir

        # configuration write
        if self.cfg_valid:
            addr, data = self.cfg_addr, self.cfg_data
            if addr < 3:
                self.tile_th = self.tile_th.copy()
                self.tile_th[addr] = to_signed(data, 18)
            elif addr < 7:
                self.tile_lvl = self.tile_lvl.copy()
                self.tile_lvl[addr - 3] = to_signed(data, 18)
            elif addr == TILE_ENABLES:
                self.tile_enables = data & self.enable_mask
            elif addr == TILE_STEP:
                self.tile_step = data & 15
            elif addr == TILE_RBSEL:
                self.tile_rbsel = data & 63
            elif addr == TILE_FREEZE:
                self.tile_freeze = data & 1

        self.rb_data = rb_data

    def _memory_edge(self, c_rst):
        # buffers 1 to 3 follow buffer 0 by LC edges
        if self.lc_valid[-1]:
            row = self.lc_row[-1]
            words = (self.ecap_err, self.ecap_dec & 0xFFFFFFFF, self.ecap_dec >> 32)
            if self.ecap_err != self.ecap_live and not c_rst:
                self.stale_errors.append((self.edge, row))
            for buffer, value in zip((1, 2, 3), words):
                self.mem[buffer][row] = value
                self.mem_known[buffer][row] = True
            if row == ROWS - 1:
                self.block_flag = 1

    def _compute_reset(self):
        self.a1_valid = 0
        self.a1_data = np.zeros(LANES, dtype=np.int64)
        self.a2_valid = 0
        self.a2_data = np.zeros(LANES, dtype=np.int64)
        self.hist_valid = 0
        self.hist_data = np.zeros(self.post, dtype=np.int64)
        self.cap_valid = 0
        self.cap_sign = 0
        self.ecap_valid = 0
        self.ecap_err = 0
        self.ecap_dec = 0
        self.lc_valid = [0] * LC
        self.lc_row = [0] * LC
        self.dec_valid = 0
        self.dec_data = 0
        self.ready = 0
        self.sh_th = list(TH_RESET)
        self.sh_lvl = list(LVL_RESET)
        self.sh_step = STEP_RESET
        self.sh_enables = self.enable_mask
        self.sh_freeze = 0
        self.req1 = self.req2 = self.ack = 0
        self.rreq1 = self.rreq2 = self.rack = 0
        self.xfer_seq = 0
        self.freeze_write = 0
        self.cfg_valid = 0
        self.cfg_addr = 0
        self.cfg_data = 0
        self.rb_seq = 0
        self.rb_select = 0
        self.rb_served = 0
        self.rb_word = 0
        self.rb_word_known = True
        self.c_hold = 0
        self.c_hold_known = True
        self.c_refused = 0
        self.c_complete = 0
        self.rb_flag = 0
        self.block_flag = 0

    def _engine_reset(self):
        self.eng_state = IDLE
        self.eng_row = 0
        self.eng_pass = 0
        self.eng_read = 0
        self.round_count = 0
        self.pending_beats = []
        self.upd_valid = 0
        self.upd_tap = 0
        self.upd_dir = np.zeros(LANES, dtype=np.int64)

    def _shadow_word(self, addr):
        if addr < 3:
            return self.sh_th[addr] & 0x3FFFF
        if addr < 7:
            return self.sh_lvl[addr - 3] & 0x3FFFF
        if addr == TILE_ENABLES:
            return self.sh_enables
        return self.sh_step

    def _top_edge(self, pins, c_rring, tile_out, block_flag, round_count):
        d1_valid, d1_dec, d1_err, d1_live, rb_data = tile_out

        # gather
        if d1_valid:
            self.dec_data = int(sum(int(d) << (2 * k) for k, d in enumerate(d1_dec)))
        self.dec_valid = d1_valid

        # capture registers
        ecap_valid = d1_valid
        if d1_valid:
            self.ecap_err = int(sum(int(b) << k for k, b in enumerate(d1_err)))
            self.ecap_live = int(sum(int(b) << k for k, b in enumerate(d1_live)))
            self.ecap_dec = self.dec_data
        self.ecap_valid = ecap_valid

        if self.a2_valid:
            self.cap_sign = int(sum(1 << k for k in range(LANES) if self.a2_data[k] < 0))
        self.cap_valid = self.a2_valid

        # feeder
        hist_valid = self.a2_valid
        if hist_valid:
            self.hist_data = self.a2_data[LANES - self.post:].copy()
        self.hist_valid = hist_valid
        a2_valid = self.a1_valid
        if a2_valid:
            self.a2_data = self.a1_data[SLOT_OF_SUB].copy()
        self.a2_valid = a2_valid
        accept = int(bool(pins.adc_valid) and bool(self.ready))
        if accept:
            self.a1_data = slots_from_bus(pins.adc_data)
        self.a1_valid = accept

        self._crossing_edge(c_rring, rb_data, round_count, block_flag)

    def _engine_edge(self, e, stop, cap_valid, cap_sign):
        write_row = None
        lc_in = (0, 0)
        if stop:
            self.eng_state = IDLE
            self.pending_beats = []
        elif self.eng_state == IDLE:
            self.eng_state = CAPTURE
            self.eng_row = 0
        elif self.eng_state == CAPTURE:
            if cap_valid:
                write_row = self.eng_row
                if write_row == 0:
                    self.n0 = e - 3
                if write_row == ROWS - 1:
                    self.eng_state = PASS
                    self.eng_pass = 0
                    self.eng_read = 0
                else:
                    self.eng_row = write_row + 1
            else:
                self.eng_row = 0
        else:
            if self.eng_read == ROWS - 1:
                self._schedule_pass(self.eng_pass)
                if self.eng_pass == PASSES - 1:
                    self.eng_state = CAPTURE
                    self.eng_row = 0
                    self.round_count = (self.round_count + 1) & 0xFFFF
                else:
                    self.eng_pass += 1
                    self.eng_read = 0
            else:
                self.eng_read += 1

        if write_row is not None:
            self.mem[0][write_row] = cap_sign
            self.mem_known[0][write_row] = True
            lc_in = (1, write_row)
            if write_row == 0:
                self.block_flag = 0
        self.lc_valid = [lc_in[0]] + self.lc_valid[:-1]
        self.lc_row = [lc_in[1]] + self.lc_row[:-1]

        # update bus, loaded one edge ahead of the beat edge
        beat = None
        if not stop and self.pending_beats and self.pending_beats[0][0] - 1 == e:
            beat = self.pending_beats.pop(0)
        if beat is not None:
            self.upd_valid = 1
            self.upd_tap = beat[1]
            self.upd_dir = beat[2]
        else:
            self.upd_valid = 0

    def correlation(self):
        sample = 1 - 2 * np.array([[(w >> k) & 1 for k in range(LANES)] for w in self.mem[0]], dtype=np.int64)
        error = 1 - 2 * np.array([[(w >> k) & 1 for k in range(LANES)] for w in self.mem[1]], dtype=np.int64)
        rows = np.arange(1, ROWS - 1)[:, None, None]
        s_rows = rows + self.neighbour_row[None, :, :]
        s_subs = np.broadcast_to(self.neighbour_sub[None, :, :], s_rows.shape)
        k_index = np.broadcast_to(np.arange(LANES)[None, :, None], s_rows.shape)
        products = error[np.broadcast_to(rows, s_rows.shape), k_index] * sample[s_rows, s_subs]
        return products.sum(axis=0)

    def _schedule_pass(self, p):
        corr = self.correlation()
        for g in range(self.group):
            tap = self.group * p + g
            if tap >= self.taps:
                continue
            c = corr[:, tap]
            direction = np.where(c > 0, 2, np.where(c < 0, 1, 0))
            self.pending_beats.append((self.n0 + 524 + 256 * p + g, tap, direction))

    def _crossing_edge(self, c_rring, rb_data, round_count, block_flag):
        # the tile freeze write follows the freeze shadow, and only rst_n cancels it
        freeze_cfg = None
        if self.freeze_write:
            if self.freeze_write == FREEZE_WRITE_DELAY:
                freeze_cfg = (TILE_FREEZE, self.sh_freeze)
                self.freeze_write = 0
            else:
                self.freeze_write += 1

        if c_rring:
            self.req1 = self.req2 = self.ack = 0
            self.rreq1 = self.rreq2 = self.rack = 0
            self.xfer_seq = 0
            self.rb_seq = 0
            self._load_cfg(freeze_cfg)
            return

        req2, ack, rreq2, rack = self.req2, self.ack, self.rreq2, self.rack
        self.req2 = self.req1
        self.req1 = self.req
        self.rreq2 = self.rreq1
        self.rreq1 = self.rreq

        xfer_start = self.xfer_seq == 0 and req2 != ack
        rb_start = self.xfer_seq == 0 and not xfer_start and self.rb_seq == 0 and rreq2 != rack

        cfg = None
        if xfer_start:
            th, lvl, step, enables, freeze = self.held
            self.sh_th = list(th)
            self.sh_lvl = list(lvl)
            self.sh_step = step
            self.sh_enables = enables
            cfg = (0, th[0] & 0x3FFFF)
            self.xfer_seq = 1
        elif 1 <= self.xfer_seq < LAST_SEQ:
            cfg = (self.xfer_seq, self._shadow_word(self.xfer_seq))
            if self.xfer_seq == FREEZE_SHADOW_SEQ:
                self.sh_freeze = self.held[4]
                self.freeze_write = 1
            self.xfer_seq += 1
        elif self.xfer_seq == LAST_SEQ:
            self.ack ^= 1
            self.ready = 1
            self.xfer_seq = 0
        if freeze_cfg is not None:
            cfg = freeze_cfg

        # readback sequence
        rb_seq = self.rb_seq
        if rb_start:
            self.rb_select = self.reg_select
            source = self.rb_select >> 14
            if source == 0:
                sub = (self.rb_select >> 4) & 31
                cfg = (TILE_RBSEL, ((sub & 3) << 4) | (self.rb_select & 15))
            self.rb_served = int(self.idle_cycles >= 8)
            self.rb_seq = 1
        elif rb_seq == 1:
            if self.rb_select >> 14 == 1 and self.rb_served:
                buffer = (self.rb_select >> 12) & 3
                row = (self.rb_select >> 4) & 255
                self.rb_word = self.mem[buffer][row]
                self.rb_word_known = self.mem_known[buffer][row]
                self.rb_flag = block_flag
            self.rb_seq = 2
        elif rb_seq == 2:
            self.rb_seq = 3
        elif rb_seq == 3:
            source = self.rb_select >> 14
            hold, known, refused, complete = 0, True, 0, 0
            if source == 0:
                hold = int(rb_data[((self.rb_select >> 4) & 31) >> 2])
            elif source == 1:
                if self.rb_served:
                    hold = (self.rb_word >> (16 * (self.rb_select & 1))) & 0xFFFF
                    known = self.rb_word_known
                    complete = self.rb_flag
                else:
                    refused = 1
            elif source == 2:
                hold = round_count
            self.c_hold = hold
            self.c_hold_known = known
            self.c_refused = refused
            self.c_complete = complete
            self.rack ^= 1
            self.rb_seq = 0

        self._load_cfg(cfg)

    def _load_cfg(self, cfg):
        if cfg is None:
            self.cfg_valid = 0
        else:
            self.cfg_valid = 1
            self.cfg_addr, self.cfg_data = cfg

    # ring_clk domain

    def _read_register(self, addr):
        if addr < 3:
            return self.reg_th[addr] & 0x3FFFF, True
        if addr < 7:
            return self.reg_lvl[addr - 3] & 0x3FFFF, True
        if addr == REG_STEP:
            return self.reg_step, True
        if addr == REG_ENABLES:
            return self.reg_enables, True
        if addr == REG_FREEZE:
            return self.reg_freeze, True
        if addr == REG_SELECT:
            return self.reg_select, True
        if addr == REG_RB_DATA:
            return self.reg_rb_data, self.reg_rb_known
        if addr == REG_STATUS:
            return self.status(), True
        return 0, True

    def _ring_reset(self):
        self.reg_th = list(TH_RESET)
        self.reg_lvl = list(LVL_RESET)
        self.reg_step = STEP_RESET
        self.reg_enables = self.enable_mask
        self.reg_freeze = 0
        self.reg_select = 0
        self.reg_rb_data = 0
        self.reg_rb_known = True
        self.rb_refused = 0
        self.rb_complete = 0
        self.rsettle = 0
        self.rb_sample = (0, True, 0, 0)
        self.held = self._ring_registers()
        self.dirty = 1
        self.req = self.ack1 = self.ack2 = self.busy = self.loaded = 0
        self.rreq = self.rack1 = self.rack2 = self.rbusy = 0
        self.out_valid = 0
        self.out_data = 0
        self.out_known = True

    def ring_edge(self, pins):
        r_rst = not self.rs2
        r_rclk = not self.p2
        rs1, rs2, p1, p2 = pins.rst_ring_n, self.rs1, self.r2, self.p1

        if r_rst:
            self._ring_reset()
            self.ring_defined = self.ring_defined or self.rs2_known
        else:
            self._ring_slice(pins, r_rclk)

        self.rs1, self.rs2, self.p1, self.p2 = rs1, rs2, p1, p2
        self.rs2_known = self.rs1_known
        self.rs1_known = True

    def _ring_slice(self, pins, r_rclk):
        registers_before = self._ring_registers()
        hop, write, addr, data = frame_fields(pins.ring_in_data)
        consumed = bool(pins.ring_in_valid) and hop == 0

        # frame forwarding
        if pins.ring_in_valid:
            out_data = data
            known = True
            if consumed and not write:
                out_data, known = self._read_register(addr)
            self.out_data = frame(hop - 1, write, addr, out_data)
            self.out_known = known
        self.out_valid = int(bool(pins.ring_in_valid))

        # register writes
        wrote = consumed and write and addr <= REG_FREEZE
        write_select = consumed and write and addr == REG_SELECT
        if wrote:
            if addr < 3:
                self.reg_th[addr] = to_signed(data, 18)
            elif addr < 7:
                self.reg_lvl[addr - 3] = to_signed(data, 18)
            elif addr == REG_STEP:
                self.reg_step = data & 15
            elif addr == REG_ENABLES:
                self.reg_enables = data & self.enable_mask
            else:
                self.reg_freeze = data & 1

        if r_rclk:
            self.req = self.ack1 = self.ack2 = self.busy = self.loaded = 0
            self.dirty = 1
            # a readback in flight is abandoned, also after its arrival, and so is a dropped select
            if self.rbusy or write_select:
                self.reg_rb_data = 0
                self.reg_rb_known = True
                self.rb_refused = 1
                self.rb_complete = 0
            self.rreq = self.rack1 = self.rack2 = self.rbusy = 0
            self.rsettle = 0
            return

        req, ack2, busy, dirty = self.req, self.ack2, self.busy, self.dirty
        rreq, rack2, rbusy = self.rreq, self.rack2, self.rbusy
        self.ack2 = self.ack1
        self.ack1 = self.ack
        self.rack2 = self.rack1
        self.rack1 = self.rack

        done = busy and ack2 == req
        if done:
            self.loaded = 1
        if (not busy or done) and dirty:
            self.held = registers_before
            self.req = 1 - req
            self.busy = 1
            self.dirty = int(wrote)
        else:
            if done:
                self.busy = 0
            if wrote:
                self.dirty = 1

        # the held result is sampled at the arrival and passed on three ring edges later
        rsettle, rb_sample = self.rsettle, self.rb_sample
        if rbusy and rsettle == 0 and rack2 == rreq:
            self.rsettle = 3
            self.rb_sample = (self.c_hold, self.c_hold_known, self.c_refused, self.c_complete)
        if rsettle == 1:
            self.rbusy = 0
            self.reg_rb_data, self.reg_rb_known, self.rb_refused, self.rb_complete = rb_sample
        if rsettle != 0:
            self.rsettle = rsettle - 1
        if write_select and not rbusy:
            self.reg_select = data & 0xFFFF
            self.rreq = 1 - rreq
            self.rbusy = 1
