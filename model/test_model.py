import itertools
import random
import unittest

import gen_vectors
import sdm_model as model
from sdm_model import WINDOW, Configuration

# lane count of the configurations in the tests of one lane
LANES = model.SUBSYSTEM_LANES["8lane"]
ALL_LANES = (1 << LANES) - 1


def rotate(in_phase, quadrature, turns):
    for _ in range(turns % 4):
        in_phase, quadrature = -quadrature, in_phase
    return in_phase, quadrature


def constellation_point(quadrant, u, v):
    return rotate(u, v, quadrant)


def invalid_window():
    return [(0, 0, 0)] * WINDOW


def exhaustive_differential_llrs(branches, trans_prior):
    """max-log LLRs of a block over every quadrant sequence, one unknown quadrant before the block"""
    length = len(branches)
    best = [[{0: None, 1: None} for _ in range(2)] for _ in range(length)]
    for path in itertools.product(range(4), repeat=length + 1):
        metric = 0
        for n in range(length):
            metric += trans_prior[(path[n + 1] - path[n]) % 4] + branches[n][path[n + 1]]
        for n in range(length):
            label = model.DIFFERENTIAL_BITS[(path[n + 1] - path[n]) % 4]
            for bit in range(2):
                slot = best[n][bit]
                value = (label >> bit) & 1
                if slot[value] is None or metric > slot[value]:
                    slot[value] = metric
    return [tuple(model.sat5(best[n][bit][0] - best[n][bit][1]) for bit in range(2)) for n in range(length)]


class BranchMetricTest(unittest.TestCase):
    def test_floor_of_negative_products(self):
        self.assertEqual(model.level_metrics(-1, 100, (0, 0, 0, 0))[+1], (-2, -6, -10, -14))
        self.assertEqual(model.coefficients(100, (0, 1, 2, 3)), (-6, 1 - 56, 2 - 156, 3 - 306))

    def test_hand_computed_symbol(self):
        # x in-phase 56 (u = 7), quadrature 8 (v = 1), quadrant 0, s = 16, no priors
        branch, amplitude = model.branch_metrics(56, 8, 16, model.coefficients(16, (0, 0, 0, 0)))
        self.assertEqual(branch, (63, 0, 0, 59))
        self.assertEqual(amplitude, (4, 4, 4, -4))

    def test_metric_range(self):
        extremes = []
        for scale in (0, 1, 255):
            for prior in ((0, 0, 0, 0), (63, 63, 63, 63)):
                coefficient = model.coefficients(scale, prior)
                for soft in (-64, -1, 0, 63):
                    metrics = model.level_metrics(soft, scale, coefficient)
                    extremes.extend(metrics[+1] + metrics[-1])
        self.assertGreaterEqual(min(extremes), -2600)
        self.assertLessEqual(max(extremes), 1850)
        self.assertTrue(all(-(1 << 12) <= value < 1 << 12 for value in extremes))

    def test_branch_range(self):
        generator = random.Random(1)
        for _ in range(2000):
            configuration = Configuration(LANES, noise_scale=(generator.randrange(256), generator.randrange(256)),
                                          amp_prior=[generator.randrange(64) for _ in range(4)])
            symbol = generator.randrange(1 << 28)
            for branch, amplitude in model.symbol_metrics(symbol, configuration):
                self.assertEqual(max(branch), 63)
                self.assertTrue(all(0 <= value <= 63 for value in branch))
                self.assertTrue(all(-16 <= value <= 15 for value in amplitude))

    def test_noiseless_point_decides_its_labels(self):
        configuration = Configuration(LANES, noise_scale=(8, 8))
        for quadrant, u, v in itertools.product(range(4), model.LEVELS, model.LEVELS):
            in_phase, quadrature = constellation_point(quadrant, u, v)
            branch, amplitude = model.branch_metrics(8 * in_phase, 8 * quadrature, 8, configuration.coefficient[0])
            self.assertEqual(branch[quadrant], 63)
            self.assertTrue(all(value < 63 for q, value in enumerate(branch) if q != quadrant))
            labels = [(model.AMPLITUDE_BITS[u] >> bit) & 1 for bit in range(2)]
            labels += [(model.AMPLITUDE_BITS[v] >> bit) & 1 for bit in range(2)]
            for value, label in zip(amplitude, labels):
                self.assertGreater(value if label == 0 else -value, 0)


