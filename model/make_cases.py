import random
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from renderer_model import (ONE, VOLUME_SIZE, Renderer, Volume, config_command,  # noqa: E402
                            fill_header, home, marker_command, pack_vector, ramp_cycle,
                            ray_command, reciprocal)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
WEIGHT_WIDTH = 6


def fixed(value):
    return round(value * ONE)


# volumes

class LatticeNoise:
    def __init__(self, seed, spacing, amplitude):
        rng = random.Random(seed)
        self.spacing = spacing
        cells = VOLUME_SIZE // spacing + 2
        self.cells = cells
        self.values = [rng.randint(-amplitude, amplitude) for _ in range(cells ** 3)]

    def at(self, x, y, z):
        s = self.spacing
        cx, cy, cz = x // s, y // s, z // s
        fx, fy, fz = x % s, y % s, z % s
        total = 0
        for dz in (0, 1):
            for dy in (0, 1):
                for dx in (0, 1):
                    weight = ((fx if dx else s - fx) * (fy if dy else s - fy)
                              * (fz if dz else s - fz))
                    index = (cx + dx) + self.cells * ((cy + dy) + self.cells * (cz + dz))
                    total += weight * self.values[index]
        return total // (s ** 3)


def blob(seed, center, radii, inside, outside, ramp, bumps):
    # radius in 1/1024 units, bumps move the surface along the radius
    rng = random.Random(seed)
    speckle = LatticeNoise(seed + 1, 2, 12)
    surface = LatticeNoise(seed + 2, 4, bumps)
    volume = Volume()
    inner, outer = ramp
    for z in range(VOLUME_SIZE):
        for y in range(VOLUME_SIZE):
            for x in range(VOLUME_SIZE):
                distance = 0
                for position, middle, radius in zip((x, y, z), center, radii):
                    distance += ((position - middle) << 10) ** 2 // (radius * radius)
                radius = isqrt(distance) + surface.at(x, y, z)
                if radius <= inner:
                    value = inside
                elif radius >= outer:
                    value = outside + speckle.at(x, y, z) + rng.randint(0, 6)
                else:
                    value = inside + (outside - inside) * (radius - inner) // (outer - inner)
                    value += speckle.at(x, y, z) // 2
                volume.set(x, y, z, max(0, min(255, value)))
    return volume


def make_volume_a():
    return blob(11, (24, 24, 40), (24, 24, 10), 220, 30, (820, 1100), 70)


def make_volume_b():
    return blob(23, (22, 20, 36), (11, 12, 11), 200, 20, (780, 1120), 90)


# case assembly

BASE_SETTINGS = {
    "max_samples": 200,
    "tile_shift": 1,
    "threshold": 125 * 16,
    "ambient": 1200,
    "material": 90 | (200 << 8),
    "background": 0x0123,
    "view": pack_vector(0, 0, 256),
}


def light_table(seed, facing=True):
    # facing lights point along the blob's normals, the others are spread over the full range
    rng = random.Random(seed)
    settings = {}
    for entry in range(16):
        if facing:
            direction = [rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(60, 360)]
            half = [rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(100, 400)]
        else:
            direction = [rng.randint(-512, 511) for _ in range(3)]
            half = [rng.randint(-512, 511) for _ in range(3)]
        settings[f"light_dir_{entry}"] = pack_vector(*direction, enable=True)
        settings[f"light_half_{entry}"] = pack_vector(*half)
    return settings


def camera(origin, step_u, step_v, direction):
    settings = {}
    for axis, name in enumerate("xyz"):
        settings[f"origin_{name}"] = fixed(origin[axis])
        settings[f"step_u_{name}"] = fixed(step_u[axis])
        settings[f"step_v_{name}"] = fixed(step_v[axis])
        settings[f"dir_{name}"] = fixed(direction[axis])
        settings[f"recip_{name}"] = reciprocal(fixed(direction[axis]))
    return settings


def box(low, high):
    settings = {}
    for axis, name in enumerate("xyz"):
        settings[f"bound_lo_{name}"] = fixed(low[axis])
        settings[f"bound_hi_{name}"] = fixed(high[axis])
    return settings


def brick_box(low_brick, high_brick):
    # home cells of a brick range, the top edge just below the next brick's first home cell
    low = [11 * b + 2 for b in low_brick]
    high = [11 * b + 13 - 1 / 65536 for b in high_brick]
    return box(low, high)


