# ============================================================================
# eqic_model.py
# Bit-exact model of the EQIC datapath and registers
# ============================================================================

from .codes import FRAME_CHIPS, Y_FRAME, chip, step
from .fht import SF, despread, spread
from .fixed import crnd, csat, ctrunc, rnd, sat, sgn, to_signed, to_unsigned

# ============================================================================
# Register map
# ============================================================================

ID_VALUE = 0x45514943

ID = 0x000
CTRL = 0x004
STATUS = 0x008
POSITION = 0x00C
START_POS = 0x010
COMMIT = 0x014
STEP_EXP = 0x020
PILOT_AMP = 0x024
SRV_X_FRAME = 0x028
SRV_X_LOAD = 0x02C
SRV_Y_LOAD = 0x030
NB_X_FRAME = 0x034
NB_X_LOAD = 0x038
NB_Y_LOAD = 0x03C
NB_POS = 0x040
NB_MASK = 0x044
NB_BANK = 0x048
TAP_ADDR = 0x080
TAP_DATA = 0x084

SHADOW_WIDTH = {
    "STEP_EXP":    4,
    "PILOT_AMP":   11,
    "SRV_X_FRAME": 18,
    "SRV_X_LOAD":  18,
    "SRV_Y_LOAD":  18,
    "NB_X_FRAME":  18,
    "NB_X_LOAD":   18,
    "NB_Y_LOAD":   18,
    "NB_POS":      16,
    "NB_MASK":     16,
    "NB_BANK":     1,
}

SHADOW_ADDRESS = {
    STEP_EXP:    "STEP_EXP",
    PILOT_AMP:   "PILOT_AMP",
    SRV_X_FRAME: "SRV_X_FRAME",
    SRV_X_LOAD:  "SRV_X_LOAD",
    SRV_Y_LOAD:  "SRV_Y_LOAD",
    NB_X_FRAME:  "NB_X_FRAME",
    NB_X_LOAD:   "NB_X_LOAD",
    NB_Y_LOAD:   "NB_Y_LOAD",
    NB_POS:      "NB_POS",
    NB_MASK:     "NB_MASK",
    NB_BANK:     "NB_BANK",
}

ADDRESS = {name: address for address, name in SHADOW_ADDRESS.items()}
ADDRESS.update(ID=ID, CTRL=CTRL, STATUS=STATUS, POSITION=POSITION,
               START_POS=START_POS, COMMIT=COMMIT, TAP_ADDR=TAP_ADDR,
               TAP_DATA=TAP_DATA)

CTRL_START = 1
CTRL_STOP = 2

STATUS_RUNNING = 1 << 0
STATUS_ARMED = 1 << 1
STATUS_COMMIT_DONE = 1 << 2
STATUS_BOUNDARY_MISSED = 1 << 3
STATUS_DP_RESET_SEEN = 1 << 4
STATUS_DP_IN_RESET = 1 << 5
STATUS_STICKY = STATUS_COMMIT_DONE | STATUS_BOUNDARY_MISSED | STATUS_DP_RESET_SEEN

OKAY = 0
SLVERR = 2

SLOT_CHIPS = 2560
LAST_SLOT = 14
EQ_TAPS = 64
NB_TAPS = 32
TAP_WORDS = 128
STREAMS = 4

# ============================================================================
# Number formats
# ============================================================================

TAP_WIDTH = 16
SAMPLE_WIDTH = 8
Z_SHIFT, Z_WIDTH = 8, 12
R_SHIFT, R_WIDTH = 4, 8
Y_SHIFT, Y_WIDTH = 9, 12
E_WIDTH = 12
STEP_BIAS = 13
SYM_SHIFT, SYM_WIDTH = 6, 10

# Zero history ahead of chip 0
X_PAD = 16
C_PAD = 8


def unpack_beat(word):
    samples = []
    for stream in range(STREAMS):
        field = (word >> (48 - 16 * stream)) & 0xFFFF
        samples.append((to_signed(field >> 8, 8), to_signed(field, 8)))
    return samples


def pack_beat(samples):
    word = 0
    for stream, (part_i, part_q) in enumerate(samples):
        field = to_unsigned(part_i, 8) << 8 | to_unsigned(part_q, 8)
        word |= field << (48 - 16 * stream)
    return word


