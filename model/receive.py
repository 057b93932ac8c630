# ============================================================================
# receive.py           Bit-accurate model of the receive path
# ============================================================================

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

# Codes are signed integers. y is S9.4, W is S4.9, b is S5.10, the
# pre-slice value is S6.7.
Y_FRAC = 4
W_FRAC = 9
B_FRAC = 10
VALUE_FRAC = 7
PRODUCT_FRAC = Y_FRAC + W_FRAC

# Widths chosen by wordlength_receive.py
LANE_FRAC = 8
LAYER_INT = 9
LAYER_FRAC = 7
CANCEL_FRAC = 10

LAYER_BITS = 1 + LAYER_INT + LAYER_FRAC
VALUE_LIMIT = 8191
VALUE_RESERVED = -8192

# Blocks with r below this are degenerate and never reach the receive path.
DEGENERATE_R = 2.0 ** -4

TERM_ORDER = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
TERM_INDEX = {pair: k for k, pair in enumerate(TERM_ORDER)}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit - 1, min(limit, value))


def lane_constant():
    """Accumulator start value, in units of 2^-LANE_FRAC.

    It is 2 for the mean loss of the four truncated products, plus half an
    LSB of the layer value, so that the layer value is a plain truncation.
    """
    return 2 + (1 << (LANE_FRAC - LAYER_FRAC - 1))


def gray(index):
    return index ^ (index >> 1)


def label(symbol_re, symbol_im):
    """10-bit label of a decided symbol (odd integers -31..31 on each axis)."""
    return gray((symbol_re + 31) // 2) | (gray((symbol_im + 31) // 2) << 5)


def slice_value(value):
    """Decided odd integer of one S6.7 axis, ties to the larger point."""
    return 2 * max(-16, min(15, value >> 8)) + 1


# ----------------------------------------------------------------------------
# Fixed-point chain
# ----------------------------------------------------------------------------

def layer_values(y, w):
    """Equalizer lanes: z(i) = sum_j W(i,j) y(j) as S9.7 codes."""
    drop = PRODUCT_FRAC - LANE_FRAC
    shift = LANE_FRAC - LAYER_FRAC
    layers = []
    for i in range(4):
        acc_re = lane_constant()
        acc_im = lane_constant()
        for j in range(4):
            w_re, w_im = w[i][j]
            y_re, y_im = y[j]
            acc_re += (w_re * y_re - w_im * y_im) >> drop
            acc_im += (w_re * y_im + w_im * y_re) >> drop
        layers.append((saturate(acc_re >> shift, LAYER_BITS),
                       saturate(acc_im >> shift, LAYER_BITS)))
    return layers


def cancel(y, w, b):
    """Cancellation chain. Returns the decided symbols and the pre-slice
    values before saturation, stream 0 first."""
    layers = layer_values(y, w)
    scale = CANCEL_FRAC - LAYER_FRAC
    drop = B_FRAC - CANCEL_FRAC
    down = CANCEL_FRAC - VALUE_FRAC
    half = 1 << (down - 1)
    symbols = [None] * 4
    raw = [None] * 4

    for i in (3, 2, 1, 0):
        t_re = (layers[i][0] << scale) + half
        t_im = (layers[i][1] << scale) + half
        for j in range(i + 1, 4):
            b_re, b_im = b[TERM_INDEX[(i, j)]]
            s_re, s_im = symbols[j]
            t_re -= (b_re * s_re - b_im * s_im) >> drop
            t_im -= (b_re * s_im + b_im * s_re) >> drop
        raw[i] = (t_re >> down, t_im >> down)
        symbols[i] = (slice_value(raw[i][0]), slice_value(raw[i][1]))

    return symbols, raw


def detect(y, w, b):
    """Detect one vector.

    y: four (i, q) S9.4 codes, w: 4x4 (i, q) S4.9 codes indexed [stream][antenna],
    b: six (i, q) S5.10 codes in the order b01 b02 b03 b12 b13 b23.
    Returns four 10-bit labels and four (i, q) S6.7 values, stream 0 first.
    """
    symbols, raw = cancel(y, w, b)
    labels = [label(*symbol) for symbol in symbols]
    values = [(max(-VALUE_LIMIT, min(VALUE_LIMIT, re)), max(-VALUE_LIMIT, min(VALUE_LIMIT, im)))
              for re, im in raw]
    return labels, values


def drop_marker():
    """Outputs for a vector whose block was not valid at its read."""
    return [0] * 4, [(VALUE_RESERVED, VALUE_RESERVED)] * 4


# ----------------------------------------------------------------------------
# Float reference
# ----------------------------------------------------------------------------

def detect_reference(y, w, b):
    """Same decisions in floating point from the same codes.

    Returns four labels and four complex pre-slice values in true units.
    """
    y_float = [complex(re, im) / (1 << Y_FRAC) for re, im in y]
    w_float = [[complex(re, im) / (1 << W_FRAC) for re, im in row] for row in w]
    b_float = [complex(re, im) / (1 << B_FRAC) for re, im in b]
    decided = [0j] * 4
    labels = [0] * 4
    values = [0j] * 4

    for i in (3, 2, 1, 0):
        value = sum(w_float[i][j] * y_float[j] for j in range(4))
        for j in range(i + 1, 4):
            value -= b_float[TERM_INDEX[(i, j)]] * decided[j]
        symbol_re = max(-31, min(31, 2 * int(value.real // 2) + 1))
        symbol_im = max(-31, min(31, 2 * int(value.imag // 2) + 1))
        decided[i] = complex(symbol_re, symbol_im)
        labels[i] = label(symbol_re, symbol_im)
        values[i] = value

    return labels, values