def gradient_straddles(renderer, result):
    # gradient samples whose z pair spans two bank words, 0xff for a ray without a hit
    if not result.hit:
        return 0xFF
    j = result.crossing
    brick = home(result.positions[j - 1] if j > 0 else result.positions[0])
    low = renderer.vector("bound_lo")
    high = renderer.vector("bound_hi")
    count = 0
    for axis in range(3):
        for sign in (1, -1):
            z = result.hit_position[2] + (sign * ONE if axis == 2 else 0)
            z = min(max(z, low[2]), high[2])
            count += ((z >> 16) - 11 * brick[2]) % 8 == 7
    return count


class Case:
    def __init__(self, name, volumes, streaming=False, ramp=0):
        self.name = name
        self.volumes = volumes
        self.streaming = streaming
        self.ramp = ramp
        self.renderer = Renderer(*volumes, weight_width=WEIGHT_WIDTH, cycle=ramp_cycle(ramp) if ramp else None)
        self.commands = []
        self.results = []
        self.straddles = []
        self.preloading = not streaming
        self.preload = {}

    def configure(self, settings):
        for name, value in settings.items():
            word = config_command(name, value)
            self.commands.append(word)
            self.renderer.execute(word)

    def marker(self):
        self.commands.append(marker_command())
        self.renderer.execute(marker_command())

    def rays(self, pixels):
        for x, y in pixels:
            word = ray_command(x, y)
            self.commands.append(word)
            result = self.renderer.execute(word)
            self.results.append(result)
            self.straddles.append(gradient_straddles(self.renderer, result))
            if self.preloading:
                for brick in sorted(result.homes):
                    self.preload.setdefault((result.frame, brick), set()).add(result.engine)

    def probe(self, pixels):
        # trace without recording, for picking directed rays
        saved = (self.renderer.tag, self.renderer.hit_count)
        results = [self.renderer.ray(x, y, shading=False) for x, y in pixels]
        self.renderer.tag, self.renderer.hit_count = saved
        return results

    def headers(self):
        used = {engine: set() for engine in range(4)}
        headers = []
        for (frame, brick), engines in sorted(self.preload.items()):
            remaining = set(engines)
            while remaining:
                free = [slot for slot in range(4)
                        if all(slot not in used[e] for e in remaining)]
                if free:
                    group = remaining
                    slot = free[0]
                else:
                    engine = min(remaining)
                    assert len(used[engine]) < 4, f"engine {engine} needs more than four bricks"
                    group = {engine}
                    slot = min(set(range(4)) - used[engine])
                for engine in group:
                    used[engine].add(slot)
                mask = sum(1 << engine for engine in group)
                headers.append(fill_header(mask, slot, frame, brick))
                remaining -= group
        return headers

    def bricks_per_engine(self):
        bricks = {engine: set() for engine in range(4)}
        for result in self.results:
            for brick in result.read_bricks:
                bricks[result.engine].add((result.frame, brick))
        return [len(bricks[engine]) for engine in range(4)]

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        headers = [] if self.streaming else self.headers()
        hits = sum(result.hit for result in self.results)
        samples = sum(result.samples for result in self.results)
        meta = [len(self.commands), len(self.results), len(headers), samples, hits,
                int(self.streaming), WEIGHT_WIDTH, self.ramp]
        files = {
            "commands.hex": [f"{word:016x}" for word in self.commands],
            "pixels.hex": [f"{result.pixel:08x}" for result in self.results],
            "samples.hex": [f"{result.samples:04x}" for result in self.results],
            "headers.hex": [f"{word:016x}" for word in headers] or ["0" * 16],
            "straddles.hex": [f"{count:02x}" for count in self.straddles],
            "meta.hex": [f"{value:08x}" for value in meta],
        }
        for file_name, lines in files.items():
            (folder / file_name).write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {len(self.results)} rays, {hits} hits, {samples} samples, "
              f"bricks per engine {self.bricks_per_engine()}, {len(headers)} headers")


# directed rays

def grid(columns, rows, column_step=1, row_step=1, x0=0, y0=0):
    return [(x0 + column_step * i, y0 + row_step * j) for j in range(rows) for i in range(columns)]


def pick(case, candidates, predicate, count, label, required=True):
    # probe in a fixed shuffled order and stop early, the full grids are slow to trace
    order = list(candidates)
    random.Random(label).shuffle(order)
    matches = []
    for start in range(0, len(order), 64):
        matches += [(r.x, r.y) for r in case.probe(order[start:start + 64]) if predicate(r)]
        if len(matches) >= count:
            break
    assert matches or not required, f"{case.name}: no ray found for {label}"
    return sorted(matches[:count], key=lambda pixel: (pixel[1], pixel[0]))


