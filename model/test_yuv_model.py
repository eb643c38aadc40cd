# ============================================================================
# test_yuv_model.py
# Hand-checked cases for the reference model
# ============================================================================

import json
import random
import struct
from pathlib import Path

import pytest

import yuv_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"


def scalar_cases(group):
    with open(CASES / "scalar_cases.json") as handle:
        return json.load(handle)[group]


def surface(lw=8, lh=8, last_level=8, depth10=True, **kwargs):
    config = m.Config.bt709_limited(**kwargs)
    config.descriptors[0] = m.Descriptor(lw=lw, lh=lh, last_level=last_level,
                                         depth10=depth10)
    return config


def constant_texture(y, cb, cr):
    values = {m.COMP_Y: y, m.COMP_CB: cb, m.COMP_CR: cr}

    def texture(descriptor, component, level, x0, y0):
        t = values[component]
        return m.pack_quad(t, t, t, t)
    return texture


def signed24(value):
    return m.signed(value, 24)


# ----------------------------------------------------------------------------
# Scalar arithmetic
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("case", scalar_cases("fixed"))
def test_fixed(case):
    if "bits" in case:
        bits = int(case["bits"], 16)
    else:
        bits = m.f32_bits(case["value"])
    assert m.fixed(bits, case["scale"], case["frac"], case["width"]) == case["expect"]


@pytest.mark.parametrize("case", scalar_cases("log8"))
def test_log8(case):
    assert m.log8(case["v"]) == case["expect"]


@pytest.mark.parametrize("case", scalar_cases("fp16"))
def test_fp16_cases(case):
    assert m.fp16(case["x"]) == int(case["expect"], 16)


def test_fp16_matches_struct_rounding():
    # struct packs half precision with round to nearest even
    rng = random.Random(7)
    values = list(range(0, 5000)) + [rng.randrange(0, 1 << 24) for _ in range(20000)]
    for x in values:
        expect = struct.unpack("<H", struct.pack("<e", x / (1 << 24)))[0]
        assert m.fp16(x) == expect, x


def test_fp16_rejects_out_of_range():
    with pytest.raises(ValueError):
        m.fp16((1 << 24) + 1)


def test_octagon():
    assert m.octagon(256, 0) == 256
    assert m.octagon(0, 256) == 256
    assert m.octagon(256, 256) == 256 + 64 + 32
    assert m.octagon(100, 7) == 100 + 1 + 0


def test_f32_round_trip():
    assert m.f32_bits(1.0) == 0x3F800000
    assert m.f32_value(0xC0000000) == -2.0
    assert m.Pixel(u=0x3F800000).u == m.Pixel(u=1.0).u


# ----------------------------------------------------------------------------
# Probe counts and levels
# ----------------------------------------------------------------------------


def test_aniso_4to1_lod0():
    config = surface()
    pixel = m.Pixel(u=0.3, v=0.6, dudx=4 / 256, dvdx=0.0, dudy=0.0,
                    dvdy=1 / 256, tag=5)
    record = m.footprint(config, pixel)

    assert (record.luma.count, record.chroma.count) == (4, 2)
    assert (record.luma.level, record.luma.level2) == (0, 0)
    assert (record.chroma.level, record.chroma.level2) == (0, 0)

    # u = 0.3 at 256 texels is 78643 in S13.10, delta 2 texels / 4 = 512
    assert record.luma.step_s == 1024
    assert record.luma.start_s == 78643 - 3 * 512
    assert record.luma.step_t == 0
    assert record.chroma.step_s == 1024
    assert record.chroma.start_s == 39321 - 512

    probe_list = m.probes(config, record)
    assert len(probe_list) == 4
    assert [p.luma for p in probe_list] == [(0, 74, 153), (0, 75, 153),
                                           (0, 76, 153), (0, 77, 153)]
    assert [p.chroma for p in probe_list] == [(0, 37, 76), None,
                                             (0, 38, 76), None]
    assert [p.context.new_chroma for p in probe_list] == [True, False, True, False]
    assert [p.context.first for p in probe_list] == [True, False, False, False]
    assert [p.context.last for p in probe_list] == [False, False, False, True]
    assert probe_list[1].context.fx_c == 0 and probe_list[1].context.fy_c == 0

    # 75.3 - 0.5 = 74.8 texels, fraction 0.8 of 256 truncated
    assert probe_list[0].context.fx_l == (77107 - 512 - 74 * 1024) >> 2 == 204


