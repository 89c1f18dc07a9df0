# ============================================================================
# direct.py
# Plain evaluation of the signal processing definitions
# ============================================================================
#
# Every value is computed from its defining sum over whole sequences, with
# no pipeline state, so that the incremental model can be checked against it.

from model.codes import chip, step
from model.fht import walsh
from model.fixed import rnd, sat

FRAME = 38400


def evaluate(beats, start_pos, configs, commit_chips, taps):
    """beats: per chip a list of four (I, Q); configs: per chip a dict of the
    active register values; taps: the 128 tap words at the start."""
    count = len(beats)
    commits = set(commit_chips)

    def x(stream, n):
        return beats[n][stream] if n >= 0 else (0, 0)

    # Positions and generator states
    position = [(start_pos + n) % FRAME for n in range(count)]
    nb_position = []
    srv_chip = []
    nb_chip = []
    srv_state = nb_state = None
    for n in range(count):
        config = configs[n]
        if n == 0 or n in commits:
            srv_state = (config["SRV_X_LOAD"], config["SRV_Y_LOAD"])
            nb_state = (config["NB_X_LOAD"], config["NB_Y_LOAD"])
            nb_position.append(config["NB_POS"])
        else:
            nb_position.append((nb_position[-1] + 1) % FRAME)
            srv_state = ((config["SRV_X_FRAME"], 0x3FFFF) if position[n] == 0
                         else step(*srv_state))
            nb_state = ((config["NB_X_FRAME"], 0x3FFFF) if nb_position[n] == 0
                        else step(*nb_state))
        srv_chip.append(chip(*srv_state))
        nb_chip.append(chip(*nb_state))

    def bank_tap(n, stream, delay):
        bank = configs[n]["NB_BANK"]
        part_i, part_q = taps[64 + 32 * bank + 8 * stream + delay]
        return part_i >> 4, part_q >> 4

    # Matched filter, needs x up to m + 7
    z = []
    u = []
    for m in range(count - 7):
        acc_i = acc_q = 0
        for stream in range(4):
            for delay in range(8):
                h_i, h_q = bank_tap(m, stream, delay)
                s_i, s_q = x(stream, m + delay)
                acc_i += h_i * s_i + h_q * s_q
                acc_q += h_i * s_q - h_q * s_i
        value = (sat(rnd(acc_i, 8), 12), sat(rnd(acc_q, 8), 12))
        z.append(value)
        code_i, code_q = nb_chip[m]
        u.append((value[0] * code_i + value[1] * code_q, value[1] * code_i - value[0] * code_q))

    # Neighbor blocks and regeneration chips
    c = []
    decisions = []
    first = 0
    for m in range(len(z)):
        if not (nb_position[m] % 16 == 15 or (m + 1) in commits):
            continue
        members = range(first, m + 1)
        mask = configs[m]["NB_MASK"]
        signs = []
        for code in range(16):
            if not mask >> code & 1:
                signs.append((0, 0))
                continue
            sum_i = sum(u[k][0] * walsh(code, nb_position[k] % 16) for k in members)
            sum_q = sum(u[k][1] * walsh(code, nb_position[k] % 16) for k in members)
            signs.append((1 if sum_i >= 0 else -1, 1 if sum_q >= 0 else -1))
        decisions.append((m, tuple(signs)))
        for k in members:
            index = nb_position[k] % 16
            v_i = sum(signs[code][0] * walsh(code, index) for code in range(16))
            v_q = sum(signs[code][1] * walsh(code, index) for code in range(16))
            code_i, code_q = nb_chip[k]
            c.append((v_i * code_i - v_q * code_q, v_i * code_q + v_q * code_i))
        first = m + 1

    # Regeneration and cancellation
    r = []
    xc = []
    for n in range(len(c)):
        r_chip = []
        xc_chip = []
        for stream in range(4):
            acc_i = acc_q = 0
            for delay in range(8):
                if n - delay < 0:
                    continue
                h_i, h_q = bank_tap(n, stream, delay)
                c_i, c_q = c[n - delay]
                acc_i += h_i * c_i - h_q * c_q
                acc_q += h_i * c_q + h_q * c_i
            value = (sat(rnd(acc_i, 4), 8), sat(rnd(acc_q, 4), 8))
            s_i, s_q = x(stream, n)
            r_chip.append(value)
            xc_chip.append((sat(s_i - value[0], 8), sat(s_q - value[1], 8)))
        r.append(tuple(r_chip))
        xc.append(tuple(xc_chip))

    def xc_at(stream, n):
        return xc[n][stream] if n >= 0 else (0, 0)

    # Equalizer and update
    weights = list(taps[:64])
    y = []
    errors = []
    shifts = []
    tap_history = []
    frame = 0
    while 2 * frame + 9 < len(xc):
        tap_history.append(tuple(weights))
        for n in (2 * frame, 2 * frame + 1):
            acc_i = acc_q = 0
            for stream in range(4):
                for delay in range(16):
                    w_i, w_q = weights[16 * stream + delay]
                    w_i >>= 4
                    w_q >>= 4
                    s_i, s_q = xc_at(stream, n + 8 - delay)
                    acc_i += w_i * s_i - w_q * s_q
                    acc_q += w_i * s_q + w_q * s_i
            y.append((sat(rnd(acc_i, 9), 12), sat(rnd(acc_q, 9), 12)))
        n = 2 * frame
        config = configs[n]
        s_i, s_q = srv_chip[n]
        error = (sat(config["PILOT_AMP"] * (s_i - s_q) - y[n][0], 12),
                 sat(config["PILOT_AMP"] * (s_i + s_q) - y[n][1], 12))
        power = 0
        for stream in range(4):
            for delay in range(16):
                a_i, a_q = xc_at(stream, n + 8 - delay)
                power += a_i * a_i + a_q * a_q
        level = power.bit_length() - 1 if power else 0
        shift = max(level + config["STEP_EXP"] - 13, 0)
        for stream in range(4):
            for delay in range(16):
                a_i, a_q = xc_at(stream, n + 8 - delay)
                p_i = error[0] * a_i + error[1] * a_q
                p_q = error[1] * a_i - error[0] * a_q
                w_i, w_q = weights[16 * stream + delay]
                weights[16 * stream + delay] = (sat(w_i + rnd(p_i, shift), 16),
                                                sat(w_q + rnd(p_q, shift), 16))
        errors.append(error)
        shifts.append(shift)
        frame += 1

    # Serving despreader, whole blocks only
    symbols = []
    last_chips = []
    block = {}
    for n in range(len(y)):
        s_i, s_q = srv_chip[n]
        block[position[n] % 16] = (y[n][0] * s_i + y[n][1] * s_q, y[n][1] * s_i - y[n][0] * s_q)
        if position[n] % 16 == 15:
            for code in range(1, 16):
                sum_i = sum(value[0] * walsh(code, index) for index, value in block.items())
                sum_q = sum(value[1] * walsh(code, index) for index, value in block.items())
                symbols.append((code, sat(rnd(sum_i, 6), 10), sat(rnd(sum_q, 6), 10)))
            last_chips.append(n)
            block = {}

    return {
        "position": position, "nb_position": nb_position, "srv_chip": srv_chip,
        "nb_chip": nb_chip, "z": z, "u": u, "c": c, "nb_decisions": decisions,
        "r": r, "xc": xc, "y": y, "e": errors, "shift": shifts, "taps": tap_history,
        "symbols": symbols, "last_chips": last_chips,
    }