def home_step(result, j):
    # axes on which the home brick changes from P(j-1) to P(j)
    if j < 1 or j >= len(result.positions):
        return ()
    before = home(result.positions[j - 1])
    after = home(result.positions[j])
    return tuple(axis for axis in range(3) if before[axis] != after[axis])


def near_face(result, axis, bound):
    return result.hit and abs(result.hit_position[axis] - fixed(bound)) < ONE


def geometry(volumes):
    case = Case("geometry", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(7))
    case.configure({"tile_shift": 0})
    region = brick_box((1, 1, 2), (2, 2, 2))
    case.configure(region)

    # oblique views with changes of the home brick along the ray
    search = grid(128, 128, 2, 2)
    case.configure(camera((15.0, 15.5, 21.0), (1 / 16, 0, 0), (0, 1 / 16, 0), (0.3, 0.25, 0.5)))
    case.rays(grid(6, 4, 40, 60, 3, 5))
    case.rays(pick(case, search, lambda r: r.hit and len(home_step(r, r.crossing)) == 1, 4,
                   "single home change at crossing"))
    case.rays(pick(case, search, lambda r: r.hit and home_step(r, r.crossing - 1), 6,
                   "first sample read from a new brick"))
    case.configure(camera((33.0, 32.5, 21.0), (-1 / 16, 0, 0), (0, -1 / 16, 0), (-0.3, -0.25, 0.5)))
    case.rays(grid(6, 4, 40, 60, 3, 5))
    case.rays(pick(case, search, lambda r: r.hit and home_step(r, r.crossing - 1), 4,
                   "first sample read from a new brick, falling"))

    # home brick changes in x and y at once at the crossing
    # equal x and y steps from a diagonal line of origins put both boundaries in one step
    diagonal = grid(128, 32, 1, 2)
    for origin, sign in (((15.0, 15.0, 21.13), 1), ((33.0, 33.0, 21.13), -1)):
        case.configure(camera(origin, (sign / 16, sign / 16, 0), (1 / 256, 0, 0),
                              (0.3 * sign, 0.3 * sign, 0.5)))
        case.rays(pick(case, diagonal,
                       lambda r: r.hit and home_step(r, r.crossing)[:2] == (0, 1), 4,
                       f"x and y home change at crossing, sign {sign}"))

    # entry through each face into the solid, gradient clamped there
    solid_low, solid_high = (15.0, 15.0, 32.0), (33.0, 33.0, 34.5)
    case.configure(box(solid_low, solid_high))
    entries = [
        ((12.0, 16.0, 32.2), (0, 1 / 16, 0), (0, 0, 1 / 16), (0.5, 0.1, 0.05), 0, solid_low[0]),
        ((36.0, 16.0, 32.2), (0, 1 / 16, 0), (0, 0, 1 / 16), (-0.5, 0.1, 0.05), 0, solid_high[0]),
        ((16.0, 12.0, 32.2), (1 / 16, 0, 0), (0, 0, 1 / 16), (0.1, 0.5, 0.05), 1, solid_low[1]),
        ((16.0, 36.0, 32.2), (1 / 16, 0, 0), (0, 0, 1 / 16), (0.1, -0.5, 0.05), 1, solid_high[1]),
        ((16.0, 16.0, 30.0), (1 / 16, 0, 0), (0, 1 / 16, 0), (0.05, 0.1, 0.5), 2, solid_low[2]),
        ((16.0, 16.0, 37.0), (1 / 16, 0, 0), (0, 1 / 16, 0), (0.05, 0.1, -0.5), 2, solid_high[2]),
    ]
    for origin, step_u, step_v, direction, axis, bound in entries:
        case.configure(camera(origin, step_u, step_v, direction))
        case.rays(pick(case, grid(64, 8, 4, 4),
                       lambda r: near_face(r, axis, bound) and r.gradient_clamped
                       and any(r.gradient), 3, f"entry face {axis} {bound}"))

    # surface just before the exit face
    case.configure(box((13.0, 13.0, 24.0), (34.0, 34.0, 31.4)))
    case.configure(camera((14.0, 14.0, 21.0), (1 / 8, 0, 0), (0, 1 / 8, 0), (0.05, 0.04, 0.45)))
    case.rays(pick(case, grid(64, 64, 2, 2),
                   lambda r: near_face(r, 2, 31.4) and r.gradient_clamped, 4, "exit face z"))
    case.configure(box((13.0, 13.0, 24.0), (30.0, 34.0, 34.9)))
    case.configure(camera((16.0, 14.0, 28.0), (1 / 8, 0, 0), (0, 1 / 8, 0), (0.6, 0.05, 0.3)))
    case.rays(pick(case, grid(64, 64, 2, 2),
                   lambda r: near_face(r, 0, 30.0) and r.gradient_clamped, 3, "exit face x"))
    case.configure(box((13.0, 20.0, 24.0), (34.0, 34.0, 34.9)))
    case.configure(camera((14.0, 20.0, 28.0), (1 / 8, 0, 0), (0, 1 / 8, 0), (0.05, -0.6, 0.3)))
    case.rays(pick(case, grid(64, 64, 2, 2),
                   lambda r: near_face(r, 1, 20.0) and r.gradient_clamped, 3, "exit face y"))

    # uniform region, zero gradient
    case.configure(box((19.0, 19.0, 33.5), (29.0, 29.0, 34.9)))
    case.configure(camera((20.0, 20.0, 31.0), (0.5, 0, 0), (0, 0.5, 0), (0.1, 0.05, 0.4)))
    case.rays(pick(case, grid(16, 16), lambda r: r.hit and r.gradient == (0, 0, 0), 4,
                   "zero gradient"))

    # origin inside the box, first sample crossing and k0 = 0
    case.configure(region)
    case.configure(camera((16.0, 16.0, 27.0), (0.7, 0, 0), (0, 0.7, 0), (0.1, 0.1, 0.35)))
    case.rays(grid(4, 3, 5, 7))
    case.configure(camera((16.0, 16.0, 32.5), (0.5, 0, 0), (0, 0.5, 0), (0.1, 0.1, 0.35)))
    case.rays(pick(case, grid(32, 32), lambda r: r.hit and r.crossing == 0, 4, "first sample"))

    # zero direction components
    case.configure(camera((14.0, 20.0, 20.0), (1.0, 0, 0), (0, 0, 0), (0, 0.1, 0.35)))
    case.rays([(0, 0), (1, 0), (7, 0), (12, 0), (20, 0), (21, 0), (25, 0)])
    case.configure(camera((13.0, 13.0, 20.0), (0, 1.0, 0), (1.0, 0, 0), (0, 0, 0.4)))
    case.rays([(0, 0), (3, 4), (9, 11), (21, 21), (22, 0), (23, 5)])
    case.configure(camera((24.0, 24.0, 30.0), (0, 0, 0.25), (0, 0, 0), (0, 0, 0)))
    case.rays([(0, 0), (4, 0), (8, 0), (12, 0), (20, 0)])
    case.configure({"max_samples": 1023})
    case.rays([(0, 0)])
    case.configure({"max_samples": BASE_SETTINGS["max_samples"]})

    # rays with no sample
    case.configure(camera((2.0, 2.0, 20.0), (2.0, 0, 0), (0, 2.0, 0), (0.1, 0.1, 0.35)))
    case.rays([(0, 0), (30, 5), (2, 30), (25, 25)])
    case.configure(camera((24.0, 24.0, 40.0), (0.5, 0, 0), (0, 0.5, 0), (0.1, 0.1, 0.35)))
    case.rays([(0, 0), (3, 3)])
    case.configure(camera((24.0, 24.0, 10.0), (0.5, 0, 0), (0, 0.5, 0), (0.0, 0.0, 0.01)))
    case.rays([(0, 0), (5, 5)])
    case.configure(camera((24.0, 24.0, 13.5), (0, 0, 1 / 256), (0, 0, 0), (0.0, 0.0, 0.01)))
    case.rays(pick(case, grid(256, 1), lambda r: r.k0 == 1023 and r.count > 0, 1, "last k0"))
    case.rays(pick(case, grid(256, 1), lambda r: r.k0 == 1024, 1, "first k0 past the limit"))
    case.configure(box((13.0, 13.0, 30.0), (34.9, 34.9, 34.9)))
    case.configure(camera((24.0, 24.0, 19.7), (0, 0, 1 / 256), (0, 0, 0), (0.0, 0.0, 0.01)))
    case.rays(pick(case, grid(256, 1), lambda r: r.hit and r.depth == 0xFFFF, 2, "depth limit"))
    case.rays(pick(case, grid(256, 1), lambda r: r.hit and r.depth < 0xFFFF, 1, "deep hit"))
    case.configure(region)
    case.configure(camera((33.5, 20.0, 23.0), (1 / 16, 0, 0), (0, 1 / 16, 0), (0.4, 0.45, 0.9)))
    case.rays(pick(case, grid(32, 32), lambda r: r.count == 1, 2, "single sample"))
    case.rays(pick(case, grid(32, 32), lambda r: r.reason == "no sample", 2, "corner sliver"))

    # sample limit
    case.configure(camera((18.0, 18.0, 26.8), (0.25, 0, 0), (0, 0.25, 0), (0.12, 0.09, 0.35)))
    case.configure({"max_samples": 12})
    case.rays(grid(4, 2, 7, 9))
    case.rays(pick(case, grid(40, 40), lambda r: r.crossing == 11, 3, "crossing at the last sample"))
    case.configure({"max_samples": 0})
    case.rays([(0, 0), (9, 9)])
    case.configure({"max_samples": BASE_SETTINGS["max_samples"]})
    case.rays([(1, 1), (8, 8)])

    # late entry, where k0 has bit 7 set and the window of max_samples ends at the crossing
    case.configure(region)
    case.configure({"max_samples": 20})
    for origin in ((16.5, 17.0, -46.0), (11.6, 13.7, -123.0)):
        case.configure(camera(origin, (0.25, 0, 0), (0, 0.25, 0), (0.02, 0.015, 0.35)))
        case.rays(pick(case, grid(40, 40),
                       lambda r: r.hit and r.crossing == r.count - 1 == 19 and r.k0 & 128, 3,
                       f"late entry from z {origin[2]}"))
    case.configure({"max_samples": BASE_SETTINGS["max_samples"]})
    return case


