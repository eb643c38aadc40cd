#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Testbench vector files from the reference model
# ============================================================================
"""Write the $readmemh vector files of yuv_sampler_tb to tests/cases/bench.

Each line is one record: a payload, an underscore and a record kind byte.
Usage: python3 tb/make_vectors.py [--out DIRECTORY]
"""

from __future__ import annotations

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import yuv_model as ym  # noqa: E402

# ----------------------------------------------------------------------------
# Record format
# ----------------------------------------------------------------------------

LANES = 2

RECORD_CONFIG = 0x01
RECORD_PIXEL = 0x02
RECORD_RESULT = 0x03
RECORD_REQUEST = 0x04
RECORD_GROUP = 0x05
RECORD_MOVED = 0x06
RECORD_END = 0xFF

# Hex digits of each record's payload
DIGITS = {
    RECORD_CONFIG: 14,
    RECORD_PIXEL: 128,
    RECORD_RESULT: 44,
    RECORD_REQUEST: 18,
    RECORD_GROUP: 6,
    RECORD_MOVED: 40,
    RECORD_END: 1,
}

SPECIAL_FP32 = (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000,
                0xFF800000, 0x7FC00000, 0x7F7FFFFF, 0x3F800000, 0x0DA24260)


class VectorSet:
    """Configurations and pixel groups of one bench run, with expected values."""

    def __init__(self, name: str, seed: int):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = []
        self.lines = []
        self.lane = 0
        self.tag = 0
        self.pixels = 0

    def record(self, kind: int, payload: int):
        self.lines.append(f"{payload:0{DIGITS[kind]}x}_{kind:02x}")

    def next_tag(self) -> int:
        self.tag = (self.tag + 0x1B3) & 0x7FFF
        return self.tag

    def add_config(self, config: ym.Config) -> int:
        index = len(self.configs)
        self.configs.append(config)
        for address, data in config.ring_writes():
            self.record(RECORD_CONFIG, (index << 48) | ym.ring_packet(0, address, data))
        return index

    def beat(self, pixel0, pixel1, noise: bool = True):
        """(pixels, word) of one request beat. Invalid lanes and reserved bits
        carry random bits when noise is set."""
        pixels = [pixel0, pixel1]
        word = 0
        for p, pixel in enumerate(pixels):
            if pixel is None or not pixel.valid:
                lane = self.rng.getrandbits(256) & ~(1 << 196) if noise else 0
            else:
                lane = pixel.pack()
                if noise:
                    lane |= self.rng.getrandbits(44) << 212
            word |= lane << (256 * p)
        return pixels, word

    def add_group(self, config_index: int, beats, fresh: bool = False, moved_index=None):
        """One group of beats. The lane pointer starts at 0 after a core reset
        (fresh) and otherwise carries on from the previous group. With
        moved_index, every result is also given under that configuration, for
        beats accepted after a configuration move; the two must ask for the
        same texels."""
        if fresh:
            self.lane = 0
        config = self.configs[config_index]
        moved = None if moved_index is None else self.configs[moved_index]
        moved_field = 0 if moved_index is None else moved_index + 1
        self.record(RECORD_GROUP, (moved_field << 16) | (self.lane << 8) | config_index)
        results = []
        requests = []

        for pixels, word in beats:
            self.record(RECORD_PIXEL, word)
            valid = [pixel is not None and pixel.valid for pixel in pixels]
            both = all(valid)
            entries = [None, None]
            moved_entries = [None, None]
            probe_count = 0
            for position, pixel in enumerate(pixels):
                if not valid[position]:
                    continue
                sample = ym.sample(config, pixel, position, both)
                lane = self.lane
                self.lane = (self.lane + 1) % LANES
                for probe in sample.probes:
                    level, x0, y0 = probe.luma
                    requests.append(ym.pack_request_slot(level, x0, y0, pixel.descriptor,
                                                         ym.PLANE_LUMA, lane))
                    if probe.chroma is not None:
                        level, x0, y0 = probe.chroma
                        requests.append(ym.pack_request_slot(level, x0, y0, pixel.descriptor,
                                                             ym.PLANE_CHROMA, lane))
                entries[position] = (sample.rgba, pixel.tag)
                if moved is not None:
                    moved_sample = ym.sample(moved, pixel, position, both)
                    assert moved_sample.probes == sample.probes, "moved configuration changes texels"
                    moved_entries[position] = (moved_sample.rgba, pixel.tag)
                probe_count += len(sample.probes)
                self.pixels += 1
            if any(valid):
                results.append(((probe_count << 160) | ym.pack_result_beat(*entries),
                                ym.pack_result_beat(*moved_entries)))

        for result, moved_result in results:
            self.record(RECORD_RESULT, result)
            if moved is not None:
                self.record(RECORD_MOVED, moved_result)
        for request in requests:
            self.record(RECORD_REQUEST, (config_index << 64) | request)

    def write(self, folder: Path):
        self.record(RECORD_END, 0)
        path = folder / f"{self.name}.hex"
        header = f"// generated by tb/make_vectors.py: {self.name}, {self.pixels} pixels"
        path.write_text("\n".join([header] + self.lines) + "\n")
        return path


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

