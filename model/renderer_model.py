import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

FRACTION = 16
ONE = 1 << FRACTION
VOLUME_SIZE = 48
# each volume is repeated from this voxel on every axis, so that rays reach bricks 14 to 17
FAR_CORNER = 154
STRIDE = 11
BRICK_SIZE = 16
MAX_START_INDEX = 1023
FRAMES = 256
# a ramp case holds one volume for frames 0 to 3 and another for frames 4 to 7, and repeats
RAMP_FRAMES = 4
RAMP_SLOPE = 24

KIND_RAY = 0
KIND_CONFIG = 1
KIND_MARKER = 2
KIND_STATUS = 3

# address: (name, width, signed)
REGISTERS = {
    0x00: ("origin_x", 26, True),
    0x01: ("origin_y", 26, True),
    0x02: ("origin_z", 26, True),
    0x03: ("step_u_x", 20, True),
    0x04: ("step_u_y", 20, True),
    0x05: ("step_u_z", 20, True),
    0x06: ("step_v_x", 20, True),
    0x07: ("step_v_y", 20, True),
    0x08: ("step_v_z", 20, True),
    0x09: ("dir_x", 18, True),
    0x0A: ("dir_y", 18, True),
    0x0B: ("dir_z", 18, True),
    0x0C: ("recip_x", 24, True),
    0x0D: ("recip_y", 24, True),
    0x0E: ("recip_z", 24, True),
    0x0F: ("bound_lo_x", 24, False),
    0x10: ("bound_lo_y", 24, False),
    0x11: ("bound_lo_z", 24, False),
    0x12: ("bound_hi_x", 24, False),
    0x13: ("bound_hi_y", 24, False),
    0x14: ("bound_hi_z", 24, False),
    0x15: ("threshold", 12, False),
    0x16: ("max_samples", 10, False),
    0x17: ("tile_shift", 3, False),
    0x18: ("ambient", 16, False),
    0x19: ("material", 16, False),
    0x1A: ("background", 16, False),
    0x1B: ("view", 30, False),
}
for _entry in range(16):
    REGISTERS[0x40 + 2 * _entry] = (f"light_dir_{_entry}", 32, False)
    REGISTERS[0x41 + 2 * _entry] = (f"light_half_{_entry}", 30, False)
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

