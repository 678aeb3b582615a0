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
    return a, bn, shift


def normalized(A, b):
    """The solver's normalized a00, a01, a02, b0, b1, b2 and the shift s."""
    a, bn, shift = _normalize(A, b)
    return {"a00": a[(0, 0)][0], "a01": a[(0, 1)], "a02": a[(0, 2)], "b": bn, "s": shift}


def _cofactor(value):
    return _sat(_round_shift(value, CORE_SHIFT), -2048, 2047)


def factor(A, b):
    """Normalized cofactor solve: a00, C22, the determinant and the six numerators."""
    a, bn, _ = _normalize(A, b)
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


def solve_taps(A, b, taps, pivot_floor, j0_thresh, clip):
    """Solve A u = b for u = [J(0), J(-1), J(+1)].

    A[i][j] for i <= j and b[i] are (re, im) integer pairs as closed by the
    kernel estimator. Returns (ok, c, j0q, j) with c = [(re, im) of c(-1),
    (re, im) of c(+1)], c(m) = -J(m) clipped, Q1.14, and j the unclipped
    [(re, im) of J(-1), (re, im) of J(+1)] in units of 2^-14.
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
    j = []
    for k in (2, 4):
        side = tuple(quotient(n) for n in scaled[k:k + 2])
        j.append(side)
        c.append(tuple(_sat(-value, -clip_e, clip_e) for value in side))

    ok = pivot_ok and regular and j0q >= j0_thresh
    return ok, c, j0q, j


def solve(A, b, taps, pivot_floor, j0_thresh, clip):
    """As solve_taps, without the unclipped taps: returns (ok, c, j0q)."""
    ok, c, j0q, _ = solve_taps(A, b, taps, pivot_floor, j0_thresh, clip)
    return ok, c, j0q


# significance of the side taps

def _check(name, value, bits, signed):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    assert low <= value <= high, "%s = %d outside %d-bit %s" % (name, value, bits, "signed" if signed else "unsigned")
    return value


def significance_terms(norm, j, e_t):
    """D = a00 (E_full - E_0) 2^14 from the side taps only, and W = a00 e_t - abs(b0)^2."""
    a00 = _check("a00", norm["a00"], 11, False)
    b0r, b0i = norm["b"][0]
    _check("e_t", e_t, 32, False)

    # a00 e_t and abs(b0)^2
    scaled_energy = _check("a00 e_t", a00 * e_t, 43, False)
    power = _check("abs(b0)^2", b0r * b0r + b0i * b0i, 26, False)
    w = _check("W", scaled_energy - power, 44, True)

    # u(m) = a00 b(m) - conj(a(0, m)) b(0), then D = sum of Re(conj(u(m)) J(m))
    d = 0
    for index, (amr, ami) in ((1, norm["a01"]), (2, norm["a02"])):
        bmr, bmi = norm["b"][index]
        terms_r = (a00 * bmr, -amr * b0r, -ami * b0i)
        terms_i = (a00 * bmi, -amr * b0i, ami * b0r)
        for term in terms_r + terms_i:
            _check("u product", term, 25, True)
        ur = _check("u(m)r", sum(terms_r), 26, True)
        ui = _check("u(m)i", sum(terms_i), 26, True)
        jr, ji = j[index - 1]
        _check("J(m)r", jr, 17, True)
        _check("J(m)i", ji, 17, True)
        d = _check("D partial", d + ur * jr, 44, True)
        d = _check("D partial", d + ui * ji, 44, True)
    _check("D", d, 44, True)
    return d, w


def decide(d, w, count, sig):
    """Pass of the test from D, W, the pilot count N and K = KERNEL_SIG."""
    _check("N", count, 10, False)
    _check("K", sig, 12, False)

    # first form
    residual = max(0, (w << 14) - d)
    passed = sig == 0 or 16 * (count - 3) * d >= sig * residual

    # rearranged form, as the block evaluates it
    if count > 3:
        m = _check("M", 16 * (count - 3) + sig, 14, False)
        kw = _check("K W", sig * w, 56, True)
        dm = _check("D M", d * m, 58, True)
        kw_shifted = _check("K W 2^14", kw << 14, 70, True)
        rearranged = sig == 0 or (d >= 0 and dm >= kw_shifted)
        assert rearranged == passed, ("forms disagree", d, w, count, sig)
    return passed


def side_taps_pass(norm, j, e_t, count, sig):
    """The kernel significance test on the normalized sums, the unclipped side taps and e_t = E_t >> s."""
    d, w = significance_terms(norm, j, e_t)
    return decide(d, w, count, sig)