# cases

def small(volumes):
    case = Case("small", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(3))
    case.configure({"tile_shift": 0})
    case.configure(camera((11.8, 12.1, 20.5), (1.5, 0, 0), (0, 2.0, 0), (0.12, 0.09, 0.35)))
    case.configure(brick_box((1, 1, 2), (2, 2, 2)))
    case.rays(grid(12, 3, 1, 3, 0, 1))
    case.rays([(0, 0), (14, 2), (3, 11), (15, 10)])
    return case


def workload(volumes):
    case = Case("workload", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(5))
    case.configure(camera((11.8, 12.1, 20.5), (0.375, 0, 0), (0, 0.45, 0), (0.12, 0.09, 0.35)))
    case.configure(brick_box((1, 1, 2), (2, 2, 2)))
    case.rays(grid(48, 42))
    return case


def streaming(volumes):
    case = Case("streaming", volumes, streaming=True)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(9))
    case.configure(camera((11.8, 11.5, 20.5), (0.6, 0, 0), (0, 3.7, 0), (0.12, 0.09, 0.35)))
    case.configure(brick_box((1, 1, 2), (2, 3, 2)))
    case.rays(grid(32, 9))
    return case


def frames(volumes):
    case = Case("frames", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(13))
    case.configure(camera((13.5, 13.2, 10.0), (0.6, 0, 0), (0, 1.2, 0), (0.05, 0.04, 0.35)))
    case.configure(brick_box((1, 1, 1), (1, 1, 2)))
    pixels = grid(16, 8)
    case.rays(pixels)

    # same bricks in the next frame, from the other volume
    case.marker()
    case.configure({"threshold": 110 * 16})
    case.configure(light_table(17))
    case.rays(pixels)

    # frames 2, 3 and 4 are served on miss reports only, because an engine takes a
    # header for its current or next frame. their bricks are kept apart from the preloaded ones.
    case.preloading = False
    case.configure(camera((24.5, 13.2, 20.5), (0.8, 0, 0), (0, 1.2, 0), (0.05, 0.04, 0.35)))
    case.configure(brick_box((2, 1, 2), (2, 1, 2)))
    for threshold in (120, 100, 130):
        case.marker()
        case.configure({"threshold": threshold * 16})
        case.rays(grid(8, 2, 1, 4))
    return case