D = ym.Descriptor


def base_descriptors():
    return [D(10, 10, 4, False), D(9, 11, 3, True), D(12, 12, 12, False), D(8, 8, 0, True),
            D(11, 9, 5, True), D(10, 7, 2, False), D(7, 10, 6, True), D(6, 6, 6, False)]


def base_config(**changes) -> ym.Config:
    changes.setdefault("descriptors", base_descriptors())
    changes.setdefault("alpha", 0x3C00)
    return ym.Config.bt709_limited(**changes)


def alternate_config() -> ym.Config:
    """Differs from base_config in alpha, one coefficient and the luma offset."""
    config = base_config(alpha=0x3800, y_offset=48)
    config.coeff[0] -= 57
    return config


def random_config(rng: random.Random) -> ym.Config:
    descriptors = []
    for _ in range(8):
        descriptors.append(D(rng.randint(1, 12), rng.randint(1, 12), rng.randint(0, 12),
                             rng.random() < 0.5))
    config = ym.Config.bt709_limited(
        descriptors=descriptors,
        y_offset=rng.randint(0, 128),
        c_offset=rng.randint(448, 576),
        alpha=rng.getrandbits(16),
        aniso_limit=rng.randint(0, 31),
        lod_bias=rng.randint(-48, 48),
        lod_min=rng.randint(0, 0x30),
        lod_max=rng.randint(0x40, 0xFF),
    )
    config.coeff = [max(-8192, min(8191, c + rng.randint(-400, 400))) for c in config.coeff]
    return config


# ----------------------------------------------------------------------------
# Pixels
# ----------------------------------------------------------------------------


def jacobian_pixel(rng, config, descriptor, major, minor, angle, two_levels, tag,
                   u=None, v=None) -> ym.Pixel:
    """Pixel whose footprint axes are major and minor luma texels long, the
    major axis at angle; a or b is the major vector at random."""
    desc = config.descriptors[descriptor]
    width, height = 1 << desc.lw, 1 << desc.lh
    cos, sin = math.cos(angle), math.sin(angle)
    major_vector = (major * cos / width, major * sin / height)
    minor_vector = (-minor * sin / width, minor * cos / height)
    a, b = (major_vector, minor_vector) if rng.random() < 0.5 else (minor_vector, major_vector)
    return ym.Pixel(u=rng.random() if u is None else u, v=rng.random() if v is None else v,
                    dudx=a[0], dvdx=a[1], dudy=b[0], dvdy=b[1], descriptor=descriptor,
                    two_levels=two_levels, tag=tag)


def aniso_pixel(vectors: VectorSet, config) -> ym.Pixel:
    """4:1 bilinear pixel at LOD 0 along one texture axis: 4 luma and 2 chroma
    probes."""
    rng = vectors.rng
    angle = rng.choice((0.0, 0.5, 1.0, 1.5)) * math.pi
    pixel = jacobian_pixel(rng, config, rng.randrange(8), 4.0, 1.0, angle, False,
                           vectors.next_tag())
    record = ym.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (4, 2), record
    assert (record.luma.level, record.chroma.level) == (0, 0), record
    return pixel


def iso_pixel(vectors: VectorSet, config, descriptor: int, x: int, y: int) -> ym.Pixel:
    desc = config.descriptors[descriptor]
    width, height = 1 << desc.lw, 1 << desc.lh
    pixel = ym.Pixel(u=(x + 0.5) / width, v=(y + 0.5) / height, dudx=1.0 / width,
                     dvdy=1.0 / height, descriptor=descriptor, tag=vectors.next_tag())
    record = ym.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (1, 1), record
    return pixel


