WINDOW = 128

# lanes of the subsystem in each build configuration (CONFIG of the Makefile)
SUBSYSTEM_LANES = {"8lane": 8, "16lane": 16}

SOFT_WIDTH = 7
SYMBOL_WIDTH = 28
LLR_WORD_WIDTH = 60
WINDOW_INDEX_MODULUS = 256
FIRST_SYMBOL_EDGE = 64
SUBSYSTEM_LATENCY = 534
MINIMUM_WARMUP = 16
METRIC_MODULUS = 256

LEVELS = (1, 3, 5, 7)

# label bits a1 a0 of each amplitude, c1 c0 of each differential symbol
AMPLITUDE_BITS = {1: 0b10, 3: 0b11, 5: 0b01, 7: 0b00}
DIFFERENTIAL_BITS = (0b00, 0b01, 0b11, 0b10)

# dimension (0 in-phase, 1 quadrature) and sign in each quadrant
QUADRANT_SIGNS = ((+1, +1), (-1, +1), (-1, -1), (+1, -1))
U_PLACE = ((0, +1), (1, +1), (0, -1), (1, -1))
V_PLACE = ((1, +1), (0, -1), (1, -1), (0, +1))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def sat5(value):
    return max(-16, min(15, value))


# symbol word

def symbol_word(xi, xq, yi, yq):
    word = 0
    for k, value in enumerate((xi, xq, yi, yq)):
        assert -64 <= value <= 63
        word |= unsigned(value, SOFT_WIDTH) << (SOFT_WIDTH * k)
    return word


def soft_values(symbol):
    return tuple(signed(symbol >> (SOFT_WIDTH * k), SOFT_WIDTH) for k in range(4))


# branch metrics

def coefficients(noise_scale, amp_prior):
    return tuple(prior - ((noise_scale * a * a) >> 4) for prior, a in zip(amp_prior, LEVELS))


def level_metrics(soft, noise_scale, coefficient):
    scaled = (noise_scale * soft) >> 6
    positive = tuple(a * scaled + c for a, c in zip(LEVELS, coefficient))
    negative = tuple(c - a * scaled for a, c in zip(LEVELS, coefficient))
    return {+1: positive, -1: negative}


def quadrant_metrics(best):
    return tuple(best[0][si] + best[1][sq] for si, sq in QUADRANT_SIGNS)


def branch_metrics(soft_in_phase, soft_quadrature, noise_scale, coefficient):
    metrics = (level_metrics(soft_in_phase, noise_scale, coefficient),
               level_metrics(soft_quadrature, noise_scale, coefficient))
    best = tuple({sign: max(m[sign]) for sign in (+1, -1)} for m in metrics)
    quadrant = quadrant_metrics(best)
    top = max(quadrant)
    branch = tuple(63 + max(value - top, -63) for value in quadrant)
    return branch, amplitude_llrs(metrics, best)


def amplitude_llrs(metrics, best):
    result = []
    for own, other in ((U_PLACE, V_PLACE), (V_PLACE, U_PLACE)):
        for bit in range(2):
            candidates = {0: [], 1: []}
            for q in range(4):
                dimension, sign = own[q]
                other_dimension, other_sign = other[q]
                for index, a in enumerate(LEVELS):
                    label = (AMPLITUDE_BITS[a] >> bit) & 1
                    candidates[label].append(metrics[dimension][sign][index] + best[other_dimension][other_sign])
            result.append(sat5(max(candidates[0]) - max(candidates[1])))
    return tuple(result)


def symbol_metrics(symbol, configuration):
    values = soft_values(symbol)
    return tuple(branch_metrics(values[2 * pol], values[2 * pol + 1], configuration.noise_scale[pol],
                                configuration.coefficient[pol]) for pol in range(2))


# configuration