def pack_tap(tap):
    return to_unsigned(tap[0], 16) << 16 | to_unsigned(tap[1], 16)


def unpack_tap(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def _leading_one(power):
    return power.bit_length() - 1 if power > 0 else 0


def _truncate_taps(taps):
    return [ctrunc(tap) for tap in taps]


class Config:
    """Active copy of the shadow registers."""

    def __init__(self, shadow):
        for name in SHADOW_WIDTH:
            setattr(self, name, shadow[name])


# ============================================================================
# One run, from START to STOP
# ============================================================================

class _Run:

    def __init__(self, eqic, config, start_pos):
        self.eqic = eqic
        self.config0 = config
        self.start_pos = start_pos

        # Per accepted chip
        self.x = [[(0, 0)] * X_PAD for _ in range(STREAMS)]
        self.chips = 0
        self.config = []
        self.position = []
        self.nb_position = []
        self.srv_chip = []
        self.nb_chip = []
        self.commit_chips = set()
        self.srv_state = None
        self.nb_state = None

        # Neighbor detection and regeneration
        self.mf_next = 0
        self.nb_block = [(0, 0)] * SF
        self.nb_block_chips = []
        self.c = [(0, 0)] * C_PAD
        self.xc = [[(0, 0)] * X_PAD for _ in range(STREAMS)]
        self.pending_commit = None

        # Equalizer and despreader
        self.frame = 0
        self.srv_block = [(0, 0)] * SF

    @property
    def regenerated(self):
        return len(self.xc[0]) - X_PAD

    @property
    def decided(self):
        return len(self.c) - C_PAD

    # ------------------------------------------------------------------------
    # Input side
    # ------------------------------------------------------------------------

    def accept(self, samples, arm):
        n = self.chips
        position = (self.start_pos + n) % FRAME_CHIPS
        taken = None
        boundary = position % SLOT_CHIPS == 0

        if n == 0:
            config = self.config0
            srv_state = (config.SRV_X_LOAD, config.SRV_Y_LOAD)
            nb_state = (config.NB_X_LOAD, config.NB_Y_LOAD)
            nb_position = config.NB_POS
        else:
            config = self.config[-1]
            srv_state = step(*self.srv_state)
            nb_state = step(*self.nb_state)
            nb_position = (self.nb_position[-1] + 1) % FRAME_CHIPS

        if arm is not None and position == SLOT_CHIPS * arm[0]:
            taken = arm
            old_config = config
            config = arm[1]
            self.commit_chips.add(n)
            self.pending_commit = (n, old_config)
            srv_state = (config.SRV_X_LOAD, config.SRV_Y_LOAD)
            nb_state = (config.NB_X_LOAD, config.NB_Y_LOAD)
            nb_position = config.NB_POS
        elif n > 0:
            if position == 0:
                srv_state = (config.SRV_X_FRAME, Y_FRAME)
            if nb_position == 0:
                nb_state = (config.NB_X_FRAME, Y_FRAME)

        for stream in range(STREAMS):
            self.x[stream].append(samples[stream])
        self.config.append(config)
        self.position.append(position)
        self.nb_position.append(nb_position)
        self.srv_state = srv_state
        self.nb_state = nb_state
        self.srv_chip.append(chip(*srv_state))
        self.nb_chip.append(chip(*nb_state))
        self.chips = n + 1
        return taken, boundary and n > 0 and taken is None

    def banks_in_use(self):
        config = self.config[-1] if self.config else self.config0
        banks = {config.NB_BANK}
        if self.pending_commit is not None:
            banks.add(self.pending_commit[1].NB_BANK)
        return banks

    # ------------------------------------------------------------------------
    # Work that the accepted inputs allow
    # ------------------------------------------------------------------------

    def advance(self):
        self.matched_filter()
        self.regenerate()
        self.equalize()

    def matched_filter(self):
        eqic = self.eqic
        trace = eqic.keep_trace
        while self.mf_next + 7 < self.chips:
            m = self.mf_next
            config = self.config[m]
            taps = eqic.truncated_bank(config.NB_BANK)
            acc_i = 0
            acc_q = 0
            for stream in range(STREAMS):
                samples = self.x[stream]
                base = m + X_PAD
                for delay in range(8):
                    tap_i, tap_q = taps[8 * stream + delay]
                    sample_i, sample_q = samples[base + delay]
                    acc_i += tap_i * sample_i + tap_q * sample_q
                    acc_q += tap_i * sample_q - tap_q * sample_i
            z = csat(crnd((acc_i, acc_q), Z_SHIFT), Z_WIDTH)
            code_i, code_q = self.nb_chip[m]
            u = (z[0] * code_i + z[1] * code_q, z[1] * code_i - z[0] * code_q)
            if trace:
                eqic.trace_data["z"].append(z)
                eqic.trace_data["u"].append(u)

            index = self.nb_position[m] % SF
            self.nb_block[index] = u
            self.nb_block_chips.append(m)
            self.mf_next = m + 1
            if index == SF - 1 or (m + 1) in self.commit_chips:
                self.decide(config.NB_MASK)

    def decide(self, mask):
        sums = despread(self.nb_block)
        decisions = []
        for code in range(SF):
            if mask >> code & 1:
                decisions.append((sgn(sums[code][0]), sgn(sums[code][1])))
            else:
                decisions.append((0, 0))
        chips = spread(decisions)
        for m in self.nb_block_chips:
            v_i, v_q = chips[self.nb_position[m] % SF]
            code_i, code_q = self.nb_chip[m]
            c = (v_i * code_i - v_q * code_q, v_i * code_q + v_q * code_i)
            self.c.append(c)
            if self.eqic.keep_trace:
                self.eqic.trace_data["c"].append(c)
        if self.eqic.keep_trace:
            self.eqic.trace_data["nb_decisions"].append(
                (self.nb_block_chips[-1], tuple(decisions)))
        self.nb_block = [(0, 0)] * SF
        self.nb_block_chips = []

    def regenerate(self):
        eqic = self.eqic
        trace = eqic.keep_trace
        while self.regenerated < self.decided:
            n = self.regenerated
            taps = eqic.truncated_bank(self.config[n].NB_BANK)
            r_all = []
            xc_all = []
            for stream in range(STREAMS):
                acc_i = 0
                acc_q = 0
                for delay in range(8):
                    tap_i, tap_q = taps[8 * stream + delay]
                    c_i, c_q = self.c[n + C_PAD - delay]
                    acc_i += tap_i * c_i - tap_q * c_q
                    acc_q += tap_i * c_q + tap_q * c_i
                r = csat(crnd((acc_i, acc_q), R_SHIFT), R_WIDTH)
                x_i, x_q = self.x[stream][n + X_PAD]
                xc = (sat(x_i - r[0], SAMPLE_WIDTH), sat(x_q - r[1], SAMPLE_WIDTH))
                self.xc[stream].append(xc)
                r_all.append(r)
                xc_all.append(xc)
            if trace:
                eqic.trace_data["r"].append(tuple(r_all))
                eqic.trace_data["xc"].append(tuple(xc_all))
            if self.pending_commit is not None and self.pending_commit[0] == n:
                epoch = self.pending_commit[2]
                self.pending_commit = None
                eqic.commit_done(epoch)

    def equalize(self):
        while 2 * self.frame + 9 < self.regenerated:
            self.run_frame()

    def filter(self, taps, n):
        acc_i = 0
        acc_q = 0
        base = n + 8 + X_PAD
        for stream in range(STREAMS):
            samples = self.xc[stream]
            offset = 16 * stream
            for delay in range(16):
                tap_i, tap_q = taps[offset + delay]
                sample_i, sample_q = samples[base - delay]
                acc_i += tap_i * sample_i - tap_q * sample_q
                acc_q += tap_i * sample_q + tap_q * sample_i
        return csat(crnd((acc_i, acc_q), Y_SHIFT), Y_WIDTH)

    def run_frame(self):
        eqic = self.eqic
        f = self.frame
        n = 2 * f
        taps = eqic.taps[:EQ_TAPS]
        truncated = _truncate_taps(taps)

        # First chip and its error
        y_first = self.filter(truncated, n)
        config = self.config[n]
        code_i, code_q = self.srv_chip[n]
        error = (sat(config.PILOT_AMP * (code_i - code_q) - y_first[0], E_WIDTH),
                 sat(config.PILOT_AMP * (code_i + code_q) - y_first[1], E_WIDTH))

        # Normalized step
        base = n + 8 + X_PAD
        power = 0
        window = []
        for stream in range(STREAMS):
            samples = self.xc[stream]
            for delay in range(16):
                sample = samples[base - delay]
                window.append(sample)
                power += sample[0] * sample[0] + sample[1] * sample[1]
        shift = max(_leading_one(power) + config.STEP_EXP - STEP_BIAS, 0)

        # Second chip on the same taps
        y_second = self.filter(truncated, n + 1)

        # Tap update
        error_i, error_q = error
        updated = []
        for index in range(EQ_TAPS):
            sample_i, sample_q = window[index]
            product_i = error_i * sample_i + error_q * sample_q
            product_q = error_q * sample_i - error_i * sample_q
            tap_i, tap_q = taps[index]
            updated.append((sat(tap_i + rnd(product_i, shift), TAP_WIDTH),
                            sat(tap_q + rnd(product_q, shift), TAP_WIDTH)))
        eqic.taps[:EQ_TAPS] = updated

        if eqic.keep_trace:
            eqic.trace_data["taps"].append(tuple(taps))
            eqic.trace_data["y"].extend((y_first, y_second))
            eqic.trace_data["e"].append(error)
            eqic.trace_data["power"].append(power)
            eqic.trace_data["shift"].append(shift)
        eqic.error_energy.append(error_i * error_i + error_q * error_q)

        self.frame = f + 1
        self.despread_chip(n, y_first)
        self.despread_chip(n + 1, y_second)

    def despread_chip(self, n, y):
        code_i, code_q = self.srv_chip[n]
        q = (y[0] * code_i + y[1] * code_q, y[1] * code_i - y[0] * code_q)
        index = self.position[n] % SF
        self.srv_block[index] = q
        if index == SF - 1:
            sums = despread(self.srv_block)
            for code in range(1, SF):
                symbol = csat(crnd(sums[code], SYM_SHIFT), SYM_WIDTH)
                self.eqic.symbol_list.append((code, symbol[0], symbol[1]))
            self.eqic.symbol_blocks.append(n)
            self.srv_block = [(0, 0)] * SF


# ============================================================================
# The block as software and the sample port see it
# ============================================================================

class Eqic:

    def __init__(self, lanes=6, keep_trace=True):
        if lanes not in (5, 6, 7):
            raise ValueError("LANES must be 5, 6 or 7")
        self.lanes = lanes
        self.keep_trace = keep_trace
        self.taps = [(0, 0)] * TAP_WORDS
        self._truncated = {}
        self.symbol_list = []
        self.symbol_blocks = []
        self.error_energy = []
        self.trace_data = self._empty_trace()
        self.position = 0
        self.sticky = 0
        self.run = None
        self.last_run = None
        self.control_epoch = 0
        self._reset_control_registers()

    @staticmethod
    def _empty_trace():
        return {name: [] for name in
                ("z", "u", "c", "nb_decisions", "r", "xc", "y", "e",
                 "power", "shift", "taps")}

    def _reset_control_registers(self):
        self.shadow = {name: 0 for name in SHADOW_WIDTH}
        self.start_pos = 0
        self.tap_addr = 0
        self.commit_slot = 0
        self.armed = False
        self.arm = None
        self.sticky = 0

    # ------------------------------------------------------------------------
    # Tap memories
    # ------------------------------------------------------------------------

    def truncated_bank(self, bank):
        cached = self._truncated.get(bank)
        if cached is None:
            first = EQ_TAPS + NB_TAPS * bank
            cached = _truncate_taps(self.taps[first:first + NB_TAPS])
            self._truncated[bank] = cached
        return cached

    def _store_tap(self, address, tap):
        self.taps[address] = tap
        self._truncated.clear()

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------

    def status(self):
        value = self.sticky
        if self.run is not None:
            value |= STATUS_RUNNING
        if self.armed:
            value |= STATUS_ARMED
        return value

    def commit_done(self, epoch):
        # The done of a commit taken before a control reset is dropped
        if epoch != self.control_epoch:
            return
        self.sticky |= STATUS_COMMIT_DONE
        self.armed = False

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def write_reg(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF

        if address in SHADOW_ADDRESS:
            if self.armed:
                return SLVERR
            name = SHADOW_ADDRESS[address]
            value = data & ((1 << SHADOW_WIDTH[name]) - 1)
            if name == "NB_POS" and value >= FRAME_CHIPS:
                return SLVERR
            self.shadow[name] = value
            return OKAY

        if address == CTRL:
            if data & CTRL_STOP:
                self.flush()
            elif data & CTRL_START and self.run is None:
                self._start()
            return OKAY

        if address == STATUS:
            self.sticky &= ~(data & STATUS_STICKY)
            return OKAY

        if address == START_POS:
            value = data & 0xFFFE
            if value >= FRAME_CHIPS:
                return SLVERR
            self.start_pos = value
            return OKAY

        if address == COMMIT:
            slot = data & 0xF
            if self.armed or slot > LAST_SLOT:
                return SLVERR
            self.commit_slot = slot
            self.armed = True
            self.arm = (slot, Config(self.shadow))
            return OKAY

        if address == TAP_ADDR:
            self.tap_addr = data & 0x7F
            return OKAY

        if address == TAP_DATA:
            tap_address = self.tap_addr
            if tap_address >= EQ_TAPS and self.run is not None:
                bank = (tap_address - EQ_TAPS) // NB_TAPS
                if bank in self.run.banks_in_use():
                    return SLVERR
            self._store_tap(tap_address, unpack_tap(data))
            self.tap_addr = (tap_address + 1) % TAP_WORDS
            return OKAY

        if address in (ID, POSITION):
            return OKAY

        return SLVERR

    def read_reg(self, address):
        address &= 0xFFC
        if address in SHADOW_ADDRESS:
            return self.shadow[SHADOW_ADDRESS[address]], OKAY
        if address == ID:
            return ID_VALUE, OKAY
        if address == CTRL:
            return 0, OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address == POSITION:
            return self.position, OKAY
        if address == START_POS:
            return self.start_pos, OKAY
        if address == COMMIT:
            return (self.armed << 31) | self.commit_slot, OKAY
        if address == TAP_ADDR:
            return self.tap_addr, OKAY
        if address == TAP_DATA:
            data = pack_tap(self.taps[self.tap_addr])
            self.tap_addr = (self.tap_addr + 1) % TAP_WORDS
            return data, OKAY
        return 0, SLVERR

    def arm_commit(self, slot):
        return self.write_reg(COMMIT, slot)

    def write_tap(self, address, tap):
        self.write_reg(TAP_ADDR, address)
        return self.write_reg(TAP_DATA, pack_tap(tap))

    # ------------------------------------------------------------------------
    # Start, stop and resets
    # ------------------------------------------------------------------------

    def _start(self):
        self.trace_data = self._empty_trace()
        self.error_energy = []
        self.run = _Run(self, Config(self.shadow), self.start_pos)
        self.last_run = self.run
        self.position = self.start_pos

    def flush(self):
        """STOP: ends acceptance and drops the work still in flight."""
        run = self.run
        if run is None:
            return
        if run.pending_commit is not None:
            self.commit_done(run.pending_commit[2])
        self.run = None

    def reset_datapath(self):
        self.run = None
        self.taps = [(0, 0)] * TAP_WORDS
        self._truncated.clear()
        self.armed = False
        self.arm = None
        self.position = 0
        self.sticky |= STATUS_DP_RESET_SEEN

    def reset_control(self):
        self.control_epoch += 1
        self._reset_control_registers()

    # ------------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------------

    def beat(self, word):
        run = self.run
        if run is None:
            raise RuntimeError("beat offered while the datapath is stopped")
        arm = self.arm if self.armed else None
        taken, missed = run.accept(unpack_beat(word), arm)
        if taken is not None:
            self.arm = None
            run.pending_commit = run.pending_commit + (self.control_epoch,)
        if missed:
            self.sticky |= STATUS_BOUNDARY_MISSED
        self.position = (self.position + 1) % FRAME_CHIPS
        run.advance()

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    def symbols(self):
        return list(self.symbol_list)

    def trace(self):
        """Internal sequences of the current or last run, indexed by chip or frame."""
        result = {name: list(values) for name, values in self.trace_data.items()}
        run = self.last_run
        if run is not None:
            result["position"] = list(run.position)
            result["nb_position"] = list(run.nb_position)
            result["srv_chip"] = list(run.srv_chip)
            result["nb_chip"] = list(run.nb_chip)
            result["bank"] = [config.NB_BANK for config in run.config]
            result["commit_chips"] = sorted(run.commit_chips)
        return result