def random_pixel(vectors: VectorSet, config, two_level_share: float = 0.5,
                 special_share: float = 0.0, max_ratio_log: float = 5.0) -> ym.Pixel:
    """Pixel of random size, shape, position and descriptor, some with special
    FP32 values."""
    rng = vectors.rng
    minor = 2.0 ** rng.uniform(-3.0, 13.0)
    major = minor * 2.0 ** rng.uniform(0.0, max_ratio_log)
    pixel = jacobian_pixel(rng, config, rng.randrange(8), major, minor,
                           rng.uniform(0.0, 2.0 * math.pi), rng.random() < two_level_share,
                           vectors.next_tag(), u=rng.uniform(-0.3, 1.3), v=rng.uniform(-0.3, 1.3))
    if rng.random() < special_share:
        setattr(pixel, rng.choice(ym.FP32_FIELDS), rng.choice(SPECIAL_FP32))
    return pixel


def random_beats(vectors: VectorSet, config, count: int, **options):
    """Beats with two, one or no valid pixels."""
    beats = []
    for _ in range(count):
        draw = vectors.rng.random()
        if draw < 0.08:
            beats.append(vectors.beat(None, None))
        elif draw < 0.28:
            pixel = random_pixel(vectors, config, **options)
            pair = (pixel, None) if vectors.rng.random() < 0.5 else (None, pixel)
            beats.append(vectors.beat(*pair))
        else:
            beats.append(vectors.beat(random_pixel(vectors, config, **options),
                                      random_pixel(vectors, config, **options)))
    return beats


def aniso_beats(vectors: VectorSet, config, count: int, noise: bool = True):
    return [vectors.beat(aniso_pixel(vectors, config), aniso_pixel(vectors, config), noise)
            for _ in range(count)]


def iso_pair_beats(vectors: VectorSet, config, count: int):
    """Beats of two isotropic pixels side by side."""
    beats = []
    for _ in range(count):
        x = vectors.rng.randrange(0, 1000, 2)
        y = vectors.rng.randrange(0, 1000)
        beats.append(vectors.beat(iso_pixel(vectors, config, 0, x, y),
                                  iso_pixel(vectors, config, 0, x + 1, y)))
    return beats


# ----------------------------------------------------------------------------
# Vector sets, one per run
# ----------------------------------------------------------------------------


def workload_full():
    vectors = VectorSet("workload_full", 1)
    config = base_config()
    vectors.add_group(vectors.add_config(config), aniso_beats(vectors, config, 240, noise=False))
    return vectors


