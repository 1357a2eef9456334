import unittest
from dataclasses import replace

import vertex_model as vm

NO_PRIOR = replace(vm.Config(), prior_weight=0)


def event(config, a_words, b_words=()):
    tracks, _ = vm.number_tracks(list(a_words), list(b_words))
    return vm.process_event(config, tracks)


def vertices(result):
    return [vm.decode_vertex(word) for _, word in result.words]


class SineTable(unittest.TestCase):
    def test_quarter_points(self):
        self.assertEqual([vm.SIN[i] for i in (0, 128, 256, 512, 768, 896)],
                         [0, 181, 256, 0, -256, -181])

    def test_symmetry(self):
        for i in range(1024):
            self.assertEqual(vm.SIN[(512 - i) % 1024], vm.SIN[i])
            self.assertEqual(vm.SIN[(1024 - i) % 1024], -vm.SIN[i])


class SingleVertex(unittest.TestCase):
    # Vertex at x = 10, y = -6, z = 1000. Tracks at phi 0 (s = 0, c = 256) and
    # 90 degrees (phi code 1024, s = 256, c = 0), the third with tanl 1.0 (P = 256).
    TRACKS = [vm.encode_track(1000, -6, 0, 0, 0),
              vm.encode_track(1000, -10, 1024, 0, 0),
              vm.encode_track(990, -6, 0, 128, 0)]

    def test_sums(self):
        tracks, _ = vm.number_tracks(self.TRACKS, [])
        self.assertEqual(vm.fit_sums(tracks),
                         {"Nxx": 66560, "Nxy": 0, "Nxz": -1024, "Nyy": 131072, "Nyz": 0,
                          "Nzz": 3072, "Rx": -1400, "Ry": -3072, "Rz": 11960})

    def test_vertex(self):
        # sN = 1, sR = 0, e = 7, det = 3332894621696, ux = 260382392320
        result = event(NO_PRIOR, self.TRACKS)
        self.assertEqual(len(result.words), 1)
        self.assertEqual(result.words[0][0], 1)
        self.assertEqual(vertices(result)[0],
                         {"null": 0, "singular": 0, "index": 0, "tracks": 3,
                          "z": 1000, "x": 10, "y": -6, "seed": 130})


class PeakSearch(unittest.TestCase):
    def test_tie_goes_to_lowest_bin(self):
        # Three equal tracks in bin 100 and three in bin 200. W is flat over
        # bins 99 to 101 and 199 to 201, so the seeds are 99 and then 199.
        low = [vm.encode_track(-7000, 3, 100 * n, 0, 0) for n in range(3)]
        high = [vm.encode_track(18600, 3, 100 * n, 0, 0) for n in range(3)]
        result = event(vm.Config(), high, low)
        self.assertEqual([v["seed"] for v in vertices(result)], [99, 199])
        self.assertEqual([it.peak for it in result.iterations], [84, 84])

    def test_threshold_is_exclusive(self):
        tracks = [vm.encode_track(0, 0, 0, 0, 0)] * 2
        self.assertEqual(event(replace(vm.Config(), seed_threshold=56), tracks).words,
                         [(1, vm.NULL_VERTEX)])
        self.assertEqual(len(event(replace(vm.Config(), seed_threshold=55), tracks).iterations), 1)


class WindowEdges(unittest.TestCase):
    # Seed 100 and z_shift 0: half-bin zh = (z0 >> 7) + 256 must lie in
    # [201 - k, 201 + k).
    EDGES = {3: (-7424, -6657), 7: (-7936, -6145)}

    def test_edges(self):
        for k, (lower, upper) in self.EDGES.items():
            config = replace(vm.Config(), half_width=k)
            track = vm.Track(0, 0, 0, 0, 0)
            inside = [vm.in_window(track._replace(z0=z0), 100, config) for z0 in (lower, upper)]
            outside = [vm.in_window(track._replace(z0=z0), 100, config)
                       for z0 in (lower - 1, upper + 1)]
            self.assertEqual(inside, [True, True], k)
            self.assertEqual(outside, [False, False], k)

    def test_bins_covered(self):
        self.assertEqual([(z0 >> 8) + 128 for z0 in self.EDGES[3]], [99, 101])
        self.assertEqual([(z0 >> 8) + 128 for z0 in self.EDGES[7]], [97, 103])


class Solver(unittest.TestCase):
    def test_singular(self):
        # Tracks at phi 0 with tanl 0 and no prior leave Nxx = 0.
        tracks = [vm.encode_track(500 + 5 * n, 4, 0, 0, 0) for n in range(3)]
        result = event(NO_PRIOR, tracks)
        self.assertEqual(vertices(result)[0],
                         {"null": 0, "singular": 1, "index": 0, "tracks": 3,
                          "z": 0, "x": 0, "y": 0, "seed": 128})

    def test_negative_exponent_truncates_toward_zero(self):
        # sN = 14, sR = 0, e = -6. v = 256 R / 2^30 is 1.9999998 and -1.9999998.
        sums = {"Nxx": 1 << 30, "Nyy": 1 << 30, "Nzz": 1 << 30,
                "Nxy": 0, "Nxz": 0, "Nyz": 0,
                "Rx": (1 << 23) - 1, "Ry": 1 - (1 << 23), "Rz": 3}
        self.assertEqual(vm.solve(sums), (False, 1, -1, 0))

    def test_saturation(self):
        sums = {"Nxx": 1024, "Nyy": 1024, "Nzz": 1024, "Nxy": 0, "Nxz": 0, "Nyz": 0,
                "Rx": 10 ** 6, "Ry": -10 ** 6, "Rz": 10 ** 7}
        self.assertEqual(vm.solve(sums), (False, 2047, -2048, 32767))