def test_isotropic_one_probe():
    config = surface()
    pixel = m.Pixel(u=0.5, v=0.5, dudx=1 / 256, dvdy=1 / 256)
    record = m.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (1, 1)
    assert record.luma.level == 0 and record.chroma.level == 0
    probe_list = m.probes(config, record)
    assert len(probe_list) == 1
    probe = probe_list[0]
    assert probe.luma == (0, 127, 127)
    assert probe.chroma == (0, 63, 63)
    assert probe.context.first and probe.context.last and probe.context.new_chroma
    assert (probe.context.fx_l, probe.context.fx_c) == (128, 128)


def test_isotropic_minified_levels():
    config = surface()
    pixel = m.Pixel(u=0.5, v=0.5, dudx=4 / 256, dvdy=4 / 256)
    record = m.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (1, 1)
    assert record.luma.level == 2
    assert record.chroma.level == 1
    assert m.probes(config, record)[0].luma == (2, 31, 31)


def test_probe_cap_sixteen():
    config = surface(lw=12, lh=12, last_level=12)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=64 / 4096, dvdy=1 / 4096)
    record = m.footprint(config, pixel)
    assert record.luma.count == 16
    assert len(m.probes(config, record)) == 16
    # log2(64) - log2(16) = 2
    assert record.luma.level == 2


@pytest.mark.parametrize("limit, count", [(0, 1), (1, 1), (2, 2), (4, 4),
                                          (16, 8), (31, 8)])
def test_aniso_limit_clamp(limit, count):
    config = surface(aniso_limit=limit)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=8 / 256, dvdy=1 / 256)
    record = m.footprint(config, pixel)
    assert record.luma.count == count
    assert m.aniso_clamp(limit) == min(max(limit, 1), 16)


def test_aniso_limit_raises_lod():
    config = surface(aniso_limit=4)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=8 / 256, dvdy=1 / 256)
    record = m.footprint(config, pixel)
    # lod = 3.0 - log2(4) = 1.0
    assert record.trace["luma"]["lod"] == 256
    assert record.luma.level == 1
    assert record.luma.step_s == 1024


def test_sixteen_probe_boundary():
    # log8(3840) = 992 and log8(3584) = 960 sit below their table entries
    assert m.probe_count(16 * 256, 256, 16)[0] == 16
    assert m.probe_count(32 * 256, 256, 16)[0] == 16
    assert m.probe_count(15 * 256, 256, 16)[0] == 15
    assert m.probe_count(14 * 256, 256, 16)[0] == 14
    assert m.probe_count(4 * 256, 256, 16)[0] == 4
    assert m.probe_count(4 * 256 + 1, 256, 16)[0] == 4
    assert m.probe_count(4 * 256 + 4, 256, 16)[0] == 5
    assert m.probe_count(0, 0, 16)[0] == 1


# ----------------------------------------------------------------------------
# LOD clamps
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("bias, lod", [(0x10, 256 + 256), (0xF8, 256 - 128),
                                       (0x80, 0), (0x7F, 8 * 256)])
def test_lod_bias(bias, lod):
    config = surface(lod_bias=bias)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=2 / 256, dvdy=2 / 256)
    record = m.footprint(config, pixel)
    assert record.trace["luma"]["lod"] == lod


def test_lod_bias_signed_value():
    config = surface(lod_bias=-8)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=2 / 256, dvdy=2 / 256)
    assert m.footprint(config, pixel).trace["luma"]["lod"] == 128
    assert config.ring_writes()[-1][1] == 0xFF00F810


def test_lod_min_max():
    pixel = m.Pixel(u=0.5, v=0.5, dudx=2 / 256, dvdy=2 / 256)
    record = m.footprint(surface(lod_min=0x28), pixel)
    assert record.trace["luma"]["lod"] == 2 * 256 + 128
    assert record.luma.level == 3

    pixel = m.Pixel(u=0.5, v=0.5, dudx=32 / 256, dvdy=32 / 256)
    record = m.footprint(surface(lod_max=0x18), pixel)
    assert record.trace["luma"]["lod"] == 256 + 128
    assert record.luma.level == 2
    assert record.chroma.level == 2