def iso_quads():
    """2x2 quads of isotropic pixels, two beats each, walking across a tile."""
    vectors = VectorSet("iso_quads", 2)
    config = base_config()
    beats = []
    for quad in range(240):
        descriptor = quad // 40
        x = 2 * (quad % 20) + 100
        y = 2 * (quad // 20) + 60
        for row in (0, 1):
            beats.append(vectors.beat(iso_pixel(vectors, config, descriptor, x, y + row),
                                      iso_pixel(vectors, config, descriptor, x + 1, y + row),
                                      noise=False))
    vectors.add_group(vectors.add_config(config), beats)
    return vectors


def partial_load():
    """One 4:1 pixel per beat, alternating between the two beat positions."""
    vectors = VectorSet("partial_load", 3)
    config = base_config()
    beats = []
    for k in range(160):
        pixel = aniso_pixel(vectors, config)
        beats.append(vectors.beat(pixel, None, False) if k % 2 == 0
                     else vectors.beat(None, pixel, False))
    vectors.add_group(vectors.add_config(config), beats)
    return vectors


def idle():
    vectors = VectorSet("idle", 4)
    vectors.add_config(base_config())
    return vectors


def random_traffic():
    vectors = VectorSet("random_traffic", 5)
    first = random_config(vectors.rng)
    second = random_config(vectors.rng)
    first_index = vectors.add_config(first)
    second_index = vectors.add_config(second)
    vectors.add_group(first_index, random_beats(vectors, first, 200, special_share=0.05))
    vectors.add_group(second_index, random_beats(vectors, second, 60, special_share=0.05))
    return vectors


def pass_through():
    vectors = VectorSet("pass_through", 6)
    config = base_config()
    index = vectors.add_config(config)
    vectors.add_group(index, random_beats(vectors, config, 20, two_level_share=0.3))
    vectors.add_group(index, random_beats(vectors, config, 20, two_level_share=0.3), fresh=True)
    return vectors


def levels_depths():
    """8- and 10-bit surfaces, up to 16 probes on two levels, and the LOD
    clamps of bias, lod_min, lod_max and last_level."""
    vectors = VectorSet("levels_depths", 7)
    descriptors = [D(12, 12, 12, True), D(12, 9, 7, False), D(1, 1, 0, True), D(5, 12, 12, False),
                   D(11, 11, 3, True), D(9, 9, 9, False), D(3, 8, 2, True), D(10, 10, 10, False)]
    configs = [
        base_config(descriptors=descriptors, aniso_limit=16, lod_bias=24),
        base_config(descriptors=descriptors, aniso_limit=8, lod_bias=-32, lod_min=0x18,
                    lod_max=0x68, alpha=0x3A00),
        base_config(descriptors=descriptors, aniso_limit=20, lod_bias=0x7F, lod_max=0x14,
                    alpha=0x0001),
        base_config(descriptors=descriptors, aniso_limit=1, lod_bias=-128, lod_min=0xF0,
                    alpha=0xBC00),
    ]
    for config in configs:
        index = vectors.add_config(config)
        beats = []
        for k in range(30):
            # Long footprints fill all 16 probes on two levels
            if k % 3 == 0:
                rng = vectors.rng
                pixel = jacobian_pixel(rng, config, rng.randrange(8), 2.0 ** rng.uniform(6, 9),
                                       2.0 ** rng.uniform(0, 2), rng.uniform(0, 2 * math.pi),
                                       True, vectors.next_tag())
                beats.append(vectors.beat(pixel, random_pixel(vectors, config, 0.8)))
            else:
                beats.append(vectors.beat(random_pixel(vectors, config, 0.8),
                                          random_pixel(vectors, config, 0.8)))
        vectors.add_group(index, beats)

    # Infinite Jacobian terms saturate; a NaN term reads as zero
    index = vectors.add_config(configs[0])
    beats = []
    for field in ("dudx", "dvdx", "dudy", "dvdy"):
        for value in (0x7F800000, 0xFF800000, 0x7FC00000):
            pixels = [random_pixel(vectors, configs[0], 0.5), random_pixel(vectors, configs[0], 0.5)]
            for pixel in pixels:
                setattr(pixel, field, value)
            beats.append(vectors.beat(pixels[0], pixels[1]))
    vectors.add_group(index, beats)
    return vectors


def reset_alone():
    vectors = VectorSet("reset_alone", 8)
    first = base_config()
    second = random_config(vectors.rng)
    first_index = vectors.add_config(first)
    second_index = vectors.add_config(second)
    vectors.add_group(first_index, aniso_beats(vectors, first, 40)
                      + random_beats(vectors, first, 40, two_level_share=0.3), fresh=True)
    vectors.add_group(first_index, aniso_beats(vectors, first, 30)
                      + random_beats(vectors, first, 40, two_level_share=0.3), fresh=True)
    vectors.add_group(second_index, random_beats(vectors, second, 24))
    return vectors


def reset_min():
    """Two configurations used in turn, one small group per reset step, then
    two groups cut by resets, each followed by a fresh one."""
    vectors = VectorSet("reset_min", 9)
    configs = [base_config(), alternate_config()]
    indices = [vectors.add_config(config) for config in configs]
    vectors.add_group(indices[0], iso_pair_beats(vectors, configs[0], 1))
    steps = 3 * 26
    for step in range(1, steps + 1):
        vectors.add_group(indices[step % 2], iso_pair_beats(vectors, configs[step % 2], 1))
    last = steps % 2
    for _ in range(2):
        vectors.add_group(indices[last], aniso_beats(vectors, configs[last], 16))
        vectors.add_group(indices[last], iso_pair_beats(vectors, configs[last], 2), fresh=True)
    return vectors


def commit_in_flight():
    vectors = VectorSet("commit_in_flight", 10)
    first = base_config()
    second = base_config(descriptors=[D(9, 9, 9, True)] + base_descriptors()[1:6]
                         + [D(12, 5, 5, False), D(4, 4, 4, True)],
                         alpha=0x4000, lod_bias=-16)
    second.coeff[4] += 100
    first_index = vectors.add_config(first)
    second_index = vectors.add_config(second)
    vectors.add_group(first_index, aniso_beats(vectors, first, 30)
                      + random_beats(vectors, first, 30, two_level_share=0.6))
    vectors.add_group(second_index, random_beats(vectors, second, 30, two_level_share=0.6))
    vectors.add_group(second_index, random_beats(vectors, second, 10))

    # Same texels, other colours: the group straddles a streaming commit
    third = base_config(descriptors=second.descriptors, alpha=0x3555, lod_bias=-16,
                        y_offset=16, c_offset=500)
    third.coeff = [c + 37 * (k % 3) - 20 for k, c in enumerate(second.coeff)]
    third_index = vectors.add_config(third)
    vectors.add_group(second_index, iso_pair_beats(vectors, second, 60), moved_index=third_index)
    vectors.add_group(third_index, iso_pair_beats(vectors, third, 6))
    return vectors


def commit_race():
    """One beat per commit, the two configurations in turn; each beat is
    checked against the configuration before or after its commit."""
    vectors = VectorSet("commit_race", 11)
    configs = [base_config(), alternate_config()]
    indices = [vectors.add_config(config) for config in configs]
    vectors.add_group(indices[0], iso_pair_beats(vectors, configs[0], 1))
    for step in range(1, 49):
        old, new = indices[(step - 1) % 2], indices[step % 2]
        vectors.add_group(old, iso_pair_beats(vectors, configs[old], 1), moved_index=new)
    return vectors


def colour_variant(rng: random.Random, alpha: int) -> ym.Config:
    """base_config with other offsets, coefficients and alpha, so it asks
    for the same texels."""
    config = base_config(alpha=alpha, y_offset=rng.randint(16, 112),
                         c_offset=rng.randint(472, 552))
    config.coeff = [c + rng.randint(-300, 300) for c in config.coeff]
    return config


def commit_overwrite():
    """Old pixels held in the block, then three commits in a row. Only the
    last set may reach the pixels offered after them."""
    vectors = VectorSet("commit_overwrite", 12)
    before = base_config()
    sets = [random_config(vectors.rng) for _ in range(3)]
    for config, alpha in zip(sets, (0x3A00, 0x3600, 0x3D00)):
        config.alpha = alpha
    before_index = vectors.add_config(before)
    last_index = [vectors.add_config(config) for config in sets][-1]
    vectors.add_group(before_index, aniso_beats(vectors, before, 12)
                      + random_beats(vectors, before, 4, two_level_share=0.3))
    vectors.add_group(last_index, random_beats(vectors, sets[-1], 12))
    return vectors


def ring_reset_commit():
    """Per step: old pixels held, a check group that may come out under the
    first or the second of two commits, and a group after a fresh commit."""
    vectors = VectorSet("ring_reset_commit", 13)
    rng = vectors.rng
    configs = [base_config()] + [colour_variant(rng, alpha) for alpha in (0x3800, 0x3A00, 0x3555)]
    before, first, second, after = [vectors.add_config(config) for config in configs]
    held = before
    for _ in range(20):
        vectors.add_group(held, aniso_beats(vectors, configs[held], 6))
        vectors.add_group(first, iso_pair_beats(vectors, configs[first], 3), moved_index=second)
        vectors.add_group(after, iso_pair_beats(vectors, configs[after], 2))
        held = after
    return vectors


def core_reset_config():
    """A beat offered from power-on, a group cut by a core reset, and a beat
    offered from the end of that reset, each before any commit."""
    vectors = VectorSet("core_reset_config", 14)
    before = base_config()
    after = random_config(vectors.rng)
    before_index = vectors.add_config(before)
    after_index = vectors.add_config(after)
    vectors.add_group(before_index, iso_pair_beats(vectors, before, 1), fresh=True)
    vectors.add_group(before_index, aniso_beats(vectors, before, 20)
                      + random_beats(vectors, before, 10, two_level_share=0.3))
    vectors.add_group(after_index, random_beats(vectors, after, 2), fresh=True)
    return vectors


SETS = (workload_full, iso_quads, partial_load, idle, random_traffic, pass_through,
        levels_depths, reset_alone, reset_min, commit_in_flight, commit_race,
        commit_overwrite, ring_reset_commit, core_reset_config)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "bench")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for make in SETS:
        vectors = make()
        path = vectors.write(args.out)
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
              f"{len(vectors.lines)} records, {vectors.pixels} pixels")


if __name__ == "__main__":
    main()