def lights(volumes):
    case = Case("lights", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(21, facing=False))
    case.configure({"material": 160 | (120 << 8), "ambient": 300})
    case.configure(camera((18.5, 18.5, 29.6), (0.75, 0, 0), (0, 1.0, 0), (0.1, 0.08, 0.35)))
    case.configure(box((18.0, 18.0, 29.9), (34.9, 34.9, 34.9)))
    case.rays(grid(16, 12))
    return case


def first_sample_moved(case, result):
    # verdict of P(0) when the local base of each brick-0 axis moves by the flip of bit 2
    renderer = case.renderer
    volume = renderer.volume(result.frame)
    threshold = renderer.get("threshold")
    position = result.positions[0]
    brick = home(position)
    above = renderer.sample(volume, position, brick) >= threshold
    for axis in range(3):
        remainder = (position[axis] >> 16) - 2 - 11 * brick[axis]
        if brick[axis] != 0 or (remainder ^ 4) > 12:
            continue
        moved = list(position)
        moved[axis] += ((remainder ^ 4) - remainder) << 16
        if (renderer.sample(volume, tuple(moved), brick) >= threshold) != above:
            return True
    return False


def first_sample_lower(case, result, axis):
    # P(0) below the threshold, and above it when an odd voxel coordinate on the axis is
    # read one voxel lower. a verdict that falls instead only moves the hit by dir / 64.
    renderer = case.renderer
    volume = renderer.volume(result.frame)
    threshold = renderer.get("threshold")
    position = result.positions[0]
    voxel = position[axis] >> 16
    if voxel % 2 == 0 or voxel < 3 or result.crossing < 2:
        return False
    moved = list(position)
    moved[axis] -= ONE
    return (renderer.sample(volume, position, home(position)) < threshold
            and renderer.sample(volume, tuple(moved), home(moved)) >= threshold)