def test_last_level_clamp():
    pixel = m.Pixel(u=0.5, v=0.5, dudx=32 / 256, dvdy=32 / 256)
    record = m.footprint(surface(last_level=2), pixel)
    assert record.trace["luma"]["lod"] == 512
    assert record.luma.level == 2 and record.luma.level2 == 2
    assert record.chroma.level == 2

    pixel.two_levels = True
    record = m.footprint(surface(last_level=2), pixel)
    assert (record.luma.level, record.luma.level2, record.level_frac) == (2, 2, 0)


def test_single_level_rounds_to_nearest():
    pixel = m.Pixel(u=0.5, v=0.5, dudx=1.5 / 256, dvdy=1.5 / 256)
    record = m.footprint(surface(), pixel)
    # log8(384) = 128, rounds up to level 1
    assert record.trace["luma"]["lod"] == 128
    assert record.luma.level == 1


# ----------------------------------------------------------------------------
# Two levels
# ----------------------------------------------------------------------------


def test_two_level_weights():
    config = surface()
    # 2.5 texels per pixel: log8(640) = 256 + 64
    pixel = m.Pixel(u=0.4, v=0.7, dudx=10 / 256, dvdx=0.0, dudy=0.0,
                    dvdy=2.5 / 256, two_levels=True)
    record = m.footprint(config, pixel)
    assert record.luma.count == 4
    assert (record.luma.level, record.luma.level2) == (1, 2)
    assert record.level_frac == 64

    probe_list = m.probes(config, record)
    count = record.luma.count
    assert len(probe_list) == 2 * count
    weights = [p.context.weight for p in probe_list]
    assert weights == [192] * count + [64] * count
    for i in range(count):
        assert weights[i] + weights[count + i] == 256
    assert [p.context.first for p in probe_list].count(True) == 1
    assert probe_list[0].context.first
    assert [p.context.last for p in probe_list].count(True) == 1
    assert probe_list[-1].context.last
    assert probe_list[count].context.new_chroma

    # second pass is the first pass position shifted one level
    for i in range(count):
        position = signed24(record.luma.start_s + i * record.luma.step_s) >> 1
        assert probe_list[count + i].luma == (2, (position - 512) >> 10,
                                               probe_list[count + i].luma[2])


def test_two_level_normalizes_to_constant():
    config = surface()
    pixel = m.Pixel(u=0.4, v=0.7, dudx=10 / 256, dvdy=2.5 / 256,
                    two_levels=True)
    result = m.sample(config, pixel, texture=constant_texture(940, 512, 512))
    assert result.wsum == 4 * 256
    assert result.rgba == (0x3C00, 0x3C00, 0x3C00, 0x3C00)


# ----------------------------------------------------------------------------
# Chroma merge
# ----------------------------------------------------------------------------


def test_chroma_merge_at_coarse_level():
    # lod_min 2.0 keeps the 4:1 footprint at level 2, a quarter texel apart
    config = surface(lod_min=0x20)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=4 / 256, dvdy=1 / 256)
    record = m.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (4, 2)
    assert record.luma.level == 2 and record.chroma.level == 2
    probe_list = m.probes(config, record)
    assert [p.context.new_chroma for p in probe_list] == [True, False, False, False]
    # chroma at 15.875 and 16.125 texels share the quad at x = 15
    assert signed24(record.chroma.start_s) == 16256
    assert probe_list[0].chroma == (2, 15, 15)
    assert probe_list[2].chroma is None
    assert probe_list[2].context.fx_c == 0


def test_merged_probe_keeps_previous_chroma():
    config = surface(lod_min=0x20)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=4 / 256, dvdy=1 / 256)
    result = m.sample(config, pixel)
    first = result.trace[0]
    for step in result.trace[1:]:
        assert (step.cb, step.cr) == (first.cb, first.cr)


# ----------------------------------------------------------------------------
# Filter and convert
# ----------------------------------------------------------------------------


def test_expand_8bit():
    assert m.expand(0xFF, False) == 0x3FF
    assert m.expand(0x80, False) == 0x202
    assert m.expand(0x00, False) == 0
    assert m.expand(0x3FF, True) == 0x3FF