class Configuration:
    def __init__(self, lanes, noise_scale=(0x40, 0x40), amp_prior=(0, 0, 0, 0), trans_prior=(0, 0, 0, 0),
                 warmup=128, lane_enable=None):
        self.lanes = lanes
        if lane_enable is None:
            lane_enable = (1 << lanes) - 1
        self.noise_scale = tuple(noise_scale)
        self.amp_prior = tuple(amp_prior)
        self.trans_prior = tuple(trans_prior)
        self.warmup = warmup
        self.lane_enable = lane_enable
        assert len(self.noise_scale) == 2 and all(0 <= s <= 255 for s in self.noise_scale)
        assert len(self.amp_prior) == 4 and all(0 <= p <= 63 for p in self.amp_prior)
        assert len(self.trans_prior) == 4 and all(0 <= t <= 31 for t in self.trans_prior)
        assert MINIMUM_WARMUP <= warmup <= WINDOW
        assert lanes in SUBSYSTEM_LANES.values()
        assert 0 <= lane_enable < 1 << lanes
        self.coefficient = tuple(coefficients(s, self.amp_prior) for s in self.noise_scale)

    def __eq__(self, other):
        return self.lanes == other.lanes and self.registers() == other.registers()

    def __repr__(self):
        return (f"Configuration({self.lanes}, noise_scale={self.noise_scale}, amp_prior={self.amp_prior}, "
                f"trans_prior={self.trans_prior}, warmup={self.warmup}, lane_enable={self.lane_enable:#06x})")

    def lane_enabled(self, lane):
        return (self.lane_enable >> lane) & 1 == 1

    def registers(self):
        return {
            "NOISE_SCALE": self.noise_scale[0] | self.noise_scale[1] << 8,
            "AMP_PRIOR": sum(p << (8 * k) for k, p in enumerate(self.amp_prior)),
            "TRANS_PRIOR": sum(t << (8 * k) for k, t in enumerate(self.trans_prior)),
            "WARMUP": self.warmup,
            "LANE_ENABLE": self.lane_enable,
        }

    @classmethod
    def from_registers(cls, lanes, noise_scale, amp_prior, trans_prior, warmup, lane_enable):
        return cls(lanes, noise_scale=(noise_scale & 0xFF, (noise_scale >> 8) & 0xFF),
                   amp_prior=tuple((amp_prior >> (8 * k)) & 0x3F for k in range(4)),
                   trans_prior=tuple((trans_prior >> (8 * k)) & 0x1F for k in range(4)),
                   warmup=stored_warmup(warmup),
                   lane_enable=lane_enable & ((1 << lanes) - 1))


def stored_warmup(written):
    return max(MINIMUM_WARMUP, min(WINDOW, written & 0xFF))


def window_configurations(schedule, windows):
    schedule = sorted(schedule, key=lambda entry: entry[0])
    current = Configuration(schedule[0][1].lanes)
    result = []
    for window in range(windows):
        for first_window, configuration in schedule:
            if first_window == window:
                current = configuration
        result.append(current)
    return result


# recursions; None stands for the all-equal state

def forward_step(previous, branch, trans_prior):
    if previous is None:
        return tuple(branch)
    return tuple(branch[q] + max(previous[r] + trans_prior[(q - r) % 4] for r in range(4)) for q in range(4))


def backward_step(following, branch, trans_prior):
    if following is None:
        return tuple(branch)
    return tuple(branch[q] + max(following[r] + trans_prior[(r - q) % 4] for r in range(4)) for q in range(4))


def wrapped_at_least(a, b):
    return (a - b) % METRIC_MODULUS < METRIC_MODULUS // 2


def wrapped_maximum(values):
    best = values[0]
    for value in values[1:]:
        if not wrapped_at_least(best, value):
            best = value
    return best


def wrapped_forward_step(state, branch, trans_prior, restart):
    if restart:
        return tuple(branch)
    return tuple((branch[q] + wrapped_maximum([(state[r] + trans_prior[(q - r) % 4]) % METRIC_MODULUS
                                                for r in range(4)])) % METRIC_MODULUS for q in range(4))