def first_sample_raised(case, result):
    # P(0) below the threshold, and above it when the local base of a brick-0 axis moves
    # by the flip of bit 2
    renderer = case.renderer
    volume = renderer.volume(result.frame)
    threshold = renderer.get("threshold")
    position = result.positions[0]
    brick = home(position)
    if result.crossing < 2 or renderer.sample(volume, position, brick) >= threshold:
        return False
    for axis in range(3):
        remainder = (position[axis] >> 16) - 2 - 11 * brick[axis]
        if brick[axis] != 0 or (remainder ^ 4) > 12:
            continue
        moved = list(position)
        moved[axis] += ((remainder ^ 4) - remainder) << 16
        if renderer.sample(volume, tuple(moved), brick) >= threshold:
            return True
    return False


def residency(volumes):
    case = Case("residency", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(29))
    case.configure({"tile_shift": 0})

    # long rays along z whose sample count has bit 6 set and whose crossing is late
    case.configure(box((20.0, 20.0, 14.0), (23.0, 23.0, 45.0)))
    case.configure(camera((20.25, 20.25, 14.0), (0.375, 0, 0), (0, 0.375, 0), (0, 0, 0.25)))
    case.rays(pick(case, grid(8, 8), lambda r: r.hit and r.count & 64 and r.crossing >= (r.count & ~64), 8,
                   "late crossing"))

    # rays whose first sample lies in brick 0, on a steep part of the surface
    case.preloading = False
    case.configure(box((2.0, 8.0, 30.0), (14.0, 40.0, 46.0)))
    case.configure(camera((2.5, 10.0, 31.0), (0, 0.75, 0), (0, 0, 0.5), (0.3, 0.05, 0.1)))
    case.rays(pick(case, grid(40, 30), lambda r: r.count > 0 and first_sample_moved(case, r), 8,
                   "first sample in brick 0"))
    case.configure(camera((3.0, 10.0, 31.0), (0.25, 0.75, 0), (0, 0, 0.5), (0.3, 0.05, 0.1)))
    case.rays(pick(case, grid(40, 30), lambda r: r.hit and r.crossing == 0, 6, "first sample crossing"))

    # first samples just outside the surface in every engine, with the local base in brick 0
    # moved by four voxels and each axis read one voxel lower
    for engine in range(4):
        candidates = [pixel for pixel in grid(40, 30) if pixel[0] % 4 == engine]
        case.rays(pick(case, candidates, lambda r: r.hit and first_sample_raised(case, r), 2,
                       f"first sample in brick 0 below the surface, engine {engine}"))
    views = [
        (box((34.0, 8.0, 30.0), (46.0, 40.0, 46.0)),
         camera((45.5, 10.0, 31.0), (0, 0.75, 0), (0, 0, 0.5), (-0.3, 0.05, 0.1)), (0, 2)),
        (box((2.0, 8.0, 30.0), (14.0, 40.0, 46.0)),
         camera((2.0, 10.0, 31.0), (0.1, 0.75, 0), (0, 0, 0.5), (0.1, 0.05, 0.1)), (1,)),
    ]
    for bounds, view, axes in views:
        case.configure(bounds)
        case.configure(view)
        for axis in axes:
            for engine in range(4):
                candidates = [pixel for pixel in grid(40, 30) if pixel[0] % 4 == engine]
                case.rays(pick(case, candidates, lambda r: r.hit and first_sample_lower(case, r, axis), 2,
                               f"first sample one voxel lower, engine {engine} axis {axis}", required=False))
    return case


def straddling_steps(result):
    # march samples whose z pair spans two bank words
    count = 0
    for j, position in enumerate(result.positions):
        brick = home(result.positions[j - 1] if j > 0 else position)
        count += ((position[2] >> 16) - 11 * brick[2]) % 8 == 7
    return count