def test_bilinear():
    quad = m.pack_quad(100, 200, 300, 400)
    assert m.bilinear(quad, 0, 0, True) == 400
    assert m.bilinear(quad, 128, 0, True) == 600
    assert m.bilinear(quad, 128, 128, True) == 1000
    assert m.bilinear(quad, 255, 255, True) == (
        (100 * 1 + 200 * 255) * 1 + (300 * 1 + 400 * 255) * 255) >> 14
    assert m.bilinear(m.pack_quad(255, 255, 255, 255), 77, 200, False) == 4092


def test_bt709_coefficients():
    config = m.Config.bt709_limited()
    assert config.coeff == [1197, 0, 1843, 1197, -219, -548, 1197, 2172, 0]
    assert (config.y_offset, config.c_offset, config.alpha) == (64, 512, 0x3C00)


def test_convert_grey_and_colour():
    config = m.Config.bt709_limited()
    assert m.convert(config, 4 * 502, 4 * 512, 4 * 512) == (2048, 2048, 2048)
    assert m.convert(config, 4 * 940, 4 * 512, 4 * 512) == (4096, 4096, 4096)
    assert m.convert(config, 4 * 64, 4 * 512, 4 * 512) == (0, 0, 0)
    # R = (1197 * 1752 + 1843 * 896 + 512) >> 10, G = (1197 * 1752 - 548 * 896 + 512) >> 10
    assert m.convert(config, 4 * 502, 4 * 512, 4 * 736) == (3661, 1568, 2048)
    assert m.convert(config, 4 * 1023, 4 * 512, 4 * 512) == (4096, 4096, 4096)
    assert m.convert(config, 4 * 502, 4 * 512, 4 * 64)[0] == 0


def test_constant_quad_10bit():
    config = surface()
    pixel = m.Pixel(u=0.3, v=0.6, dudx=4 / 256, dvdy=1 / 256)
    result = m.sample(config, pixel, texture=constant_texture(502, 512, 736))
    assert [(t.y, t.cb, t.cr) for t in result.trace] == [(2008, 2048, 2944)] * 4
    # 3661 / 4096 is a tie between two FP16 values and rounds to even
    assert result.rgba == (0x3B26, m.fp16(1568 << 12), 0x3800, 0x3C00)
    assert m.f16_value(result.rgba[2]) == 0.5


def test_constant_quad_8bit():
    config = surface(depth10=False)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=1 / 256, dvdy=1 / 256)
    # 8-bit 128 expands to 514, Y 10.2 = 2056
    result = m.sample(config, pixel, texture=constant_texture(128, 128, 128))
    step = result.trace[0]
    assert (step.y, step.cb, step.cr) == (2056, 2056, 2056)
    dy = 2056 - 256
    red = (1197 * dy + 1843 * 8 + 512) >> 10
    green = (1197 * dy - 219 * 8 - 548 * 8 + 512) >> 10
    blue = (1197 * dy + 2172 * 8 + 512) >> 10
    assert step.rgb == (red, green, blue)
    assert result.rgba[:3] == tuple(m.fp16(c << 12) for c in (red, green, blue))


def test_8bit_texels_masked():
    config = surface(depth10=False)
    for x in range(-3, 300, 7):
        assert m.texel(config, 0, m.COMP_Y, 0, x, 5) <= 0xFF


# ----------------------------------------------------------------------------
# Accumulate and normalize
# ----------------------------------------------------------------------------


def test_normalize_three_probes():
    accumulator = m.Accumulator()
    for i, c in enumerate((4096, 2048, 0)):
        accumulator.add(256, (c, c, c), i == 0)
    assert accumulator.wsum == 768
    assert accumulator.acc == [1572864] * 3
    # 1572864 * 21845 >> 12 = 8388480, which rounds up to 0.5
    assert accumulator.normalized() == (8388480,) * 3
    assert accumulator.result() == (0x3800,) * 3


def test_first_probe_clears_accumulator():
    accumulator = m.Accumulator()
    accumulator.add(256, (4096, 4096, 4096), True)
    accumulator.add(256, (1000, 2000, 3000), True)
    assert accumulator.acc == [256000, 512000, 768000]
    assert accumulator.normalized() == (1000 << 12, 2000 << 12, 3000 << 12)