RSQ = [0] + [math.isqrt((1 << 32) // i) for i in range(1, 256)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def vector10(word):
    return tuple(signed(word >> (10 * axis), 10) for axis in range(3))


def home(position):
    return tuple(((p >> FRACTION) - 2) // STRIDE for p in position)


# commands

def ray_command(x, y):
    assert 0 <= x < 1024 and 0 <= y < 1024
    return (KIND_RAY << 62) | (y << 16) | x


def config_command(name, value):
    address = ADDRESS[name]
    width = REGISTERS[address][1]
    return (KIND_CONFIG << 62) | (address << 40) | (value & ((1 << width) - 1))


def marker_command():
    return KIND_MARKER << 62


def status_command(register, clear=False):
    return (KIND_STATUS << 62) | (int(clear) << 8) | (register & 15)


def pack_vector(x, y, z, enable=False):
    word = (x & 0x3FF) | ((y & 0x3FF) << 10) | ((z & 0x3FF) << 20)
    return word | (int(enable) << 31)


def reciprocal(direction):
    if direction == 0:
        return 0
    quotient = abs(direction)
    value = ((1 << 25) // quotient + 1) >> 1
    value = min(value, (1 << 23) - 1)
    return value if direction > 0 else -value


# volume and fill stream

class Volume:
    def __init__(self, data=None):
        self.data = bytearray(VOLUME_SIZE ** 3) if data is None else bytearray(data)
        assert len(self.data) == VOLUME_SIZE ** 3

    def voxel(self, x, y, z):
        if min(x, y, z) >= FAR_CORNER:
            x, y, z = x - FAR_CORNER, y - FAR_CORNER, z - FAR_CORNER
        if 0 <= x < VOLUME_SIZE and 0 <= y < VOLUME_SIZE and 0 <= z < VOLUME_SIZE:
            return self.data[x + VOLUME_SIZE * (y + VOLUME_SIZE * z)]
        return 0

    def neighbourhood(self, x, y, z):
        # 2x2x2 voxels, x fastest, then y, then z
        size = VOLUME_SIZE
        if min(x, y, z) >= FAR_CORNER:
            x, y, z = x - FAR_CORNER, y - FAR_CORNER, z - FAR_CORNER
        if 0 <= x < size - 1 and 0 <= y < size - 1 and 0 <= z < size - 1:
            data = self.data
            index = x + size * (y + size * z)
            plane = size * size
            return (data[index], data[index + 1], data[index + size], data[index + size + 1],
                    data[index + plane], data[index + plane + 1],
                    data[index + plane + size], data[index + plane + size + 1])
        return tuple(self.voxel(x + dx, y + dy, z + dz)
                     for dz in (0, 1) for dy in (0, 1) for dx in (0, 1))

    def set(self, x, y, z, value):
        self.data[x + VOLUME_SIZE * (y + VOLUME_SIZE * z)] = value

    @classmethod
    def read_hex(cls, path):
        lines = Path(path).read_text().split()
        return cls(int(line, 16) for line in lines)

    def hex_lines(self):
        return [f"{value:02x}" for value in self.data]


def ramp_volume(surface):
    # rises through 128 at voxel z = surface, the same in every column
    volume = Volume()
    for z in range(VOLUME_SIZE):
        value = clamp(128 + RAMP_SLOPE * (z - surface), 0, 255)
        for y in range(VOLUME_SIZE):
            for x in range(VOLUME_SIZE):
                volume.set(x, y, z, value)
    return volume


def ramp_cycle(code):
    # meta word 7: surface of frames 0 to 3 in bits [7:0], of frames 4 to 7 in bits [15:8]
    first = ramp_volume(code & 0xFF)
    second = ramp_volume((code >> 8) & 0xFF)
    return (first,) * RAMP_FRAMES + (second,) * RAMP_FRAMES


def fill_header(mask, slot, frame, brick):
    bx, by, bz = brick
    assert 0 < mask < 16 and 0 <= slot < 4 and 0 <= frame < FRAMES
    assert all(0 <= b < 32 for b in brick)
    return (mask << 60) | (slot << 58) | (frame << 50) | (bz << 10) | (by << 5) | bx


def fill_words(volume, brick):
    words = []
    for w in range(512):
        x = 2 * ((w >> 2) & 7) + (w & 1)
        y = 2 * ((w >> 5) & 7) + ((w >> 1) & 1)
        z = 8 * (w >> 8)
        word = 0
        for i in range(8):
            voxel = volume.voxel(STRIDE * brick[0] + x, STRIDE * brick[1] + y,
                                 STRIDE * brick[2] + z + i)
            word |= voxel << (8 * i)
        words.append(word)
    return words


# ray results

@dataclass
class RayResult:
    x: int
    y: int
    tag: int
    engine: int
    frame: int
    pixel: int
    hit: bool = False
    samples: int = 0
    k0: int = 0
    count: int = 0
    crossing: int = -1
    depth: int = 0xFFFF
    gradient: tuple = (0, 0, 0)
    intensity: int = 0
    start: tuple = ()
    positions: list = field(default_factory=list)
    hit_position: tuple = ()
    read_bricks: list = field(default_factory=list)
    homes: set = field(default_factory=set)
    gradient_clamped: bool = False
    reason: str = ""


class Renderer:
    def __init__(self, volume_a, volume_b=None, weight_width=6, cycle=None):
        assert 6 <= weight_width <= 10
        self.volumes = cycle or (volume_a, volume_b if volume_b is not None else volume_a)
        self.weight_width = weight_width
        self.registers = {address: 0 for address in REGISTERS}
        self.frame = 0
        self.tag = 0
        self.hit_count = 0

    # configuration

    def write(self, address, value):
        if address in REGISTERS:
            self.registers[address] = value & ((1 << REGISTERS[address][1]) - 1)

    def get(self, name):
        address = ADDRESS[name]
        _, width, is_signed = REGISTERS[address]
        value = self.registers[address]
        return signed(value, width) if is_signed else value

    def vector(self, prefix):
        return tuple(self.get(f"{prefix}_{axis}") for axis in "xyz")

    def execute(self, word):
        kind = word >> 62
        if kind == KIND_RAY:
            return self.ray(word & 0x3FF, (word >> 16) & 0x3FF)
        if kind == KIND_CONFIG:
            self.write((word >> 40) & 0xFF, word & 0xFFFFFFFF)
            return None
        if kind == KIND_MARKER:
            self.frame = (self.frame + 1) % FRAMES
            return None
        return self.status(word & 15, (word >> 8) & 1)

    def volume(self, frame):
        return self.volumes[frame % len(self.volumes)]

    def status(self, register, clear):
        # only the hit count is timing independent
        self.tag = (self.tag + 1) & 63
        if register == 3:
            return self.hit_count & 0xFFFFFFFF
        return None if register < 3 else 0

    # trilinear sample

    def sample(self, volume, position, brick):
        width = self.weight_width
        full = 1 << width
        base = []
        weight = []
        for axis in range(3):
            local = (position[axis] >> FRACTION) - STRIDE * brick[axis]
            assert 0 <= local <= BRICK_SIZE - 2, (
                f"voxel outside brick {brick}: position {position}, axis {axis}, local {local}")
            base.append(STRIDE * brick[axis] + local)
            weight.append((position[axis] >> (FRACTION - width)) & (full - 1))
        x0, y0, z0 = base
        wx, wy, wz = weight
        v = volume.neighbourhood(x0, y0, z0)

        # four x lerps, two y lerps, one z lerp
        shift = width - 4
        c00 = (v[0] * (full - wx) + v[1] * wx) >> shift
        c10 = (v[2] * (full - wx) + v[3] * wx) >> shift
        c01 = (v[4] * (full - wx) + v[5] * wx) >> shift
        c11 = (v[6] * (full - wx) + v[7] * wx) >> shift
        d0 = (c00 * (full - wy) + c10 * wy) >> width
        d1 = (c01 * (full - wy) + c11 * wy) >> width
        return (d0 * (full - wz) + d1 * wz) >> width

    # ray

    def check_preconditions(self):
        low = self.vector("bound_lo")
        high = self.vector("bound_hi")
        direction = self.vector("dir")
        for axis in range(3):
            assert 2 * ONE <= low[axis] < high[axis] <= 250 * ONE, f"bounds on axis {axis}"
            assert abs(direction[axis]) <= ONE, f"|dir| > 1.0 on axis {axis}"
        assert self.get("tile_shift") <= 5

    def ray(self, x, y, shading=True):
        self.check_preconditions()
        engine = (x >> self.get("tile_shift")) & 3
        result = RayResult(x, y, self.tag, engine, self.frame, 0)
        self.tag = (self.tag + 1) & 63
        self.trace(result)
        if result.hit and not shading:
            return result
        if result.hit:
            self.hit_count += 1
            intensity = self.shade(result.gradient)
            result.intensity = intensity
            result.pixel = (intensity << 16) | result.depth
        else:
            result.pixel = (self.get("background") << 16) | 0xFFFF
        return result

    def trace(self, result):
        origin = self.vector("origin")
        step_u = self.vector("step_u")
        step_v = self.vector("step_v")
        direction = self.vector("dir")
        recip = self.vector("recip")
        low = self.vector("bound_lo")
        high = self.vector("bound_hi")
        threshold = self.get("threshold")
        volume = self.volume(self.frame)

        # clip
        p0 = tuple(origin[a] + result.x * step_u[a] + result.y * step_v[a] for a in range(3))
        assert all(-(1 << 31) <= p < (1 << 31) for p in p0)
        t_enter = 0
        t_exit = None
        for axis in range(3):
            if direction[axis] == 0:
                if p0[axis] < low[axis] or p0[axis] > high[axis]:
                    result.reason = "outside slab"
                    return
                continue
            t1 = ((low[axis] - p0[axis]) >> 8) * recip[axis]
            t2 = ((high[axis] - p0[axis]) >> 8) * recip[axis]
            t_enter = max(t_enter, min(t1, t2))
            far = max(t1, t2)
            t_exit = far if t_exit is None else min(t_exit, far)
        k0 = (t_enter + 0xFFFF) >> FRACTION
        if t_exit is None:
            count = self.get("max_samples")
        else:
            count = min((t_exit >> FRACTION) - k0 + 1, self.get("max_samples"))
        result.k0 = k0
        if count <= 0 or (t_exit is not None and t_exit < 0) or k0 > MAX_START_INDEX:
            result.reason = "no sample"
            return
        result.count = count

        # march
        start = tuple(clamp(p0[a] + k0 * direction[a], -(1 << 25), (1 << 25) - 1)
                      for a in range(3))
        result.start = start
        previous = None
        for j in range(count):
            unclamped = [start[a] + j * direction[a] for a in range(3)]
            assert all(-(1 << 27) <= p < (1 << 27) for p in unclamped)
            position = tuple(clamp(unclamped[a], low[a], high[a]) for a in range(3))
            brick = home(position if previous is None else previous)
            result.positions.append(position)
            result.homes.add(home(position))
            if brick not in result.read_bricks:
                result.read_bricks.append(brick)
            if self.sample(volume, position, brick) >= threshold:
                result.crossing = j
                break
            previous = position
        if result.crossing < 0:
            result.samples = count
            result.reason = "no crossing"
            return

        # bisection
        j = result.crossing
        if j == 0:
            a, b, ka = position, position, k0
        else:
            a, b, ka = previous, position, k0 + j - 1
        low_count, high_count = 0, 64
        for _ in range(6):
            middle = tuple((a[axis] + b[axis]) >> 1 for axis in range(3))
            fraction = (low_count + high_count) >> 1
            if self.sample(volume, middle, brick) >= threshold:
                b, high_count = middle, fraction
            else:
                a, low_count = middle, fraction
        hit = b

        # gradient
        gradient = []
        for axis in range(3):
            plus = tuple(clamp(hit[a] + (ONE if a == axis else 0), low[a], high[a]) for a in range(3))
            minus = tuple(clamp(hit[a] - (ONE if a == axis else 0), low[a], high[a]) for a in range(3))
            if plus[axis] != hit[axis] + ONE or minus[axis] != hit[axis] - ONE:
                result.gradient_clamped = True
            gradient.append(self.sample(volume, plus, brick) - self.sample(volume, minus, brick))

        result.hit = True
        result.hit_position = hit
        result.gradient = tuple(gradient)
        result.depth = min(0xFFFF, 64 * ka + high_count)
        result.samples = j + 1 + 6 + 6
        result.reason = "hit"

    # shading

    def normal(self, gradient):
        length = sum(g * g for g in gradient)
        if length == 0:
            return vector10(self.get("view"))
        shift = 0
        while (length << (2 * shift)) < (1 << 24):
            shift += 1
        index = (length << (2 * shift)) >> 18
        assert 64 <= index <= 255
        return tuple(clamp((g * RSQ[index] * (1 << shift)) >> 17, -256, 256) for g in gradient)

    def shade(self, gradient):
        normal = self.normal(gradient)
        material = self.get("material")
        diffuse_weight = material & 0xFF
        specular_weight = material >> 8
        accumulator = 0
        for entry in range(16):
            light = self.registers[0x40 + 2 * entry]
            if not light >> 31:
                continue
            half = self.registers[0x41 + 2 * entry]
            diffuse = clamp(sum(n * l for n, l in zip(normal, vector10(light))) >> 8, 0, 256)
            specular = clamp(sum(n * h for n, h in zip(normal, vector10(half))) >> 8, 0, 256)
            power2 = (specular * specular) >> 8
            power4 = (power2 * power2) >> 8
            accumulator += diffuse_weight * diffuse + specular_weight * power4
        return min(0xFFFF, self.get("ambient") + (accumulator >> 4))


# case replay

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def replay(case_folder, weight_width=None):
    folder = Path(case_folder)
    meta = read_hex(folder / "meta.hex")
    volume_a = Volume.read_hex(folder.parent / "volume_a.hex")
    volume_b = Volume.read_hex(folder.parent / "volume_b.hex")
    cycle = ramp_cycle(meta[7]) if meta[7] else None
    renderer = Renderer(volume_a, volume_b, weight_width or meta[6], cycle)
    results = []
    for word in read_hex(folder / "commands.hex"):
        result = renderer.execute(word)
        if result is not None:
            results.append(result)
    return meta, results


def main(arguments):
    failures = 0
    if not arguments:
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        arguments = sorted(str(path.parent) for path in cases.glob("*/meta.hex"))
    for case_folder in arguments:
        folder = Path(case_folder)
        meta, results = replay(folder)
        pixels = read_hex(folder / "pixels.hex")
        samples = read_hex(folder / "samples.hex")
        wrong = sum(1 for r, p, s in zip(results, pixels, samples)
                    if r.pixel != p or r.samples != s)
        wrong += abs(len(results) - len(pixels))
        total = sum(r.samples for r in results)
        hits = sum(r.hit for r in results)
        if total != meta[3] or hits != meta[4] or len(results) != meta[1]:
            wrong += 1
        print(f"{folder.name}: {len(results)} rays, {hits} hits, {total} samples, "
              f"{wrong} mismatches")
        failures += wrong
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