def companions(volumes):
    # each crossing ray follows four long misses of its engine, which march through
    # straddling samples nearly all the time while it refines
    case = Case("companions", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(31))
    case.configure({"tile_shift": 0, "max_samples": 80})
    case.configure(brick_box((1, 1, 2), (2, 2, 2)))
    case.configure(camera((13.2, 13.4, 28.5), (0.4, 0, 0), (0, 0.4, 0.06), (0.02, 0.02, 0.01)))
    search = grid(52, 52)
    for engine in range(4):
        candidates = [pixel for pixel in search if pixel[0] % 4 == engine]
        marching = pick(case, candidates, lambda r: not r.hit and r.count == 80 and straddling_steps(r) >= 60,
                        4, f"long miss, engine {engine}")
        crossing = pick(case, candidates, lambda r: r.hit and 5 <= r.crossing < 20, 3,
                        f"early crossing, engine {engine}")
        for pixel in crossing:
            case.rays(marching + [pixel])

    # shorter misses in pairs, and each group six times. the bench delays every group by 0 to 5
    # cycles, so the repeats meet the 6-cycle bank frame at different phases.
    case.configure({"max_samples": 40})
    for engine in range(4):
        candidates = [pixel for pixel in search if pixel[0] % 4 == engine]
        marching = pick(case, candidates, lambda r: not r.hit and r.count == 40 and straddling_steps(r) >= 30,
                        2, f"pair of misses, engine {engine}")
        crossing = pick(case, candidates, lambda r: r.hit and 5 <= r.crossing < 20, 2,
                        f"crossing after a pair, engine {engine}")
        for pixel in crossing:
            for _ in range(6):
                case.rays(marching + [pixel])
    return case


def far(volumes):
    # first samples in brick 16 on every axis, beyond the first copy of each volume. the rays
    # start inside the far copy of volume b and march to its x, y and z faces.
    case = Case("far", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(37))
    case.configure({"tile_shift": 0})
    case.configure(brick_box((16, 16, 16), (16, 16, 16)))
    case.marker()
    views = [
        camera((181.6, 178.3, 178.4), (0.1, 0.25, 0), (0.05, 0, 0.25), (-0.45, 0.03, 0.05)),
        camera((178.3, 181.6, 178.4), (0.25, 0.1, 0), (0, 0.05, 0.25), (0.03, -0.45, 0.05)),
        camera((178.3, 178.4, 178.2), (0.25, 0, 0.05), (0, 0.25, 0.03), (0.05, 0.03, 0.45)),
    ]
    for axis, view in enumerate(views):
        case.configure(view)
        for engine in range(4):
            candidates = [pixel for pixel in grid(40, 40) if pixel[0] % 4 == engine]
            case.rays(pick(case, candidates,
                           lambda r: r.hit and r.crossing >= 2 and r.start == r.positions[0], 5,
                           f"first samples in brick 16, engine {engine} axis {axis}"))
    return case


def header_wait(volumes):
    # rays of engine 0 that read one brick only, so that under a steady stream some ray
    # always pins its slot. The bench sends a header for that slot while they run.
    case = Case("header_wait", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(41))
    case.configure({"tile_shift": 5})
    case.configure(brick_box((1, 1, 2), (1, 1, 2)))
    case.configure(camera((13.3, 13.4, 24.2), (0.3, 0, 0), (0, 0.3, 0), (0.03, 0.02, 0.12)))
    case.rays(grid(16, 6, 2, 5))
    return case


def header_refine(volumes):
    # rays of engine 0 that cross at their first or second sample, in the brick that the
    # header of header_wait leaves in slot 0, so that a burst of them is refining or waiting
    # for a refinement slot when the bench's next header for that slot arrives
    case = Case("header_refine", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(43))
    case.configure({"tile_shift": 5})
    case.configure(brick_box((2, 1, 2), (2, 1, 2)))
    case.configure(camera((24.3, 13.4, 31.0), (0.4, 0, 0), (0, 0.4, 0), (0.03, 0.02, 0.12)))
    case.rays(pick(case, grid(32, 32), lambda r: r.hit and r.crossing <= 1, 8, "early crossing"))
    return case