def wrapped_backward_step(state, branch, trans_prior, restart):
    if restart:
        return tuple(branch)
    return tuple((branch[q] + wrapped_maximum([(state[r] + trans_prior[(r - q) % 4]) % METRIC_MODULUS
                                                for r in range(4)])) % METRIC_MODULUS for q in range(4))


def normalized(state):
    return tuple(signed(value - state[0], 8) for value in state)


# combiner

def pair_metrics(alpha, beta, trans_prior):
    alpha = alpha if alpha is not None else (0, 0, 0, 0)
    return {(r, q): alpha[r] + trans_prior[(q - r) % 4] + beta[q] for r in range(4) for q in range(4)}


def differential_llrs(alpha, beta, trans_prior):
    metrics = pair_metrics(alpha, beta, trans_prior)
    result = []
    for bit in range(2):
        candidates = {0: [], 1: []}
        for (r, q), value in metrics.items():
            candidates[(DIFFERENTIAL_BITS[(q - r) % 4] >> bit) & 1].append(value)
        result.append(sat5(max(candidates[0]) - max(candidates[1])))
    return tuple(result)


def llr_word(llrs):
    word = 0
    for pol in range(2):
        for k, value in enumerate(llrs[pol]):
            assert -16 <= value <= 15
            word |= unsigned(value, 5) << (30 * pol + 5 * k)
    return word


def unpack_llr_word(word):
    return tuple(tuple(signed(word >> (30 * pol + 5 * k), 5) for k in range(6)) for pol in range(2))


# lane

def lane_model(windows, configurations, first_filled=0, lane=0, wrapped=False):
    """windows[w][p] = (symbol, valid, start); returns outputs[w][p] = (valid, start, window, data)."""
    count = len(windows)
    assert len(configurations) >= count

    stored = []
    for w in range(count):
        enable = w >= first_filled and configurations[w].lane_enabled(lane)
        column = []
        for symbol, valid, start in windows[w]:
            keep = bool(valid) and enable
            column.append((symbol, keep, keep and bool(start)))
        assert len(column) == WINDOW
        stored.append(column)

    metrics = [[symbol_metrics(symbol, configurations[w]) if valid else None for symbol, valid, start in stored[w]]
               for w in range(count)]

    step = wrapped_recursions if wrapped else exact_recursions
    alpha, beta = step(stored, metrics, configurations, first_filled)

    outputs = []
    for w in range(count):
        trans_prior = configurations[w].trans_prior
        column = []
        for p in range(WINDOW):
            symbol, valid, start = stored[w][p]
            if not valid:
                column.append((0, 0, 0, 0))
                continue
            llrs = []
            for pol in range(2):
                branch, amplitude = metrics[w][p][pol]
                if wrapped:
                    differential = wrapped_differential_llrs(alpha[w][p][pol], beta[w][p][pol], trans_prior)
                else:
                    differential = differential_llrs(alpha[w][p][pol], beta[w][p][pol], trans_prior)
                llrs.append(differential + amplitude)
            column.append((1, int(start), w % WINDOW_INDEX_MODULUS, llr_word(llrs)))
        outputs.append(column)
    return outputs


def backward_order(stored, configurations, w):
    # the last window in the list has no window after it, so its warm-up finds no valid symbol
    order = [(w, p) for p in reversed(range(WINDOW))]
    if w + 1 < len(stored):
        warmup = configurations[w + 1].warmup
        order = [(w + 1, p) for p in reversed(range(warmup))] + order
    return order


def exact_recursions(stored, metrics, configurations, first_filled):
    count = len(stored)
    alpha = [[None] * WINDOW for _ in range(count)]
    beta = [[None] * WINDOW for _ in range(count)]

    state = [None, None]
    for w in range(count):
        if w < first_filled:
            state = [None, None]
            continue
        trans_prior = configurations[w].trans_prior
        for p in range(WINDOW):
            symbol, valid, start = stored[w][p]
            if not valid:
                continue
            previous = [None, None] if start else state
            alpha[w][p] = tuple(previous)
            state = [forward_step(previous[pol], metrics[w][p][pol][0], trans_prior) for pol in range(2)]

    for w in range(first_filled, count):
        state = [None, None]
        following_start = False
        for v, p in backward_order(stored, configurations, w):
            symbol, valid, start = stored[v][p]
            if not valid:
                continue
            following = [None, None] if following_start else state
            state = [backward_step(following[pol], metrics[v][p][pol][0], configurations[v].trans_prior)
                     for pol in range(2)]
            following_start = start
            if v == w:
                beta[w][p] = tuple(state)
    return alpha, beta


