"""Bit-exact model of the kernel solver (three taps)."""

NORM_BITS = 11
CORE_SHIFT = 11
RECIP_INDEX_BITS = 7
DET_MIN_BITS = 10


def recip_table():
    """Reciprocal mantissas, round(2^19 / (128 + j + 0.5)) for j = 0..127."""
    return [(2 ** 21 + 257 + 2 * j) // (2 * (257 + 2 * j)) for j in range(2 ** RECIP_INDEX_BITS)]


RECIP = recip_table()


def _sat(value, low, high):
    return max(low, min(high, value))


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _normalize(A, b):
    diag_or = 0
    for i in range(3):
        diag_or |= max(A[i][i][0], 0)
    shift = max(0, diag_or.bit_length() - NORM_BITS)

    def real(v, bits):
        limit = 1 << (bits - 1)
        return _sat(v >> shift, -limit, limit - 1)

    a = {}
    for i in range(3):
        a[(i, i)] = (real(max(A[i][i][0], 0), 12), 0)
        for j in range(i + 1, 3):
            a[(i, j)] = (real(A[i][j][0], 12), real(A[i][j][1], 12))
    bn = [(real(b[i][0], 13), real(b[i][1], 13)) for i in range(3)]
    return a, bn


def _cofactor(value):
    return _sat(_round_shift(value, CORE_SHIFT), -2048, 2047)


def factor(A, b):
    """Normalized cofactor solve: a00, C22, the determinant and the six numerators."""
    a, bn = _normalize(A, b)
    a00 = a[(0, 0)][0]
    a11 = a[(1, 1)][0]
    a22 = a[(2, 2)][0]
    a01r, a01i = a[(0, 1)]
    a02r, a02i = a[(0, 2)]
    a12r, a12i = a[(1, 2)]
    b0r, b0i = bn[0]
    b1r, b1i = bn[1]
    b2r, b2i = bn[2]

    # cofactors
    c00 = _cofactor(a11 * a22 - a12r * a12r - a12i * a12i)
    c11 = _cofactor(a00 * a22 - a02r * a02r - a02i * a02i)
    c22 = _cofactor(a00 * a11 - a01r * a01r - a01i * a01i)
    c01r = _cofactor(a02r * a12r + a02i * a12i - a01r * a22)
    c01i = _cofactor(a02i * a12r - a02r * a12i - a01i * a22)
    c02r = _cofactor(a01r * a12r - a01i * a12i - a02r * a11)
    c02i = _cofactor(a01r * a12i + a01i * a12r - a02i * a11)
    c12r = _cofactor(a02r * a01r + a02i * a01i - a00 * a12r)
    c12i = _cofactor(a02i * a01r - a02r * a01i - a00 * a12i)

    # determinant and numerators
    det = a00 * c00 + c01r * a01r + c01i * a01i + c02r * a02r + c02i * a02i
    numerators = [
        c00 * b0r + c01r * b1r - c01i * b1i + c02r * b2r - c02i * b2i,
        c00 * b0i + c01r * b1i + c01i * b1r + c02r * b2i + c02i * b2r,
        c01r * b0r + c01i * b0i + c11 * b1r + c12r * b2r - c12i * b2i,
        c01r * b0i - c01i * b0r + c11 * b1i + c12r * b2i + c12i * b2r,
        c02r * b0r + c02i * b0i + c12r * b1r + c12i * b1i + c22 * b2r,
        c02r * b0i - c02i * b0r + c12r * b1i - c12i * b1r + c22 * b2i,
    ]

    return a00, c22, det, numerators


def pivot_checks(a00, c22, det, pivot_floor):
    """Pivots d0 = a00, d1 = C22 / a00 and d2 = det / C22 against the floor."""
    floor_c = min(pivot_floor, 4095)
    return a00 >= pivot_floor, (c22 << CORE_SHIFT) >= floor_c * a00, det >= floor_c * c22


def solve(A, b, taps, pivot_floor, j0_thresh, clip):
    """Solve A u = b for u = [J(0), J(-1), J(+1)].

    A[i][j] for i <= j and b[i] are (re, im) integer pairs as closed by the
    kernel estimator. Returns (ok, c, j0q) with c = [(re, im) of c(-1),
    (re, im) of c(+1)], c(m) = -J(m) clipped, Q1.14.
    """
    count = taps if isinstance(taps, int) else len(taps)
    if count != 3:
        raise ValueError("the kernel solver is defined for three taps only")

    a00, c22, det, numerators = factor(A, b)
    pivot_ok = all(pivot_checks(a00, c22, det, pivot_floor))

    # reciprocal of det and scaled numerators
    exponent = det.bit_length() if det > 0 else 0
    regular = exponent >= DET_MIN_BITS
    if regular:
        shift = exponent - DET_MIN_BITS
        index = (det >> (exponent - 1 - RECIP_INDEX_BITS)) & (2 ** RECIP_INDEX_BITS - 1)
        scaled = [_sat(n >> shift, -2047, 2047) for n in numerators]
    else:
        index = 0
        scaled = [0] * 6
    recip = RECIP[index]

    def quotient(n):
        return (n * recip + 64) >> 7

    j0q = quotient(max(abs(scaled[0]), abs(scaled[1])))
    clip_e = min(clip, 32767)
    c = []
    for k in (2, 4):
        pair = []
        for n in scaled[k:k + 2]:
            pair.append(_sat(-quotient(n), -clip_e, clip_e))
        c.append(tuple(pair))

    ok = pivot_ok and regular and j0q >= j0_thresh
    return ok, c, j0q
