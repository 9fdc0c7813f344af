"""Transaction-level reference model of the Kauai-FEO cluster."""

from fp32 import POSITIVE_ZERO, add32, fma32

LANES = 8
NODES_PER_BANK = 512
NODES = LANES * NODES_PER_BANK
NODES_PER_ELEMENT = 27
FACTORS_PER_POINT = 6
FACTOR_BEATS = 41
ELEMENT_BEATS = 1 + 3 + FACTOR_BEATS

RECORD_ELEMENT = 1
RECORD_VECTOR_LOAD = 2
RECORD_FLUSH = 3

BASIS_VALUES = 256
BASIS_B = 0
BASIS_D = 9


def node_index(i, j, k):
    return i + 3 * j + 9 * k


def chain(terms):
    """Accumulate (coefficient, value) pairs in order, starting from +0."""
    accumulator = POSITIVE_ZERO
    for coefficient, value in terms:
        accumulator = fma32(coefficient, value, accumulator)
    return accumulator


def contract(matrix, vector, axis, transpose=False):
    """One sum-factorized pass along axis 0 (x), 1 (y) or 2 (z)."""
    result = [0] * 27
    for k in range(3):
        for j in range(3):
            for i in range(3):
                out = (i, j, k)
                terms = []
                for t in range(3):
                    src = list(out)
                    src[axis] = t
                    row, col = (t, out[axis]) if transpose else (out[axis], t)
                    terms.append((matrix[row][col], vector[node_index(*src)]))
                result[node_index(*out)] = terms
    return result


def pass_terms(matrix, vector, axis, transpose=False):
    return contract(matrix, vector, axis, transpose)


def apply_pass(matrix, vector, axis, transpose=False):
    return [chain(terms) for terms in pass_terms(matrix, vector, axis, transpose)]


def apply_two(first, second):
    """A six-term chain: the first pass's terms, then the second's."""
    return [chain(a + b) for a, b in zip(first, second)]


def element(u, factors, basis, derivative):
    """The 27 results of one element.

    u: 27 gathered values; factors: 27 lists of six (xx, xy, xz, yy, yz, zz);
    basis, derivative: 3x3 as [quadrature point][node]. All binary32 words.
    """
    x0 = apply_pass(basis, u, 0)
    x1 = apply_pass(derivative, u, 0)
    y0 = apply_pass(basis, x0, 1)
    y1 = apply_pass(derivative, x0, 1)
    y2 = apply_pass(basis, x1, 1)
    gx = apply_pass(basis, y2, 2)
    gy = apply_pass(basis, y1, 2)
    gz = apply_pass(derivative, y0, 2)

    hx, hy, hz = [], [], []
    for q in range(27):
        xx, xy, xz, yy, yz, zz = factors[q]
        hx.append(chain([(xx, gx[q]), (xy, gy[q]), (xz, gz[q])]))
        hy.append(chain([(xy, gx[q]), (yy, gy[q]), (yz, gz[q])]))
        hz.append(chain([(xz, gx[q]), (yz, gy[q]), (zz, gz[q])]))

    p0 = apply_pass(basis, hx, 2, transpose=True)
    p1 = apply_pass(basis, hy, 2, transpose=True)
    p2 = apply_pass(derivative, hz, 2, transpose=True)
    q0 = apply_pass(basis, p0, 1, transpose=True)
    q1 = apply_two(pass_terms(derivative, p1, 1, True), pass_terms(basis, p2, 1, True))
    return apply_two(pass_terms(derivative, q0, 0, True), pass_terms(basis, q1, 0, True))


def basis_matrices(table):
    basis = [[table[BASIS_B + 3 * q + n] for n in range(3)] for q in range(3)]
    derivative = [[table[BASIS_D + 3 * q + n] for n in range(3)] for q in range(3)]
    return basis, derivative


# record formats

def element_record(nodes, factors):
    """45 beats of 128 bits for 27 node indices and 27 x 6 factors."""
    beats = [RECORD_ELEMENT]
    for first in (0, 10, 20):
        beat = 0
        for slot, node in enumerate(nodes[first:first + 10]):
            beat |= (node & 0xFFF) << (12 * slot)
        beats.append(beat)
    flat = [f for point in factors for f in point] + [0, 0]
    for b in range(FACTOR_BEATS):
        beat = 0
        for v in range(4):
            beat |= flat[4 * b + v] << (32 * v)
        beats.append(beat)
    return beats


def vector_load_record(start, values):
    assert start % 4 == 0 and len(values) % 4 == 0 and 0 < len(values) // 4 <= 1024
    beats = [RECORD_VECTOR_LOAD | (start << 16) | ((len(values) // 4) << 32)]
    for b in range(len(values) // 4):
        beat = 0
        for v in range(4):
            beat |= values[4 * b + v] << (32 * v)
        beats.append(beat)
    return beats


def flush_record():
    return [RECORD_FLUSH]


class Cluster:
    """Records in, drained vectors out; additions to one node in the order given."""

    def __init__(self):
        self.input_vector = [POSITIVE_ZERO] * NODES
        self.output_vector = [POSITIVE_ZERO] * NODES
        self.basis_table = [POSITIVE_ZERO] * BASIS_VALUES
        self.drains = []

    def element(self, nodes, factors):
        basis, derivative = basis_matrices(self.basis_table)
        u = [self.input_vector[n] for n in nodes]
        results = element(u, factors, basis, derivative)
        for node, value in zip(nodes, results):
            self.output_vector[node] = add32(self.output_vector[node], value)
        return results

    def vector_load(self, start, values):
        for offset, value in enumerate(values):
            self.input_vector[start + offset] = value

    def flush(self):
        self.drains.append(list(self.output_vector))
        self.output_vector = [POSITIVE_ZERO] * NODES


# register block timing, in core cycles; a record's cycle is that of its header's handshake

BUSY_AFTER_HEADER = 1
BUSY_AFTER_DRAIN = 1
IDLE_BEFORE_HEADER = 10
BASIS_COPY_CYCLES = 9
LOAD_TAIL_CYCLES = 7
TABLE_VALUES = BASIS_D + 9
ELEMENT_MIN_CYCLES = (648 + 243 + 648 + 1) // 2


def busy_from_header(header_cycle):
    """First cycle of STATUS.busy for a record accepted by an idle cluster."""
    return header_cycle + BUSY_AFTER_HEADER


def busy_to_drain_end(last_beat_cycle):
    """Last cycle of STATUS.busy and STATUS.draining for a drain."""
    return last_beat_cycle + BUSY_AFTER_DRAIN


def busy_before_waiting_header(header_cycle):
    """Last busy cycle before a vector-load or flush header that was held back."""
    return header_cycle - IDLE_BEFORE_HEADER


def busy_after_load(last_beat_cycle):
    """Cycle through which a vector load keeps STATUS.busy at 1 at the least;
    a busy lane or bank can only make it later."""
    return last_beat_cycle + LOAD_TAIL_CYCLES


def basis_write_busy(value_index):
    """Cycles of STATUS.busy that one basis write adds: a complete table word
    below the unused values makes the lanes copy the table."""
    return BASIS_COPY_CYCLES if value_index % 2 == 1 and value_index < TABLE_VALUES else 0