def test_sample_three_probes():
    config = surface()
    pixel = m.Pixel(u=0.5, v=0.5, dudx=3 / 256, dvdy=1 / 256)
    result = m.sample(config, pixel)
    assert result.record.luma.count == 3
    assert result.wsum == 768
    total = [sum(t.rgb[k] for t in result.trace) for k in range(3)]
    assert list(result.acc) == [256 * t for t in total]
    assert result.rgba[:3] == tuple(
        m.fp16(min((256 * t * 21845) >> 12, 1 << 24)) for t in total)


def test_full_scale_sixteen_probes():
    config = surface(lw=12, lh=12, last_level=12)
    pixel = m.Pixel(u=0.5, v=0.5, dudx=64 / 4096, dvdy=1 / 4096)
    result = m.sample(config, pixel, texture=constant_texture(1023, 512, 512))
    assert max(result.acc) == 16 * 256 * 4096 == 1 << 24
    assert result.rgba == (0x3C00,) * 4


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------


def test_negative_coordinate_wraps():
    config = surface()
    pixel = m.Pixel(u=-0.25, v=0.5, dudx=1 / 256, dvdy=1 / 256)
    record = m.footprint(config, pixel)
    assert signed24(record.luma.start_s) == -64 * 1024
    assert record.luma.start_s == (1 << 24) - 64 * 1024
    assert m.probes(config, record)[0].luma[1] == -65


def test_minor_axis_b():
    config = surface()
    pixel = m.Pixel(u=0.5, v=0.5, dudx=1 / 256, dvdx=0.0, dudy=0.0,
                    dvdy=-4 / 256)
    record = m.footprint(config, pixel)
    assert record.trace["luma"]["major_a"] is False
    assert record.luma.step_s == 0
    assert signed24(record.luma.step_t) == -1024
    assert signed24(record.luma.start_t) == 128 * 1024 + 1536


def test_texel_clamps_to_level():
    config = surface(lw=4, lh=3, last_level=4)
    assert m.texel(config, 0, m.COMP_Y, 1, -4, 2) == m.texel(config, 0, m.COMP_Y, 1, 0, 2)
    assert m.texel(config, 0, m.COMP_Y, 1, 99, 2) == m.texel(config, 0, m.COMP_Y, 1, 7, 2)
    assert m.texel(config, 0, m.COMP_CB, 1, 2, 99) == m.texel(config, 0, m.COMP_CB, 1, 2, 1)
    assert m.texel(config, 0, m.COMP_CR, 4, 5, 5) == m.texel(config, 0, m.COMP_CR, 4, 0, 0)
    # h = 0 for the origin of component Y, level 0, descriptor 0
    assert m.texel(config, 0, m.COMP_Y, 0, 0, 0) == 0


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------


def test_context_bit_positions():
    fields = {"fx_l": 0, "fy_l": 8, "fx_c": 16, "fy_c": 24, "weight": 32,
              "tag": 45}
    for name, low in fields.items():
        values = {"weight": 0, name: 1}
        word = m.Context(**values).pack()
        assert word == 1 << low, name
    flags = {"new_chroma": 41, "last": 42, "depth10": 43, "first": 44,
             "position": 60, "both": 61}
    for name, bit in flags.items():
        assert m.Context(**{name: 1}, weight=0).pack() == 1 << bit, name
    assert m.Context(weight=256).pack() == 256 << 32
    assert m.Context(tag=0x7FFF, weight=0).pack() == 0x7FFF << 45

    context = m.Context(both=True, position=1, tag=0x1234, first=True,
                        depth10=True, last=False, new_chroma=True,
                        weight=192, fy_c=1, fx_c=2, fy_l=3, fx_l=4)
    assert m.Context.unpack(context.pack()) == context
    assert context.pack() >> 62 == 0


def test_pixel_record_packing():
    record = m.PixelRecord(
        luma=m.Plane(0xABCDEF, 1, 2, 3, 16, 5, 6),
        chroma=m.Plane(7, 8, 9, 10, 11, 12, 13),
        two_levels=True, level_frac=0x5A, depth10=True, descriptor=6,
        tag=0x7001, position=1, both=False)
    word = m.pack_pixel_record(record)
    assert word >> 224 == 0xABCDEF
    assert word < 1 << m.PIXEL_RECORD_BITS
    assert word & 1 == 0
    assert (word >> 1) & 1 == 1
    assert (word >> 2) & 0x7FFF == 0x7001
    assert (word >> 17) & 0x7 == 6
    assert (word >> 20) & 1 == 1
    assert (word >> 21) & 0xFF == 0x5A
    assert (word >> 29) & 1 == 1
    assert (word >> 30) & 0xF == 13
    assert (word >> 34) & 0xF == 12
    assert (word >> 38) & 0x1F == 11
    assert m.unpack_pixel_record(word) == record


