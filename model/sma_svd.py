# SVD engine model

ITERATIONS = 17
SWEEPS = 3
TRACE_BITS = 25
VECTOR_FRACTION = 20
PAIRS = ((0, 1), (0, 2), (1, 2))

# gain compensation, one (sign, shift) factor per step
VECTORING_STEPS = ((-1, 2), (-1, 6), (-1, 10), (-1, 14), (-1, 18), (-1, 22), (-1, 26))
ROTATION_STEPS = ((-1, 3), (-1, 6), (-1, 8), (1, 10), (-1, 16), (-1, 18), (1, 22), (1, 23))


def bit_length(value):
    return value.bit_length() if value > 0 else 0


def clamp(value, low, high):
    return max(low, min(high, value))


def isqrt(value):
    root = 0
    remainder = 0
    for pair in range((bit_length(value) + 1) // 2 - 1, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * pair)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def normalize_inputs(terms):
    largest = max(terms[0], terms[1], terms[2], 0)
    shift = max(0, bit_length(largest) - 15)
    return [clamp((((term << 1) >> shift) + 1) >> 1, -32768, 32767) for term in terms]


def product_matrix(n):
    s00, s11, s22, r01, i01, r02, i02, r12, i12 = n
    m00 = s00 * s00 + r01 * r01 + i01 * i01 + r02 * r02 + i02 * i02
    m11 = s11 * s11 + r01 * r01 + i01 * i01 + r12 * r12 + i12 * i12
    m22 = s22 * s22 + r02 * r02 + i02 * i02 + r12 * r12 + i12 * i12
    m01 = r01 * s00 + r01 * s11 + r02 * r12 + i02 * i12
    m02 = r02 * s00 + r02 * s22 + r01 * r12 - i01 * i12
    m12 = r12 * s11 + r12 * s22 + r01 * r02 + i01 * i02
    return [[m00, m01, m02], [m01, m11, m12], [m02, m12, m22]]


def normalize_matrix(m):
    shift = TRACE_BITS - bit_length(m[0][0] + m[1][1] + m[2][2])
    if shift >= 0:
        return [[value << shift for value in row] for row in m]
    return [[value >> -shift for value in row] for row in m]


def vectoring(x, y):
    negative = x < 0
    directions = []
    for i in range(1, ITERATIONS + 1):
        direction = 1 if (y < 0) == negative else -1
        for _ in range(2):
            x, y = x + direction * (y >> i), y - direction * (x >> i)
        directions.append(direction)
    for sign, shift in VECTORING_STEPS:
        x += sign * (x >> shift)
    return x, directions


def rotation(u, w, directions):
    for i, direction in enumerate(directions, 1):
        u, w = u + direction * (w >> i), w - direction * (u >> i)
    for sign, shift in ROTATION_STEPS:
        u, w = u + sign * (u >> shift), w + sign * (w >> shift)
    return u, w


def jacobi(m):
    v = [[(1 << VECTOR_FRACTION) if row == column else 0 for column in range(3)] for row in range(3)]
    for _ in range(SWEEPS):
        for p, q in PAIRS:
            if m[p][q] == 0:
                continue
            r = 3 - p - q
            radius, directions = vectoring(m[p][p] - m[q][q], 2 * m[p][q])
            total = m[p][p] + m[q][q]
            m[p][p] = (total + radius) >> 1
            m[q][q] = total - m[p][p]
            m[p][q] = m[q][p] = 0
            m[p][r], m[q][r] = rotation(m[p][r], m[q][r], directions)
            m[r][p], m[r][q] = m[p][r], m[q][r]
            for row in range(3):
                v[row][p], v[row][q] = rotation(v[row][p], v[row][q], directions)
    return m, v


def svd_band(terms):
    m, v = jacobi(normalize_matrix(product_matrix(normalize_inputs(terms))))
    diagonal = [max(0, m[index][index]) for index in range(3)]
    largest = max(diagonal)
    if largest == 0:
        return [0, 0, 0, 0, 0]
    smallest = min(diagonal)
    middle = sum(diagonal) - largest - smallest
    column = 2 if diagonal[2] <= min(diagonal[0], diagonal[1]) else (1 if diagonal[1] <= diagonal[0] else 0)

    # wave normal, rounded half up to Q1.15
    half = 1 << (VECTOR_FRACTION - 16)
    k = [clamp((v[row][column] + half) >> (VECTOR_FRACTION - 15), -32767, 32767) for row in range(3)]
    if k[2] < 0 or (k[2] == 0 and (k[0] < 0 or (k[0] == 0 and k[1] < 0))):
        k = [-value for value in k]

    # ratios of the singular values
    ellipticity = min(32767, isqrt((middle << 30) // largest))
    square_root = isqrt(((smallest << 30) // largest) << 26)
    fourth_root = isqrt(square_root << 2)
    planarity = clamp(32768 - fourth_root, 0, 32767)
    return k + [ellipticity, planarity]