class Acceptance(unittest.TestCase):
    def test_first_64_in_slot_order(self):
        tracks = [vm.encode_track(2000, n % 7, 37 * n, 0, 64) for n in range(70)]
        a_words, b_words = tracks[0::2], tracks[1::2]
        result = event(vm.Config(), a_words, b_words)
        self.assertEqual(result.split, 1)
        self.assertEqual(result.iterations[0].accepted, list(range(64)))
        self.assertEqual(result.iterations[1].accepted, list(range(64, 70)))

    def test_lockstep_numbering_and_nulls(self):
        a_words = [vm.encode_track(n, 0, 0, 0, 0) for n in (1, 2, 3)]
        b_words = [vm.NULL_VERTEX, vm.encode_track(10, 0, 0, 0, 0)]
        tracks, dropped = vm.number_tracks(a_words, b_words)
        self.assertEqual([t.z0 for t in tracks], [1, 2, 10, 3])
        self.assertEqual(dropped, 0)

    def test_drop_beyond_256(self):
        words = [vm.encode_track(n, 0, 0, 0, 0) for n in range(300)]
        tracks, dropped = vm.number_tracks(words[:200], words[200:])
        self.assertEqual((len(tracks), dropped), (256, 44))


class Registers(unittest.TestCase):
    def test_reset_values(self):
        block = vm.VertexFinder()
        self.assertEqual(block.active, vm.Config())
        self.assertEqual(block.apb_read(vm.REG_ID), (0x56545802, False))
        self.assertEqual(block.apb_read(vm.REG_WEIGHT[3]), (0x7F776F67, False))

    def test_refused_writes(self):
        block = vm.VertexFinder()
        self.assertTrue(block.apb_write(vm.REG_WINDOW, 2))
        self.assertTrue(block.apb_write(vm.REG_WINDOW, 8))
        self.assertTrue(block.apb_write(vm.REG_ID, 0))
        self.assertTrue(block.apb_write(0x038, 1))
        self.assertEqual(block.apb_read(vm.REG_WINDOW), (3, False))
        self.assertEqual(block.apb_read(0x038), (0, True))

    def test_commit_and_resets(self):
        block = vm.VertexFinder()
        block.apb_write(vm.REG_D0_MAX, 100)
        self.assertEqual(block.active.d0_max, 400)
        block.commit()
        self.assertEqual(block.active.d0_max, 100)
        block.apb_reset()
        self.assertEqual(block.active.d0_max, 100)
        block.core_reset()
        self.assertEqual(block.active.d0_max, 400)


class CounterLimits(unittest.TestCase):
    # The counters start near the top, as the counter limits bench preloads them.
    # The first tracks of an event share bin 128 and the rest are out of range.
    @staticmethod
    def crowded(compatible, total):
        words = [vm.encode_track(128, 0 if n < compatible else 500, 37 * n, 0, 0) for n in range(total)]
        return words[0::2], words[1::2]

    def counters_after(self, block, compatible, total):
        block.run_event(*self.crowded(compatible, total))
        return [block.apb_read(address)[0] for address in (vm.REG_EVENTS, vm.REG_DROPPED, vm.REG_SPLIT)]

    def test_limits(self):
        block = vm.VertexFinder()
        block.counters = [0xFFFFFFFE, 0xFFFFFFFD, 0xFFFFFFFE]
        self.assertEqual(self.counters_after(block, 80, 257), [0xFFFFFFFF, 0xFFFFFFFE, 0xFFFFFFFF])
        self.assertEqual(self.counters_after(block, 140, 258), [0, 0xFFFFFFFF, 0xFFFFFFFF])
        self.assertEqual(self.counters_after(block, 80, 264), [1, 0xFFFFFFFF, 0xFFFFFFFF])

    def test_core_reset_clears_limits(self):
        block = vm.VertexFinder()
        block.counters = [5, 0xFFFFFFFF, 0xFFFFFFFF]
        self.assertEqual(self.counters_after(block, 80, 257), [6, 0xFFFFFFFF, 0xFFFFFFFF])
        block.core_reset()
        self.assertEqual(block.apb_read(vm.REG_DROPPED), (0xFFFFFFFF, False))
        self.assertEqual(self.counters_after(block, 80, 257), [1, 1, 1])

    def test_apb_reset_copies_follow(self):
        block = vm.VertexFinder()
        block.counters = [0, 0xFFFFFFFF, 0xFFFFFFFF]
        block.apb_reset()
        self.assertEqual(block.apb_read(vm.REG_SPLIT), (0, False))
        self.assertEqual(self.counters_after(block, 0, 1), [1, 0xFFFFFFFF, 0xFFFFFFFF])


if __name__ == "__main__":
    unittest.main()