def test_pixel_lane_packing():
    pixel = m.Pixel(u=1.0, v=-2.0, dudx=0.5, dvdx=0.25, dudy=0.125,
                    dvdy=4.0, descriptor=5, two_levels=True, tag=0x4321)
    word = pixel.pack()
    assert word & 0xFFFFFFFF == 0x3F800000
    assert (word >> 32) & 0xFFFFFFFF == 0xC0000000
    assert (word >> 160) & 0xFFFFFFFF == 0x40800000
    assert (word >> 192) & 0x7 == 5
    assert (word >> 195) & 1 == 1
    assert (word >> 196) & 1 == 1
    assert (word >> 197) & 0x7FFF == 0x4321
    assert word >> 212 == 0
    assert m.Pixel.unpack(word) == pixel
    beat = m.pack_request_beat(None, pixel)
    assert beat & ((1 << 256) - 1) == 0
    assert beat >> 256 == word


def test_config_ring_writes():
    config = m.Config.bt709_limited(aniso_limit=8, lod_bias=-16, lod_min=0x08,
                                    lod_max=0xC0, alpha=0x3800)
    config.descriptors[3] = m.Descriptor(lw=10, lh=9, last_level=7, depth10=True)
    writes = dict(config.ring_writes())
    assert writes[0x03] == (1 << 12) | (7 << 8) | (9 << 4) | 10
    assert writes[0x10] == 1197
    assert writes[0x14] == (1 << 14) - 219
    assert writes[0x19] == (512 << 16) | 64
    assert writes[0x1A] == 0x3800
    assert writes[0x1B] == (0xC0 << 24) | (0x08 << 16) | (0xF0 << 8) | 8
    assert len(writes) == 8 + 9 + 3
    assert config.ring_writes(commit=True)[-1] == (0xFF, 0)
    assert m.ring_packet(2, 0x1A, 0x3800) == (2 << 40) | (0x1A << 32) | 0x3800


def test_config_packing():
    config = m.Config.bt709_limited(aniso_limit=8, lod_bias=-16, lod_min=0x08,
                                    lod_max=0xC0, alpha=0x3800)
    config.descriptors[7] = m.Descriptor(lw=12, lh=1, last_level=0, depth10=False)
    word = config.pack()
    assert word >> 282 == 12 | (1 << 4)
    assert word & 0xFF == 0xC0
    assert (word >> 8) & 0xFF == 0x08
    assert (word >> 16) & 0xFF == 0xF0
    assert (word >> 24) & 0x1F == 8
    assert (word >> 29) & 0xFFFF == 0x3800
    assert (word >> 45) & 0x3FF == 512
    assert (word >> 55) & 0x3FF == 64
    assert (word >> 65) & 0x3FFF == 1197
    assert word < 1 << 295


def test_port_slots():
    slot = m.pack_request_slot(level=3, x=-2, y=17, descriptor=5, plane=1,
                               lane=2)
    assert slot == (1 << 63) | (2 << 40) | (1 << 39) | (5 << 36) | (3 << 32) \
        | (17 << 16) | 0xFFFE
    assert m.unpack_request_slot(slot)["x"] == -2
    beat = m.pack_request_beat_slots([slot, 0, slot])
    assert beat >> 128 == slot and (beat >> 64) & ((1 << 64) - 1) == 0

    quad = m.pack_quad(1, 2, 3, 0x3FF)
    assert quad == 1 | (2 << 10) | (3 << 20) | (0x3FF << 30)
    assert m.unpack_quad(quad) == (1, 2, 3, 0x3FF)
    ret = m.pack_return_slot(plane=1, lane=1, quad=quad, cr_quad=5)
    assert ret == (1 << 83) | (1 << 81) | (1 << 80) | (5 << 40) | quad
    beat = m.pack_return_beat([0, 0, ret])
    assert beat >> 170 == ret
    assert beat < 1 << 255

    word = m.pack_result_beat(None, ((1, 2, 3, 4), 0x7FFF))
    assert word == (1 << 64) | (2 << 80) | (3 << 96) | (4 << 112) | (1 << 129) \
        | (0x7FFF << 145)
    assert m.unpack_result_beat(word) == [None, ((1, 2, 3, 4), 0x7FFF)]


