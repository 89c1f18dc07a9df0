# ============================================================================
# fht.py
# 16-point fast Hadamard transform and SF16 OVSF chips
# ============================================================================

SF = 16


def bitrev4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def walsh(code, index):
    return -1 if bin(bitrev4(code) & index).count("1") & 1 else 1


OVSF = [[walsh(code, index) for index in range(SF)] for code in range(SF)]


def hadamard(values):
    data = list(values)
    span = 1
    while span < SF:
        for base in range(0, SF, 2 * span):
            for index in range(base, base + span):
                a = data[index]
                b = data[index + span]
                data[index] = a + b
                data[index + span] = a - b
        span *= 2
    return data


def despread(chips):
    """Return D[k] = sum_i chips[i] w_k(i) for codes 0 to 15, (I, Q) pairs."""
    part_i = hadamard([value[0] for value in chips])
    part_q = hadamard([value[1] for value in chips])
    return [(part_i[bitrev4(code)], part_q[bitrev4(code)]) for code in range(SF)]


def spread(symbols):
    """Return v(i) = sum_k symbols[k] w_k(i) for chips 0 to 15, (I, Q) pairs."""
    natural_i = [0] * SF
    natural_q = [0] * SF
    for code in range(SF):
        natural_i[bitrev4(code)] = symbols[code][0]
        natural_q[bitrev4(code)] = symbols[code][1]
    part_i = hadamard(natural_i)
    part_q = hadamard(natural_q)
    return list(zip(part_i, part_q))
