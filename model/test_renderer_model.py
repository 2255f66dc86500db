import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from renderer_model import (ONE, RSQ, Renderer, Volume, config_command,  # noqa: E402
                            fill_header, fill_words, marker_command, pack_vector, ramp_cycle,
                            ray_command, read_hex, replay)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_volume(seed):
    rng = random.Random(seed)
    return Volume(rng.randrange(256) for _ in range(48 ** 3))


def ramp_volume():
    volume = Volume()
    for z in range(48):
        for y in range(48):
            for x in range(48):
                volume.set(x, y, z, min(250, 10 * x))
    return volume


def configured(volume, settings, weight_width=8):
    renderer = Renderer(volume, weight_width=weight_width)
    defaults = {
        "bound_lo_x": 2 * ONE, "bound_lo_y": 2 * ONE, "bound_lo_z": 2 * ONE,
        "bound_hi_x": 40 * ONE, "bound_hi_y": 40 * ONE, "bound_hi_z": 40 * ONE,
        "max_samples": 100,
    }
    defaults.update(settings)
    for name, value in defaults.items():
        renderer.execute(config_command(name, value))
    return renderer


class TrilinearTest(unittest.TestCase):
    def test_integer_position_returns_voxel(self):
        volume = random_volume(1)
        for width in (6, 8, 10):
            renderer = Renderer(volume, weight_width=width)
            for x, y, z in ((2, 2, 2), (13, 24, 30), (26, 15, 37), (35, 35, 35)):
                brick = tuple((c - 2) // 11 for c in (x, y, z))
                value = renderer.sample(volume, (x * ONE, y * ONE, z * ONE), brick)
                self.assertEqual(value, 16 * volume.voxel(x, y, z))

    def test_midpoint_of_two_voxels(self):
        volume = Volume()
        volume.set(20, 20, 20, 100)
        volume.set(21, 20, 20, 201)
        renderer = Renderer(volume)
        value = renderer.sample(volume, (20 * ONE + ONE // 2, 20 * ONE, 20 * ONE), (1, 1, 1))
        self.assertEqual(value, (100 * 128 + 201 * 128) >> 4)

    def test_voxel_outside_brick_is_caught(self):
        volume = Volume()
        renderer = Renderer(volume)
        with self.assertRaises(AssertionError):
            renderer.sample(volume, (26 * ONE, 20 * ONE, 20 * ONE), (1, 1, 1))


class ShadingTest(unittest.TestCase):
    def test_reciprocal_square_root_table(self):
        self.assertEqual(RSQ[64], 8192)
        self.assertEqual(RSQ[255], 4104)
        self.assertTrue(all(RSQ[i] >= RSQ[i + 1] for i in range(64, 255)))

    def test_zero_gradient_takes_view(self):
        renderer = configured(Volume(), {"view": pack_vector(-7, 100, 256)})
        self.assertEqual(renderer.normal((0, 0, 0)), (-7, 100, 256))

    def test_axis_normal(self):
        # truncation in the table and the shift leaves +1.0 one step short, -1.0 is reached
        renderer = configured(Volume(), {})
        self.assertEqual(renderer.normal((0, 0, 4080)), (0, 0, 255))
        self.assertEqual(renderer.normal((0, -3, 0)), (0, -256, 0))


class RayTest(unittest.TestCase):
    def test_ray_beside_the_box_misses(self):
        settings = {"origin_x": 45 * ONE, "origin_y": 20 * ONE, "origin_z": 3 * ONE,
                    "dir_z": ONE // 4, "recip_z": 1024, "background": 0x1234}
        renderer = configured(Volume(), settings)
        result = renderer.ray(0, 0)
        self.assertFalse(result.hit)
        self.assertEqual(result.samples, 0)
        self.assertEqual(result.pixel, 0x1234FFFF)

    def test_box_behind_the_origin_misses(self):
        settings = {"origin_x": 20 * ONE, "origin_y": 20 * ONE, "origin_z": 45 * ONE,
                    "dir_z": ONE // 4, "recip_z": 1024}
        result = configured(Volume(), settings).ray(0, 0)
        self.assertEqual((result.hit, result.samples), (False, 0))

    def test_first_sample_crossing_depth(self):
        volume = Volume(bytes([200]) * 48 ** 3)
        settings = {"origin_x": 20 * ONE, "origin_y": 20 * ONE, "origin_z": 0,
                    "dir_z": ONE // 2, "recip_z": 512, "threshold": 100 * 16}
        result = configured(volume, settings).ray(0, 0)
        self.assertEqual(result.k0, 4)
        self.assertEqual(result.crossing, 0)
        self.assertEqual(result.depth, 64 * 4 + 1)
        self.assertEqual(result.gradient, (0, 0, 0))
        self.assertEqual(result.samples, 13)

    def test_hand_worked_bisection(self):
        # sample(x) = (2560 floor(x) + 10 w) >> 4 on the ramp, crossing between x = 10 and 11
        settings = {"origin_x": 3 * ONE, "origin_y": 20 * ONE + ONE // 2,
                    "origin_z": 20 * ONE + ONE // 2, "dir_x": ONE, "recip_x": 256,
                    "threshold": 1680, "ambient": 100, "material": 16 | (32 << 8),
                    "light_dir_0": pack_vector(256, 0, 0, enable=True),
                    "light_half_0": pack_vector(256, 0, 0)}
        result = configured(ramp_volume(), settings).ray(0, 0)
        self.assertEqual(result.crossing, 8)
        self.assertEqual(result.hit_position[0], 10 * ONE + ONE // 2)
        self.assertEqual(result.depth, 64 * 7 + 32)
        self.assertEqual(result.gradient, (320, 0, 0))
        self.assertEqual(result.samples, 9 + 12)
        self.assertEqual(result.pixel, (859 << 16) | 480)

    def test_sample_read_from_home_of_step_start(self):
        settings = {"origin_x": 20 * ONE + ONE // 2, "origin_y": 20 * ONE, "origin_z": 20 * ONE,
                    "dir_x": ONE, "recip_x": 256, "threshold": 4095, "max_samples": 5}
        result = configured(Volume(), settings).ray(0, 0)
        self.assertEqual(result.positions[-1][0], 24 * ONE + ONE // 2)
        self.assertEqual(result.read_bricks, [(1, 1, 1)])
        self.assertEqual(result.homes, {(1, 1, 1), (2, 1, 1)})

    def test_sample_limit(self):
        settings = {"origin_x": 3 * ONE, "origin_y": 20 * ONE, "origin_z": 20 * ONE,
                    "dir_x": ONE, "recip_x": 256, "threshold": 1680, "max_samples": 5}
        result = configured(ramp_volume(), settings).ray(0, 0)
        self.assertEqual((result.hit, result.samples), (False, 5))

    def test_direction_above_one_is_refused(self):
        renderer = configured(Volume(), {"dir_x": ONE + 1})
        with self.assertRaises(AssertionError):
            renderer.ray(0, 0)

    def test_frame_marker_switches_volume(self):
        settings = {"origin_x": 20 * ONE, "origin_y": 20 * ONE, "origin_z": 0,
                    "dir_z": ONE // 2, "recip_z": 512, "threshold": 100 * 16}
        renderer = configured(Volume(), settings)
        renderer.volumes = (Volume(), Volume(bytes([200]) * 48 ** 3))
        self.assertFalse(renderer.execute(ray_command(0, 0)).hit)
        renderer.execute(marker_command())
        self.assertTrue(renderer.execute(ray_command(0, 0)).hit)
        for _ in range(3):
            renderer.execute(marker_command())
        self.assertEqual(renderer.frame, 4)
        self.assertFalse(renderer.execute(ray_command(0, 0)).hit)
        for _ in range(252):
            renderer.execute(marker_command())
        self.assertEqual(renderer.frame, 0)

    def test_ramp_cycle_changes_volume_at_frame_4(self):
        settings = {"origin_x": 20 * ONE, "origin_y": 20 * ONE, "origin_z": 0,
                    "dir_z": ONE // 2, "recip_z": 512, "threshold": 128 * 16, "max_samples": 60}
        renderer = configured(Volume(), settings)
        renderer.volumes = ramp_cycle(8 | (6 << 8))
        first = renderer.execute(ray_command(0, 0))
        for _ in range(4):
            renderer.execute(marker_command())
        second = renderer.execute(ray_command(0, 0))
        self.assertTrue(first.hit and second.hit)
        self.assertEqual(first.depth - second.depth, 4 * 64)


class FillTest(unittest.TestCase):
    def test_header_fields(self):
        header = fill_header(0b0101, 2, 201, (3, 4, 5))
        self.assertEqual(header >> 60, 0b0101)
        self.assertEqual((header >> 58) & 3, 2)
        self.assertEqual((header >> 50) & 0xFF, 201)
        self.assertEqual((header >> 15) & ((1 << 35) - 1), 0)
        self.assertEqual(header & 0x7FFF, (5 << 10) | (4 << 5) | 3)
        with self.assertRaises(AssertionError):
            fill_header(1, 0, 256, (0, 0, 0))

    def test_word_order(self):
        volume = random_volume(2)
        words = fill_words(volume, (1, 2, 3))
        origin = (11, 22, 33)

        def voxel(x, y, z):
            return volume.voxel(origin[0] + x, origin[1] + y, origin[2] + z)

        self.assertEqual(words[0] & 0xFF, voxel(0, 0, 0))
        self.assertEqual(words[1] & 0xFF, voxel(1, 0, 0))
        self.assertEqual(words[2] & 0xFF, voxel(0, 1, 0))
        self.assertEqual(words[4] & 0xFF, voxel(2, 0, 0))
        self.assertEqual(words[32] & 0xFF, voxel(0, 2, 0))
        self.assertEqual(words[256] >> 56, voxel(0, 0, 15))
        self.assertEqual(words[511] >> 56, voxel(15, 15, 15))

    def test_far_copy_repeats_the_volume(self):
        # brick 16 starts at voxel 176, which is voxel 22 of the far copy, the start of brick 2
        volume = random_volume(5)
        self.assertEqual(fill_words(volume, (16, 16, 16)), fill_words(volume, (2, 2, 2)))
        self.assertEqual(volume.voxel(154, 160, 201), volume.voxel(0, 6, 47))
        self.assertEqual(volume.voxel(153, 160, 160), 0)
        self.assertEqual(volume.voxel(202, 160, 160), 0)
        self.assertEqual(volume.neighbourhood(201, 160, 160)[1], 0)

    def test_groups_fill_one_address_of_every_bank(self):
        # bank x[0] + 2 y[0], word address {y[3:1], x[3:1], z[3]} within the slot
        volume = random_volume(3)
        words = fill_words(volume, (2, 1, 0))
        banks = [dict() for _ in range(4)]
        for w, word in enumerate(words):
            x = 2 * ((w >> 2) & 7) + (w & 1)
            y = 2 * ((w >> 5) & 7) + ((w >> 1) & 1)
            z3 = w >> 8
            address = ((y >> 1) << 4) | ((x >> 1) << 1) | z3
            banks[(x & 1) + 2 * (y & 1)][address] = word
            if w % 4 == 3:
                self.assertEqual(len({tuple(sorted(b)) for b in banks}), 1)
        rng = random.Random(4)
        for _ in range(200):
            x, y, z = rng.randrange(16), rng.randrange(16), rng.randrange(16)
            word = banks[(x & 1) + 2 * (y & 1)][((y >> 1) << 4) | ((x >> 1) << 1) | (z >> 3)]
            self.assertEqual((word >> (8 * (z % 8))) & 0xFF, volume.voxel(22 + x, 11 + y, z))


@unittest.skipUnless((CASES / "meta.hex").exists() or (CASES / "small").exists(),
                     "cases not generated")
class CaseFileTest(unittest.TestCase):
    def test_cases_match_model(self):
        for name in ("small", "geometry", "workload", "streaming", "frames", "lights", "far", "straddle_hits",
                     "late_report", "late_report_wrap"):
            folder = CASES / name
            meta, results = replay(folder)
            pixels = read_hex(folder / "pixels.hex")
            samples = read_hex(folder / "samples.hex")
            self.assertEqual(len(results), meta[1], name)
            self.assertEqual([r.pixel for r in results], pixels, name)
            self.assertEqual([r.samples for r in results], samples, name)
            self.assertEqual(sum(samples), meta[3], name)
            self.assertEqual(sum(r.hit for r in results), meta[4], name)
            self.assertEqual(len(read_hex(folder / "commands.hex")), meta[0], name)


if __name__ == "__main__":
    unittest.main()