class RotationTest(unittest.TestCase):
    def test_amplitude_llrs_under_quarter_turns(self):
        generator = random.Random(2)
        for scale in (8, 24, 40, 64):
            prior = [generator.randrange(64) for _ in range(4)]
            coefficient = model.coefficients(scale, prior)
            for quadrant, u, v in itertools.product(range(4), model.LEVELS, model.LEVELS):
                in_phase, quadrature = constellation_point(quadrant, u, v)
                reference = model.branch_metrics(8 * in_phase, 8 * quadrature, scale, coefficient)
                for turns in range(1, 4):
                    turned = rotate(8 * in_phase, 8 * quadrature, turns)
                    branch, amplitude = model.branch_metrics(*turned, scale, coefficient)
                    self.assertEqual(amplitude, reference[1])
                    self.assertEqual(branch, tuple(reference[0][(q - turns) % 4] for q in range(4)))

    def test_noisy_values_at_unit_scale(self):
        # s = 64 makes p = y exactly, so negation commutes with the floor
        generator = random.Random(3)
        coefficient = model.coefficients(64, (5, 9, 0, 30))
        for _ in range(500):
            in_phase, quadrature = generator.randrange(-63, 64), generator.randrange(-63, 64)
            reference = model.branch_metrics(in_phase, quadrature, 64, coefficient)
            for turns in range(1, 4):
                self.assertEqual(model.branch_metrics(*rotate(in_phase, quadrature, turns), 64, coefficient)[1],
                                 reference[1])

    def test_differential_decoding_of_a_turned_block(self):
        # with equal transition priors a quarter turn from position k on changes only d(k)
        generator = random.Random(4)
        for polarization, turns in itertools.product(range(2), range(1, 4)):
            configuration = Configuration(LANES, noise_scale=(8, 8), trans_prior=(6, 6, 6, 6), warmup=128)
            quadrants = [0, 0]
            points = []
            for n in range(2 * WINDOW):
                point = []
                for pol in range(2):
                    quadrants[pol] = (quadrants[pol] + generator.randrange(4)) % 4
                    u, v = generator.choice(model.LEVELS), generator.choice(model.LEVELS)
                    in_phase, quadrature = constellation_point(quadrants[pol], u, v)
                    point.append(tuple(max(-56, min(56, 8 * x + 8 * generator.randrange(-1, 2)))
                                       for x in (in_phase, quadrature)))
                points.append(point)
            turn_at = 150

            def stream(turned):
                windows = []
                for w in range(2):
                    column = []
                    for p in range(WINDOW):
                        n = w * WINDOW + p
                        values = list(points[n])
                        if turned and n >= turn_at:
                            values[polarization] = rotate(*values[polarization], turns)
                        symbol = model.symbol_word(*values[0], *values[1])
                        column.append((symbol, 1, int(n == 0)))
                    windows.append(column)
                windows.append(invalid_window())
                return windows

            configurations = [configuration] * 3
            reference = model.lane_model(stream(False), configurations)
            turned = model.lane_model(stream(True), configurations)
            changed = set()
            for w, p in itertools.product(range(2), range(WINDOW)):
                before = model.unpack_llr_word(reference[w][p][3])
                after = model.unpack_llr_word(turned[w][p][3])
                self.assertEqual(before[1 - polarization], after[1 - polarization])
                self.assertEqual(before[polarization][2:], after[polarization][2:])
                if before[polarization][:2] != after[polarization][:2]:
                    changed.add(w * WINDOW + p)
            self.assertEqual(changed, {turn_at})