def test_sample_result_fields():
    config = surface()
    pixel = m.Pixel(u=0.3, v=0.6, dudx=4 / 256, dvdy=1 / 256, tag=9)
    result = m.sample(config, pixel, position=1, both=True)
    r, g, b, a = result.rgba
    assert a == config.alpha
    assert result.result_rgb == (b << 32) | (g << 16) | r
    assert all(p.context.tag == 9 and p.context.position == 1 and p.context.both
               for p in result.probes)


# ----------------------------------------------------------------------------
# Chroma count above luma count
# ----------------------------------------------------------------------------


def test_chroma_count_capped_at_luma():
    # Near-equal axes: truncation in octagon and log8 would give Nl = 1 and
    # Nc = 2, so the chroma count is capped at the luma count.
    config = surface()
    pixel = m.Pixel(u=0.5, v=0.5, dudx=2072 / 65536, dvdx=3087 / 65536,
                    dudy=3866 / 65536, dvdy=0.0)
    record = m.footprint(config, pixel)
    assert (record.luma.count, record.chroma.count) == (1, 1)
    probe_list = m.probes(config, record)
    assert len(probe_list) == 1
    assert probe_list[0].context.new_chroma
    assert probe_list[0].chroma is not None


# ----------------------------------------------------------------------------
# Random pixels
# ----------------------------------------------------------------------------


def random_float(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0.0, -0.0, float("inf"), float("-inf"),
                           float("nan"), 1e-40, 1e30])
    return rng.choice([-1, 1]) * rng.random() * 2.0 ** rng.randint(-14, 2)


def test_random_pixel_invariants():
    rng = random.Random(11)
    for _ in range(1500):
        config = m.Config.bt709_limited(
            aniso_limit=rng.randrange(32), lod_bias=rng.randrange(256),
            lod_min=rng.randrange(64), lod_max=rng.randrange(64, 256))
        for d in range(8):
            config.descriptors[d] = m.Descriptor(
                lw=rng.randint(1, 12), lh=rng.randint(1, 12),
                last_level=rng.randint(0, 12), depth10=rng.random() < 0.5)
        pixel = m.Pixel(u=rng.uniform(-1.5, 2.5), v=rng.uniform(-1.5, 2.5),
                        dudx=random_float(rng), dvdx=random_float(rng),
                        dudy=random_float(rng), dvdy=random_float(rng),
                        descriptor=rng.randrange(8),
                        two_levels=rng.random() < 0.5, tag=rng.randrange(1 << 15))
        result = m.sample(config, pixel, position=rng.randrange(2))
        record = result.record
        passes = 2 if record.two_levels else 1
        last_level = config.descriptors[pixel.descriptor].last_level

        assert 1 <= record.luma.count <= m.aniso_clamp(config.aniso_limit)
        assert 1 <= record.chroma.count <= 16
        for plane in (record.luma, record.chroma):
            assert plane.level <= plane.level2 <= last_level
            assert plane.level2 - plane.level <= 1
        assert m.unpack_pixel_record(m.pack_pixel_record(record)) == record
        assert len(result.probes) == record.luma.count * passes
        assert result.wsum == record.luma.count * 256

        chroma_requests = 0
        for probe in result.probes:
            word = probe.context_word
            assert word >> 62 == 0
            assert m.Context.unpack(word) == probe.context
            for request in (probe.luma, probe.chroma):
                if request is not None:
                    assert -(1 << 15) <= request[1] < 1 << 15
                    assert -(1 << 15) <= request[2] < 1 << 15
            chroma_requests += probe.chroma is not None
        assert 1 <= chroma_requests <= passes * record.chroma.count
        assert all(0 <= x <= 1 << 24 for x in result.normalized)
        assert max(result.acc) < 1 << m.ACC_WIDTH