def wrapped_recursions(stored, metrics, configurations, first_filled):
    count = len(stored)
    cleared = (0, 0, 0, 0)
    alpha = [[None] * WINDOW for _ in range(count)]
    beta = [[None] * WINDOW for _ in range(count)]

    state = [cleared, cleared]
    for w in range(count):
        if w < first_filled:
            state = [cleared, cleared]
            continue
        trans_prior = configurations[w].trans_prior
        for p in range(WINDOW):
            symbol, valid, start = stored[w][p]
            if not valid:
                continue
            alpha[w][p] = tuple(None if start else normalized(state[pol]) for pol in range(2))
            state = [wrapped_forward_step(state[pol], metrics[w][p][pol][0], trans_prior, start) for pol in range(2)]

    for w in range(first_filled, count):
        state = [cleared, cleared]
        following_start = False
        for v, p in backward_order(stored, configurations, w):
            symbol, valid, start = stored[v][p]
            if not valid:
                continue
            state = [wrapped_backward_step(state[pol], metrics[v][p][pol][0], configurations[v].trans_prior,
                                           following_start) for pol in range(2)]
            following_start = start
            if v == w:
                beta[w][p] = tuple(state)
    return alpha, beta


def wrapped_differential_llrs(alpha, beta, trans_prior):
    beta = normalized(beta)
    metrics = pair_metrics(alpha, beta, trans_prior)
    assert all(-512 <= value <= 511 for value in metrics.values())
    return differential_llrs(alpha, beta, trans_prior)


# subsystem at the top-level ports

def input_edge(window, position):
    return FIRST_SYMBOL_EDGE + WINDOW * window + position


def output_edge(window, position):
    return input_edge(window, position) + SUBSYSTEM_LATENCY - 2 * position


def stimulus_windows(stimulus):
    return (len(stimulus) - FIRST_SYMBOL_EDGE) // WINDOW


def expected_edges(windows):
    return output_edge(windows - 2, 0) + 1


def subsystem_model(stimulus, schedule, first_filled=0, wrapped=False):
    """stimulus[e] = (sym_data, sym_valid, sym_start) sampled at edge e from edge 0.

    Returns expected[e] = (llr_data, llr_valid, llr_start, llr_window) for every edge from 0 up to the last
    output of the last window whose warm-up window lies inside the stimulus."""
    windows = stimulus_windows(stimulus)
    assert windows >= 2
    configurations = window_configurations(schedule, windows)
    lanes = configurations[0].lanes
    edges = expected_edges(windows)
    expected = [[0, 0, 0, 0] for _ in range(edges)]

    for lane in range(lanes):
        positions = []
        for w in range(windows):
            column = []
            for p in range(WINDOW):
                data, valid, start = stimulus[input_edge(w, p)]
                column.append(((data >> (SYMBOL_WIDTH * lane)) & ((1 << SYMBOL_WIDTH) - 1),
                               (valid >> lane) & 1, (start >> lane) & 1))
            positions.append(column)
        outputs = lane_model(positions, configurations, first_filled=first_filled, lane=lane, wrapped=wrapped)
        for w in range(windows - 1):
            for p in range(WINDOW):
                valid, start, index, data = outputs[w][p]
                if not valid:
                    continue
                line = expected[output_edge(w, p)]
                line[0] |= data << (LLR_WORD_WIDTH * lane)
                line[1] |= 1 << lane
                line[2] |= start << lane
                line[3] |= index << (8 * lane)
    return [tuple(line) for line in expected]