class RecursionTest(unittest.TestCase):
    def test_backward_direction(self):
        self.assertEqual(model.backward_step((10, 0, 0, 0), (0, 0, 0, 0), (0, 20, 0, 0)), (20, 20, 20, 30))

    def test_forward_direction(self):
        self.assertEqual(model.forward_step((10, 0, 0, 0), (0, 0, 0, 0), (0, 20, 0, 0)), (20, 30, 20, 20))

    def test_design_review_combiner_example(self):
        alpha = (0, -10, -10, -10)
        beta = (0, -4, -8, -8)
        metrics = model.pair_metrics(alpha, beta, (0, 0, 0, 0))
        best = [max(value for (r, q), value in metrics.items() if (q - r) % 4 == d) for d in range(4)]
        self.assertEqual(best[0] - best[1], 4)
        self.assertEqual(model.differential_llrs(alpha, beta, (0, 0, 0, 0)), (4, 8))

    def test_against_exhaustive_search(self):
        # blocks inside one window, across a window boundary, and reaching into the warm-up window
        generator = random.Random(5)
        for trial in range(24):
            trans_prior = [generator.randrange(32) for _ in range(4)]
            while trans_prior[1] == trans_prior[3]:
                trans_prior[3] = generator.randrange(32)
            configuration = Configuration(LANES, noise_scale=(generator.randrange(4, 40), generator.randrange(4, 40)),
                                          amp_prior=[generator.randrange(64) for _ in range(4)],
                                          trans_prior=trans_prior, warmup=16)
            length = 5
            first = (0, 60, 125, 127, 2 * WINDOW - 2)[trial % 5]
            windows = [[(generator.randrange(1 << 28), 1, 0) for _ in range(WINDOW)] for _ in range(3)]
            members = []
            n = first
            while len(members) < length:
                if generator.random() < 0.25 and members:
                    windows[n // WINDOW][n % WINDOW] = (generator.randrange(1 << 28), 0, 1)
                else:
                    members.append(n)
                n += 1
            windows[first // WINDOW][first % WINDOW] = (windows[first // WINDOW][first % WINDOW][0], 1, 1)
            windows[n // WINDOW][n % WINDOW] = (windows[n // WINDOW][n % WINDOW][0], 1, 1)
            outputs = model.lane_model(windows, [configuration] * 3)
            for pol in range(2):
                branches = [model.symbol_metrics(windows[m // WINDOW][m % WINDOW][0], configuration)[pol][0]
                            for m in members]
                expected = exhaustive_differential_llrs(branches, trans_prior)
                for m, llrs in zip(members, expected):
                    word = model.unpack_llr_word(outputs[m // WINDOW][m % WINDOW][3])
                    self.assertEqual(word[pol][:2], llrs, f"trial {trial} position {m}")

    def test_transition_prior_direction_matters(self):
        # the same block with T(1) and T(3) exchanged must give other LLRs, or the test above proves nothing
        generator = random.Random(6)
        branches = [tuple(generator.randrange(64) for _ in range(4)) for _ in range(4)]
        self.assertNotEqual(exhaustive_differential_llrs(branches, (0, 25, 3, 0)),
                            exhaustive_differential_llrs(branches, (0, 0, 3, 25)))


class WrapTest(unittest.TestCase):
    def spreads(self, state, trans_prior):
        candidates = [state[r] + trans_prior[d] for r in range(4) for d in range(4)]
        return max(state) - min(state), max(candidates) - min(candidates)

    def test_bound_is_reached(self):
        trans_prior = (31, 0, 0, 0)
        state = model.forward_step(None, (63, 0, 0, 0), trans_prior)
        state = model.forward_step(state, (63, 0, 0, 0), trans_prior)
        self.assertEqual(state, (157, 63, 63, 63))
        step_candidates = [state[r] + trans_prior[(0 - r) % 4] for r in range(4)]
        self.assertEqual(max(state) - min(state), 94)
        self.assertEqual(max(step_candidates) - min(step_candidates), 125)

    def test_bound_holds(self):
        generator = random.Random(7)
        worst = [0, 0]
        for _ in range(300):
            trans_prior = [generator.choice((0, 31, generator.randrange(32))) for _ in range(4)]
            forward = backward = None
            wrapped_forward = wrapped_backward = (0, 0, 0, 0)
            for _ in range(60):
                branch = tuple(generator.choice((0, 63, generator.randrange(64))) for _ in range(4))
                forward = model.forward_step(forward, branch, trans_prior)
                backward = model.backward_step(backward, branch, trans_prior)
                wrapped_forward = model.wrapped_forward_step(wrapped_forward, branch, trans_prior, False)
                wrapped_backward = model.wrapped_backward_step(wrapped_backward, branch, trans_prior, False)
                for state, wrapped in ((forward, wrapped_forward), (backward, wrapped_backward)):
                    state_spread, candidate_spread = self.spreads(state, trans_prior)
                    self.assertLessEqual(state_spread, 94)
                    self.assertLessEqual(max(state[r] + trans_prior[(q - r) % 4] for r in range(4)
                                             for q in range(4)) - min(state[r] + trans_prior[(q - r) % 4]
                                                                      for r in range(4) for q in range(4)), 125)
                    worst = [max(worst[0], state_spread), max(worst[1], candidate_spread)]
                    self.assertEqual(model.normalized(wrapped), tuple(v - state[0] for v in state))
        self.assertEqual(worst[0], 94)

    def test_wrapped_lane_matches_exact_lane(self):
        generator = random.Random(8)
        windows = []
        for _ in range(6):
            column = []
            for _ in range(WINDOW):
                column.append((generator.randrange(1 << 28), int(generator.random() < 0.9),
                               int(generator.random() < 0.03)))
            windows.append(column)
        configurations = [Configuration(LANES, noise_scale=(255, 200), trans_prior=(31, 0, 31, 7), warmup=40),
                          Configuration(LANES, noise_scale=(3, 90), amp_prior=(63, 0, 63, 0),
                                        trans_prior=(0, 31, 0, 0), warmup=16)] * 3
        exact = model.lane_model(windows, configurations)
        wrapped = model.lane_model(windows, configurations, wrapped=True)
        self.assertEqual(exact, wrapped)


class WindowTest(unittest.TestCase):
    def setUp(self):
        generator = random.Random(9)
        self.windows = [[(generator.randrange(1 << 28), 1, 0) for _ in range(WINDOW)] for _ in range(4)]
        self.windows[0][0] = (self.windows[0][0][0], 1, 1)
        self.configuration = Configuration(LANES, noise_scale=(10, 12), trans_prior=(12, 3, 0, 9), warmup=128)

    def replaced(self, window, position, valid=1, start=0):
        windows = [list(column) for column in self.windows]
        values = model.soft_values(windows[window][position][0])
        windows[window][position] = (model.symbol_word(*(max(-63, -value) for value in values)), valid, start)
        return windows

    def changed_positions(self, outputs, reference, window):
        return [p for p in range(WINDOW) if outputs[window][p] != reference[window][p]]

    def test_warmup_length_of_the_following_window(self):
        # position 20 is the only valid one near the start of window 1, so that it is next to window 0
        for p in range(40):
            if p != 20:
                self.windows[1][p] = (0, 0, 0)
        reference_windows = [list(column) for column in self.windows]
        changed_windows = self.replaced(1, 20)

        def changed(warmups):
            configurations = [Configuration(LANES, noise_scale=(10, 12), trans_prior=(12, 3, 0, 9), warmup=warmup)
                              for warmup in warmups]
            reference = model.lane_model(reference_windows, configurations)
            return self.changed_positions(model.lane_model(changed_windows, configurations), reference, 0)

        self.assertEqual(changed((128, 20, 128, 128)), [])
        self.assertIn(127, changed((128, 21, 128, 128)))
        self.assertIn(127, changed((20, 128, 20, 20)))

    def test_block_start_cuts_the_warmup(self):
        configurations = [self.configuration] * 4
        windows = self.replaced(1, 0, start=1)
        reference = model.lane_model(windows, configurations)
        for p in range(1, WINDOW):
            windows[1][p] = ((windows[1][p][0] + 77) % (1 << 28), 1, 0)
        self.assertEqual(model.lane_model(windows, configurations)[0], reference[0])

    def test_invalid_position_keeps_no_start(self):
        configurations = [self.configuration] * 4
        with_start = model.lane_model(self.replaced(1, 5, valid=0, start=1), configurations)
        without = model.lane_model(self.replaced(1, 5, valid=0, start=0), configurations)
        self.assertEqual(with_start, without)
        self.assertEqual(with_start[1][5], (0, 0, 0, 0))

    def test_disabled_lane(self):
        disabled = Configuration(LANES, noise_scale=(10, 12), trans_prior=(12, 3, 0, 9), lane_enable=ALL_LANES & ~1)
        configurations = [self.configuration, disabled, self.configuration, self.configuration]
        outputs = model.lane_model(self.windows, configurations, lane=0)
        self.assertTrue(all(output == (0, 0, 0, 0) for output in outputs[1]))
        windows = [list(column) for column in self.windows]
        windows[1] = invalid_window()
        self.assertEqual(model.lane_model(windows, [self.configuration] * 4), outputs)
        self.assertEqual(model.lane_model(self.windows, configurations, lane=1),
                         model.lane_model(self.windows, [self.configuration] * 4, lane=1))

    def test_first_filled_window(self):
        configurations = [self.configuration] * 4
        outputs = model.lane_model(self.windows, configurations, first_filled=2)
        self.assertTrue(all(output == (0, 0, 0, 0) for output in outputs[0] + outputs[1]))
        windows = [invalid_window(), invalid_window()] + self.windows[2:]
        self.assertEqual(model.lane_model(windows, configurations), outputs)
        self.assertEqual(outputs[2][0][:3], (1, 0, 2))

    def test_configuration_of_each_window(self):
        other = Configuration(LANES, noise_scale=(30, 5), amp_prior=(1, 2, 3, 4), trans_prior=(0, 9, 4, 20), warmup=64)
        mixed = model.lane_model(self.windows, [self.configuration, self.configuration, other, other])
        first = model.lane_model(self.windows, [self.configuration] * 4)
        second = model.lane_model(self.windows, [other] * 4)
        self.assertEqual(mixed[3], second[3])
        self.assertEqual(mixed[0], first[0])
        self.assertNotEqual(mixed[1], first[1])


class PortTest(unittest.TestCase):
    def test_edges_and_zero_outputs(self):
        for config, lanes in model.SUBSYSTEM_LANES.items():
            with self.subTest(config=config):
                self.check_edges_and_zero_outputs(lanes)

    def check_edges_and_zero_outputs(self, lanes):
        generator = random.Random(10)
        windows = 3
        stimulus = []
        for edge in range(model.FIRST_SYMBOL_EDGE + windows * WINDOW):
            stimulus.append((generator.randrange(1 << (model.SYMBOL_WIDTH * lanes)), generator.randrange(1 << lanes),
                             generator.randrange(1 << lanes)))
        schedule = [(0, Configuration(lanes, noise_scale=(9, 17), trans_prior=(1, 2, 3, 4), warmup=16))]
        expected = model.subsystem_model(stimulus, schedule)
        self.assertEqual(len(expected), 64 + 128 + 534 + 1)
        first_valid = min(edge for edge, line in enumerate(expected) if line[1])
        self.assertEqual(first_valid, 64 + 127 + 534 - 254)
        self.assertEqual(max(line[1] for line in expected).bit_length(), lanes)
        for edge, (data, valid, start, window) in enumerate(expected):
            for lane in range(lanes):
                if not (valid >> lane) & 1:
                    self.assertEqual((data >> (60 * lane)) & ((1 << 60) - 1), 0)
                    self.assertEqual((start >> lane) & 1, 0)
                    self.assertEqual((window >> (8 * lane)) & 0xFF, 0)
        for lane in (0, lanes // 2 - 1, lanes - 1):
            for position in (0, 1, 126, 127):
                line = expected[model.output_edge(1, position)]
                stimulus_valid = (stimulus[model.input_edge(1, position)][1] >> lane) & 1
                self.assertEqual((line[1] >> lane) & 1, stimulus_valid)
                if stimulus_valid:
                    self.assertEqual((line[3] >> (8 * lane)) & 0xFF, 1)
        self.assertEqual(model.output_edge(0, 0) - model.input_edge(0, 0), 534)

    def test_register_encoding(self):
        for config, lanes in model.SUBSYSTEM_LANES.items():
            with self.subTest(config=config):
                all_lanes = (1 << lanes) - 1
                configuration = Configuration.from_registers(lanes, 0x1234, 0x3F2A1505, 0x1F0A0301, 7,
                                                             (all_lanes << 1) | 1)
                self.assertEqual(configuration.noise_scale, (0x34, 0x12))
                self.assertEqual(configuration.amp_prior, (5, 0x15, 0x2A, 0x3F))
                self.assertEqual(configuration.trans_prior, (1, 3, 10, 31))
                self.assertEqual(configuration.warmup, 16)
                self.assertEqual(configuration.lane_enable, all_lanes)
                self.assertEqual(model.stored_warmup(200), 128)
                self.assertEqual(Configuration.from_registers(lanes, *configuration.registers().values()),
                                 configuration)
                self.assertEqual(Configuration(lanes).registers(),
                                 {"NOISE_SCALE": 0x4040, "AMP_PRIOR": 0, "TRANS_PRIOR": 0, "WARMUP": 128,
                                  "LANE_ENABLE": all_lanes})

    def test_llr_word_layout(self):
        word = model.llr_word(((1, -1, 2, -2, 15, -16), (0, 0, 0, 0, 0, -1)))
        self.assertEqual(word, 0xF80000020FF0BE1)
        self.assertEqual(model.unpack_llr_word(word), ((1, -1, 2, -2, 15, -16), (0, 0, 0, 0, 0, -1)))


class VectorFileTest(unittest.TestCase):
    def test_committed_vectors_match_their_generator(self):
        for config, lanes in model.SUBSYSTEM_LANES.items():
            for name in gen_vectors.VECTOR_SETS:
                contents = gen_vectors.files(name, lanes)[0]
                for file_name, text in contents.items():
                    path = gen_vectors.CASES / gen_vectors.FOLDERS[config] / file_name
                    self.assertTrue(path.is_file(), f"{path} is missing")
                    self.assertTrue(path.read_text() == text, f"{path} differs from model/gen_vectors.py")


if __name__ == "__main__":
    unittest.main()
