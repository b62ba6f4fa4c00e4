# Plain-integer implementation of the combining and downdate formulas, written from the
# specification apart from the numpy model, for cross-checking it


def field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def pack(values, spacing, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (spacing * index)
    return word


# combining

def outputs(weight_lines, lanes):
    """weight_lines: 2304 words (line p*576 + g*8 + c). lanes: four lists of sample words."""
    words = []
    for k in range(len(lanes[0]) // 8):
        group = k // 48
        ps = {}
        for p in (0, 2, 1, 3):
            upper = ps[p - 1] if p in (1, 3) else [0] * 8
            acc = [0] * 8
            for c in range(8):
                x = lanes[p][8 * k + c]
                xr, xi = field(x, 0, 12), field(x, 12, 12)
                w = weight_lines[p * 576 + group * 8 + c]
                for l in range(4):
                    vr, vi = field(w, 32 * l, 16), field(w, 32 * l + 16, 16)
                    acc[2 * l] += vr * xr - vi * xi
                    acc[2 * l + 1] += vr * xi + vi * xr
            ps[p] = [sat(sat(rnd(acc[j], 8), 24) + upper[j], 24) for j in range(8)]
        words.append(pack([sat(rnd(ps[1][j] + ps[3][j], 7), 16) for j in range(8)], 16, 16))
    return words


# downdate of one group

GRAM_ORDER = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def gram_entries(rows):
    fields = [field(rows[0], 16 * k, 16) for k in range(8)] + [field(rows[1], 16 * k, 16) for k in range(8)]
    entries = {(k, k): (fields[k], 0) for k in range(4)}
    entries[(0, 1)] = (fields[4], fields[5])
    entries[(0, 2)] = (fields[6], fields[7])
    entries[(0, 3)] = (fields[8], fields[9])
    entries[(1, 2)] = (fields[10], fields[11])
    entries[(1, 3)] = (fields[12], fields[13])
    entries[(2, 3)] = (fields[14], fields[15])
    for (k, l), (re, im) in list(entries.items()):
        entries[(l, k)] = (re, -im)
    return entries


def gram_pack(entries):
    diagonal = [entries[(k, k)][0] for k in range(4)]
    rest = []
    for key in [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]:
        rest.extend(entries[key])
    return [pack(diagonal + rest[:4], 16, 16), pack(rest[4:], 16, 16)]


def downdate_group(rows, words, f):
    """rows: the group's two Gram rows. words: the group's 32 weight words (chain order). Returns
    (new rows, new words, exponent)."""
    gs = gram_entries(rows)
    v = [[(field(w, 32 * l, 16), field(w, 32 * l + 16, 16)) for l in range(4)] for w in words]
    vf = v[f]

    a = []
    for l in range(4):
        re = sum(gs[(l, k)][0] * vf[k][0] + gs[(l, k)][1] * vf[k][1] for k in range(4))
        im = sum(gs[(l, k)][1] * vf[k][0] - gs[(l, k)][0] * vf[k][1] for k in range(4))
        a.append((sat(rnd(re, 12), 16), sat(rnd(im, 12), 16)))

    p = sum(vf[l][0] * a[l][0] - vf[l][1] * a[l][1] for l in range(4))
    alpha = min(max((1 << 27) - p, 1 << 13), 1 << 27)
    e = 0
    while not (1 << 26) < (alpha << e) <= (1 << 27):
        e += 1
    m = (1 << 41) // (alpha << e)
    b = [(sat(rnd(vf[l][0] * m, 15), 16), sat(rnd(vf[l][1] * m, 15), 16)) for l in range(4)]

    new_gs = {}
    for k, l in GRAM_ORDER:
        re = a[k][0] * a[l][0] + a[k][1] * a[l][1]
        im = a[k][1] * a[l][0] - a[k][0] * a[l][1]
        new_re = sat(gs[(k, l)][0] - rnd(re, 15), 16)
        new_im = 0 if k == l else sat(gs[(k, l)][1] - rnd(im, 15), 16)
        new_gs[(k, l)] = (new_re, new_im)

    new_words = []
    for n in range(32):
        if n == f:
            new_words.append(0)
            continue
        c_re = sat(rnd(sum(v[n][l][0] * a[l][0] - v[n][l][1] * a[l][1] for l in range(4)), 12), 16)
        c_im = sat(rnd(sum(v[n][l][0] * a[l][1] + v[n][l][1] * a[l][0] for l in range(4)), 12), 16)
        fields = []
        for l in range(4):
            d_re = c_re * b[l][0] - c_im * b[l][1]
            d_im = c_re * b[l][1] + c_im * b[l][0]
            fields.append(sat(v[n][l][0] + rnd(d_re, 14 - e), 16))
            fields.append(sat(v[n][l][1] + rnd(d_im, 14 - e), 16))
        new_words.append(pack(fields, 16, 16))
    return gram_pack(new_gs), new_words, e