def header_blocked(volumes):
    # rays of engine 0 along x at local z 7 of their bricks, so that every sample, midpoint and
    # x or y gradient sample straddles two bank words. The marching ray goes through empty space
    # for all of its samples. The seven crossings start half a voxel further in x for each pixel
    # column and cross at their first sample, so that the first of them take both refinement
    # slots before the later rays are loaded. They keep both slots busy, which holds back the
    # marching ray's straddling samples while the bench sends a header for its slot with a
    # brick from inside the solid.
    case = Case("header_blocked", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(47))
    case.configure({"tile_shift": 5, "max_samples": 20})
    case.configure(box((2.0, 2.0, 38.0), (46.0, 58.0, 42.0)))
    case.configure(camera((2.3, 22.3, 40.1), (0.5, 0.5, 0), (0, 6.0, 0), (0.45, 0, 0)))
    marching = [(0, 4)]
    crossing = [(x, 0) for x in range(4, 11)]
    for result in case.probe(marching):
        assert not result.hit and result.read_bricks == [(0, 4, 3)]
    for result in case.probe(crossing):
        assert result.hit and result.crossing == 0 and result.read_bricks == [(0, 2, 3)]
    case.rays(marching + crossing)
    return case


def straddle_hits(volumes):
    # rays along x through a thin slab at local z 7 of brick z 3, with threshold 0 so that each
    # crosses at its first sample. The z gradient samples are clamped to the slab and stay in the
    # hit's voxel, so all six gradient samples and every midpoint straddle two bank words.
    case = Case("straddle_hits", volumes)
    case.configure(BASE_SETTINGS)
    case.configure(light_table(53))
    case.configure({"tile_shift": 5, "threshold": 0})
    case.configure(box((2.0, 2.0, 40.2), (60.0, 60.0, 40.8)))
    case.configure(camera((3.59, 46.09, 40.49), (0.179, 0, 0), (0, 0.51, 0), (0.458, 0, 0)))
    pixels = [(x, y) for y in range(0, 8, 2) for x in range(0, 32, 3)]
    for result in case.probe(pixels):
        assert result.hit and result.crossing == 0 and result.engine == 0
        assert result.read_bricks == [(0, 4, 3)]
    case.rays(pixels)
    assert all(count == 6 for count in case.straddles)
    return case


def late_report_start(name, volumes):
    # ramp volumes whose surface is at z = 8 in frames 0 to 3 and at z = 6 in frame 4, crossed
    # by rays along z. Pixels (2, 2) and (3, 3) go to engine 0 and read brick (0 0 0) alone.
    case = Case(name, volumes, streaming=True, ramp=8 | (6 << 8))
    case.configure(BASE_SETTINGS)
    case.configure(light_table(59))
    case.configure({"tile_shift": 5, "threshold": 128 * 16, "max_samples": 60})
    case.configure(box((3.0, 3.0, 3.0), (40.0, 40.0, 40.0)))
    case.configure(camera((3.5, 3.5, 2.5), (0.5, 0, 0), (0, 0.5, 0), (0, 0, 0.61)))
    case.rays([(2, 2), (3, 3)])
    for result in case.results:
        assert result.hit and result.engine == 0 and result.read_bricks == [(0, 0, 0)]
    return case


def late_report(volumes):
    # after two markers, rays of engine 1 that need brick (1 0 0) of frame 2
    case = late_report_start("late_report", volumes)
    case.marker()
    case.marker()
    case.rays([(x, 2) for x in range(33, 39)])
    for result in case.results[2:]:
        assert result.hit and result.engine == 1 and result.frame == 2 and result.read_bricks == [(1, 0, 0)]
    return case


def late_report_wrap(volumes):
    # four markers bring the frame number back to 0 in two bits, and the surface has moved
    case = late_report_start("late_report_wrap", volumes)
    for _ in range(4):
        case.marker()
    case.rays([(2, 2), (3, 3)])
    for early, late in zip(case.results[:2], case.results[2:]):
        assert late.hit and late.frame == 4 and late.read_bricks == [(0, 0, 0)]
        assert late.pixel != early.pixel
    return case


def main(arguments):
    global WEIGHT_WIDTH
    if arguments:
        WEIGHT_WIDTH = int(arguments[0])
    volume_a = make_volume_a()
    volume_b = make_volume_b()
    CASES.mkdir(parents=True, exist_ok=True)
    for name, volume in (("volume_a", volume_a), ("volume_b", volume_b)):
        (CASES / f"{name}.hex").write_text("\n".join(volume.hex_lines()) + "\n")
    for build in (small, geometry, workload, streaming, frames, lights, residency, companions, far,
                  header_wait, header_refine, header_blocked, straddle_hits,
                  late_report, late_report_wrap):
        build((volume_a, volume_b)).write()


if __name__ == "__main__":
    main(sys.argv[1:])
