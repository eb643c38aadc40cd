# ============================================================================
# yuv_model.py
# Bit-exact reference model of yuv_sampler
# ============================================================================
"""Bit-exact reference model of the yuv_sampler datapath.

FP32 inputs are carried as 32-bit patterns. Positions are S13.10 in 24 bits,
Jacobian terms and LOD values are .8 fixed, and filtered and converted
colour values are 10.2 fixed with 4096 = 1.0.
"""

from __future__ import annotations

import struct
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# floor(log2(n) * 256), index 1..16
LOG2N = [0, 0, 256, 405, 512, 594, 661, 718, 768, 811, 850, 885, 917, 947,
         974, 1000, 1024]

# round(2048 / n)
R2N = [0, 2048, 1024, 683, 512, 410, 341, 293, 256, 228, 205, 186, 171, 158,
       146, 137, 128]

# round(65536 / n)
R16 = [0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554,
       5958, 5461, 5041, 4681, 4369, 4096]

POS_WIDTH = 24
ACC_WIDTH = 26
MAX_PROBES = 16
ONE = 4096

PLANE_LUMA = 0
PLANE_CHROMA = 1

COMP_Y = 0
COMP_CB = 1
COMP_CR = 2

ADDR_DESCRIPTOR = 0x00
ADDR_COEFF = 0x10
ADDR_OFFSETS = 0x19
ADDR_ALPHA = 0x1A
ADDR_SAMPLING = 0x1B
ADDR_STATUS = 0xFE
ADDR_COMMIT = 0xFF

# ----------------------------------------------------------------------------
# Integer utilities
# ----------------------------------------------------------------------------


def wrap(value: int, width: int = POS_WIDTH) -> int:
    """Two's complement wrap to `width` bits, returned unsigned."""
    return value & ((1 << width) - 1)


def signed(value: int, width: int = POS_WIDTH) -> int:
    """Read the low `width` bits of `value` as two's complement."""
    value = wrap(value, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value: int, low: int, high: int) -> int:
    """min(max(value, low), high); `high` wins when low > high."""
    return min(max(value, low), high)


def pack_fields(fields) -> int:
    """Pack (value, width) pairs, first pair at the MSB end."""
    word = 0
    for value, width in fields:
        word = (word << width) | wrap(value, width)
    return word


def unpack_fields(word: int, widths) -> list:
    """Split `word` into unsigned fields, first width at the MSB end."""
    values = []
    for width in reversed(widths):
        values.append(word & ((1 << width) - 1))
        word >>= width
    return list(reversed(values))


# ----------------------------------------------------------------------------
# Floating point
# ----------------------------------------------------------------------------


def f32_bits(value: float) -> int:
    """FP32 bit pattern of a Python float (rounded to nearest FP32)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits: int) -> float:
    """Python float of an FP32 bit pattern."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def as_f32_bits(value) -> int:
    """Ints are taken as FP32 bit patterns, floats are converted."""
    if isinstance(value, bool):
        raise TypeError("FP32 field given as bool")
    if isinstance(value, int):
        if not 0 <= value <= 0xFFFFFFFF:
            raise ValueError(f"FP32 bit pattern out of range: {value:#x}")
        return value
    return f32_bits(float(value))


def f16_value(bits: int) -> float:
    """Python float of an FP16 bit pattern."""
    return struct.unpack("<e", struct.pack("<H", bits & 0xFFFF))[0]


def fp16(x: int) -> int:
    """FP16 bits of x * 2^-24 for 0 <= x <= 2^24, round to nearest even."""
    if not 0 <= x <= 1 << 24:
        raise ValueError(f"fp16 input out of range: {x}")
    if x < 1024:
        return x

    p = x.bit_length() - 1
    e = p - 9
    mant = (x >> (p - 10)) & 0x3FF
    rem = x & ((1 << (p - 10)) - 1)
    half = 1 << (p - 11) if p >= 11 else 1

    if rem > half or (rem == half and mant & 1):
        mant += 1
        if mant == 1024:
            mant = 0
            e += 1
    return (e << 10) | mant


def fixed(bits: int, scale: int, frac: int, width: int) -> int:
    """FP32 pattern times 2^scale as a signed fixed value with `frac` bits.

    Zero, denormal and NaN inputs give 0, infinity saturates, and the
    magnitude is truncated and saturated to width - 1 bits before the sign
    is applied.
    """
    s = (bits >> 31) & 1
    e = (bits >> 23) & 0xFF
    m = bits & 0x7FFFFF
    limit = (1 << (width - 1)) - 1

    if e == 0 or (e == 255 and m != 0):
        return 0
    if e == 255:
        mag = limit
    else:
        shift = e - 150 + scale + frac
        mant = (1 << 23) + m
        mag = mant << shift if shift >= 0 else mant >> -shift
        mag = min(mag, limit)
    return -mag if s else mag


# ----------------------------------------------------------------------------
# Footprint arithmetic
# ----------------------------------------------------------------------------


def octagon(p: int, q: int) -> int:
    """Octagonal length estimate of the vector (p, q), p and q >= 0."""
    low = min(p, q)
    return max(p, q) + (low >> 2) + (low >> 3)


def log8(v: int) -> int:
    """log2 of a .8 fixed value, result in .8 fixed; log8(0) = -4096."""
    if v < 0:
        raise ValueError("log8 of a negative value")
    if v == 0:
        return -4096
    p = v.bit_length() - 1
    f8 = ((v << 8) >> p) & 0xFF
    return ((p - 8) << 8) + f8


def aniso_clamp(aniso_limit: int) -> int:
    """Effective probe limit of the aniso_limit register."""
    if aniso_limit <= 1:
        return 1
    return min(aniso_limit, MAX_PROBES)


def probe_count(major_len: int, minor_len: int, aniso_limit: int,
                cap: int = MAX_PROBES):
    """Return (N, lmaj, lmin) for one plane; cap is the luma count for chroma."""
    lmaj = log8(major_len)
    lmin = max(log8(minor_len), 0)
    dlt = lmaj - lmin

    count = MAX_PROBES
    if dlt <= 0:
        count = 1
    else:
        for n in range(1, MAX_PROBES + 1):
            if dlt <= LOG2N[n]:
                count = n
                break
    return min(count, aniso_clamp(aniso_limit), cap), lmaj, lmin


def plane_lod(lmaj: int, lmin: int, count: int, config: "Config",
              last_level: int) -> int:
    """Clamped LOD of one plane, .8 fixed."""
    lod = max(lmin, lmaj - LOG2N[count]) + signed(config.lod_bias, 8) * 16
    lod = clamp(lod, config.lod_min * 16, config.lod_max * 16)
    return clamp(lod, 0, last_level * 256)


def select_levels(lod: int, two_levels: bool, last_level: int):
    """Return (L, L2) for one plane."""
    if two_levels:
        level = lod >> 8
        return level, min(level + 1, last_level)
    level = min((lod + 128) >> 8, last_level)
    return level, level


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


@dataclass
class Descriptor:
    """One surface descriptor (log2 luma size, mip levels, depth)."""

    lw: int = 1
    lh: int = 1
    last_level: int = 0
    depth10: bool = False

    def word(self) -> int:
        """Register value, also the descriptor_t packing."""
        return ((int(self.depth10) << 12) | ((self.last_level & 0xF) << 8)
                | ((self.lh & 0xF) << 4) | (self.lw & 0xF))

    @classmethod
    def from_word(cls, word: int) -> "Descriptor":
        return cls(lw=word & 0xF, lh=(word >> 4) & 0xF,
                   last_level=(word >> 8) & 0xF,
                   depth10=bool((word >> 12) & 1))


def _default_descriptors():
    return [Descriptor() for _ in range(8)]


@dataclass
class Config:
    """Active configuration (config_t).

    coeff holds c0..c8 as signed S3.10 integers. lod_bias is S3.4 and may be
    given signed or as its 8-bit pattern. lod_min and lod_max are U4.4.
    """

    descriptors: list = field(default_factory=_default_descriptors)
    coeff: list = field(default_factory=lambda: [0] * 9)
    y_offset: int = 0
    c_offset: int = 0
    alpha: int = 0x3C00
    aniso_limit: int = 16
    lod_bias: int = 0
    lod_min: int = 0
    lod_max: int = 0xFF

    def __post_init__(self):
        if len(self.descriptors) != 8:
            raise ValueError("config needs 8 descriptors")
        if len(self.coeff) != 9:
            raise ValueError("config needs 9 coefficients")
        for c in self.coeff:
            if not -8192 <= c <= 8191:
                raise ValueError(f"coefficient {c} outside S3.10")
        limits = (("y_offset", 0, 0x3FF), ("c_offset", 0, 0x3FF),
                  ("alpha", 0, 0xFFFF), ("aniso_limit", 0, 0x1F),
                  ("lod_bias", -128, 0xFF), ("lod_min", 0, 0xFF),
                  ("lod_max", 0, 0xFF))
        for name, low, high in limits:
            if not low <= getattr(self, name) <= high:
                raise ValueError(f"{name} out of range")

    @classmethod
    def bt709_limited(cls, **kwargs) -> "Config":
        """BT.709 limited-range matrix for 10-bit codes.

        Offsets are 64 (luma) and 512 (chroma). A coefficient scales a 10.2
        difference to 10.2 output with 4096 = 1.0, so the luma gain is
        2^20 / 876 and the chroma gains are k * 2^20 / 896.
        """
        kr = 0.2126
        kb = 0.0722
        kg = 1.0 - kr - kb
        gain_y = (1 << 20) / 876
        gain_c = (1 << 20) / 896
        y = round(gain_y)
        rows = [
            [y, 0, round(2 * (1 - kr) * gain_c)],
            [y, -round(2 * kb * (1 - kb) / kg * gain_c),
             -round(2 * kr * (1 - kr) / kg * gain_c)],
            [y, round(2 * (1 - kb) * gain_c), 0],
        ]
        kwargs.setdefault("y_offset", 64)
        kwargs.setdefault("c_offset", 512)
        return cls(coeff=[c for row in rows for c in row], **kwargs)

    def ring_writes(self, commit: bool = False) -> list:
        """(address, data) register writes that load this configuration."""
        writes = [(ADDR_DESCRIPTOR + d, desc.word())
                  for d, desc in enumerate(self.descriptors)]
        writes += [(ADDR_COEFF + k, wrap(c, 14))
                   for k, c in enumerate(self.coeff)]
        writes.append((ADDR_OFFSETS,
                       ((self.c_offset & 0x3FF) << 16) | (self.y_offset & 0x3FF)))
        writes.append((ADDR_ALPHA, self.alpha & 0xFFFF))
        writes.append((ADDR_SAMPLING,
                       ((self.lod_max & 0xFF) << 24) | ((self.lod_min & 0xFF) << 16)
                       | (wrap(self.lod_bias, 8) << 8) | (self.aniso_limit & 0x1F)))
        if commit:
            writes.append((ADDR_COMMIT, 0))
        return writes

    def pack(self) -> int:
        """config_t as an integer, field order of yuv_pkg."""
        descriptor_word = 0
        for desc in reversed(self.descriptors):
            descriptor_word = (descriptor_word << 13) | desc.word()
        coeff_word = 0
        for c in reversed(self.coeff):
            coeff_word = (coeff_word << 14) | wrap(c, 14)
        return pack_fields([
            (descriptor_word, 104),
            (coeff_word, 126),
            (self.y_offset, 10),
            (self.c_offset, 10),
            (self.alpha, 16),
            (self.aniso_limit, 5),
            (self.lod_bias, 8),
            (self.lod_min, 8),
            (self.lod_max, 8),
        ])


def ring_packet(hop: int, address: int, data: int) -> int:
    """48-bit ring packet {hop, address, data}."""
    return pack_fields([(hop, 8), (address, 8), (data, 32)])


# ----------------------------------------------------------------------------
# Pixel request
# ----------------------------------------------------------------------------

FP32_FIELDS = ("u", "v", "dudx", "dvdx", "dudy", "dvdy")


@dataclass
class Pixel:
    """One pixel lane of a request beat.

    FP32 fields accept a float (converted to FP32) or an int bit pattern and
    are stored as bit patterns.
    """

    u: int = 0
    v: int = 0
    dudx: int = 0
    dvdx: int = 0
    dudy: int = 0
    dvdy: int = 0
    descriptor: int = 0
    two_levels: bool = False
    valid: bool = True
    tag: int = 0

    def __post_init__(self):
        for name in FP32_FIELDS:
            setattr(self, name, as_f32_bits(getattr(self, name)))
        if not 0 <= self.descriptor <= 7:
            raise ValueError("descriptor index out of range")
        if not 0 <= self.tag <= 0x7FFF:
            raise ValueError("tag out of range")

    def pack(self) -> int:
        """256-bit request lane."""
        word = 0
        for k, name in enumerate(FP32_FIELDS):
            word |= getattr(self, name) << (32 * k)
        word |= (self.descriptor & 0x7) << 192
        word |= int(self.two_levels) << 195
        word |= int(self.valid) << 196
        word |= (self.tag & 0x7FFF) << 197
        return word

    @classmethod
    def unpack(cls, word: int) -> "Pixel":
        values = {name: (word >> (32 * k)) & 0xFFFFFFFF
                  for k, name in enumerate(FP32_FIELDS)}
        return cls(descriptor=(word >> 192) & 0x7,
                   two_levels=bool((word >> 195) & 1),
                   valid=bool((word >> 196) & 1),
                   tag=(word >> 197) & 0x7FFF, **values)


def pack_request_beat(pixel0, pixel1=None) -> int:
    """512-bit pixel request beat; None is an invalid lane of zeros."""
    word = 0
    for p, pixel in enumerate((pixel0, pixel1)):
        if pixel is not None:
            word |= pixel.pack() << (256 * p)
    return word


# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------


@dataclass
class Plane:
    """plane_t: one plane of a pixel at its first level."""

    start_s: int = 0
    start_t: int = 0
    step_s: int = 0
    step_t: int = 0
    count: int = 1
    level: int = 0
    level2: int = 0

    def fields(self):
        return [(self.start_s, 24), (self.start_t, 24), (self.step_s, 24),
                (self.step_t, 24), (self.count, 5), (self.level, 4),
                (self.level2, 4)]


@dataclass
class PixelRecord:
    """pixel_t: footprint output for one pixel.

    Positions and steps are unsigned 24-bit two's complement patterns.
    `trace` holds intermediate footprint values and is not part of pixel_t.
    """

    luma: Plane
    chroma: Plane
    two_levels: bool
    level_frac: int
    depth10: bool
    descriptor: int
    tag: int
    position: int = 0
    both: bool = False
    trace: dict = field(default_factory=dict, compare=False, repr=False)


PIXEL_RECORD_BITS = 248


def pack_pixel_record(record: PixelRecord) -> int:
    """pixel_t as an integer, field order of yuv_pkg."""
    return pack_fields(record.luma.fields() + record.chroma.fields() + [
        (int(record.two_levels), 1),
        (record.level_frac, 8),
        (int(record.depth10), 1),
        (record.descriptor, 3),
        (record.tag, 15),
        (record.position, 1),
        (int(record.both), 1),
    ])


def unpack_pixel_record(word: int) -> PixelRecord:
    """Inverse of pack_pixel_record (trace left empty)."""
    plane_widths = [24, 24, 24, 24, 5, 4, 4]
    values = unpack_fields(word, plane_widths * 2 + [1, 8, 1, 3, 15, 1, 1])
    luma = Plane(*values[0:7])
    chroma = Plane(*values[7:14])
    two, frac, depth10, desc, tag, position, both = values[14:]
    return PixelRecord(luma=luma, chroma=chroma, two_levels=bool(two),
                       level_frac=frac, depth10=bool(depth10),
                       descriptor=desc, tag=tag, position=position,
                       both=bool(both))


def footprint(config: Config, pixel: Pixel, position: int = 0,
              both: bool = False) -> PixelRecord:
    """Footprint of one pixel as the RTL footprint unit outputs it."""
    desc = config.descriptors[pixel.descriptor & 0x7]
    lw, lh, last_level = desc.lw, desc.lh, desc.last_level

    # Luma Jacobian in texels
    ax = fixed(pixel.dudx, lw, 8, 24)
    ay = fixed(pixel.dvdx, lh, 8, 24)
    bx = fixed(pixel.dudy, lw, 8, 24)
    by = fixed(pixel.dvdy, lh, 8, 24)
    luma_mag = (abs(ax), abs(ay), abs(bx), abs(by))
    chroma_mag = tuple(m >> 1 for m in luma_mag)

    # Axes, counts and LOD per plane
    # Rounding can give the chroma plane one probe more than luma when the
    # axes are nearly equal, so its count is capped at the luma count.
    planes = {}
    cap = MAX_PROBES
    for name, mag in (("luma", luma_mag), ("chroma", chroma_mag)):
        la = octagon(mag[0], mag[1])
        lb = octagon(mag[2], mag[3])
        major_a = la >= lb
        count, lmaj, lmin = probe_count(max(la, lb), min(la, lb),
                                        config.aniso_limit, cap)
        cap = count
        lod = plane_lod(lmaj, lmin, count, config, last_level)
        planes[name] = dict(la=la, lb=lb, major_a=major_a, count=count,
                            lmaj=lmaj, lmin=lmin, lod=lod)

    # Levels
    for name in ("luma", "chroma"):
        plane = planes[name]
        plane["level"], plane["level2"] = select_levels(
            plane["lod"], pixel.two_levels, last_level)
    level_frac = planes["luma"]["lod"] & 0xFF if pixel.two_levels else 0

    # Probe positions at the first level
    records = {}
    for name, sx, sy in (("luma", lw, lh), ("chroma", lw - 1, lh - 1)):
        plane = planes[name]
        level = plane["level"]
        count = plane["count"]
        if plane["major_a"]:
            mx, my = pixel.dudx, pixel.dvdx
        else:
            mx, my = pixel.dudy, pixel.dvdy
        cs = fixed(pixel.u, sx - level, 10, 24)
        ct = fixed(pixel.v, sy - level, 10, 24)
        dx = fixed(mx, sx - level, 10, 24)
        dy = fixed(my, sy - level, 10, 24)
        delta_s = (dx * R2N[count]) >> 12
        delta_t = (dy * R2N[count]) >> 12
        plane.update(cs=cs, ct=ct, dx=dx, dy=dy, delta_s=delta_s,
                     delta_t=delta_t)
        records[name] = Plane(
            start_s=wrap(cs - (count - 1) * delta_s),
            start_t=wrap(ct - (count - 1) * delta_t),
            step_s=wrap(2 * delta_s),
            step_t=wrap(2 * delta_t),
            count=count,
            level=level,
            level2=plane["level2"],
        )

    trace = dict(ax=ax, ay=ay, bx=bx, by=by, luma=planes["luma"],
                 chroma=planes["chroma"])
    return PixelRecord(luma=records["luma"], chroma=records["chroma"],
                       two_levels=bool(pixel.two_levels),
                       level_frac=level_frac, depth10=bool(desc.depth10),
                       descriptor=pixel.descriptor & 0x7, tag=pixel.tag & 0x7FFF,
                       position=position, both=bool(both), trace=trace)


# ----------------------------------------------------------------------------
# Probe list
# ----------------------------------------------------------------------------

CONTEXT_LAYOUT = (
    ("spare", 2), ("both", 1), ("position", 1), ("tag", 15), ("first", 1),
    ("depth10", 1), ("last", 1), ("new_chroma", 1), ("weight", 9),
    ("fy_c", 8), ("fx_c", 8), ("fy_l", 8), ("fx_l", 8),
)


@dataclass
class Context:
    """context_t: one probe context FIFO entry (64 bits)."""

    both: bool = False
    position: int = 0
    tag: int = 0
    first: bool = False
    depth10: bool = False
    last: bool = False
    new_chroma: bool = False
    weight: int = 256
    fy_c: int = 0
    fx_c: int = 0
    fy_l: int = 0
    fx_l: int = 0

    def pack(self) -> int:
        return pack_fields([(0 if name == "spare" else int(getattr(self, name)),
                             width) for name, width in CONTEXT_LAYOUT])

    @classmethod
    def unpack(cls, word: int) -> "Context":
        values = unpack_fields(word, [w for _, w in CONTEXT_LAYOUT])
        kwargs = {}
        for (name, _), value in zip(CONTEXT_LAYOUT, values):
            if name == "spare":
                continue
            if name in ("both", "first", "depth10", "last", "new_chroma"):
                value = bool(value)
            kwargs[name] = value
        return cls(**kwargs)


@dataclass
class Probe:
    """One probe: context entry and texel requests.

    luma is (level, x0, y0); chroma is (level, x0, y0) or None when the probe
    sends no chroma request.
    """

    context: Context
    luma: tuple
    chroma: tuple = None
    index: int = 0
    level_pass: int = 0

    @property
    def context_word(self) -> int:
        return self.context.pack()


def quad_position(position: int):
    """Top-left texel and 8-bit fraction of a signed S13.10 position."""
    q = position - 512
    return q >> 10, (q >> 2) & 0xFF


def probes(config: Config, record: PixelRecord) -> list:
    """Ordered probe list of one pixel record.

    Everything needed comes from the record; config is accepted so callers
    can treat the model functions alike.
    """
    del config
    luma, chroma = record.luma, record.chroma
    nl, nc = luma.count, chroma.count
    passes = 2 if record.two_levels else 1
    result = []

    for level_pass in range(passes):
        shift_l = luma.level2 - luma.level if level_pass else 0
        shift_c = chroma.level2 - chroma.level if level_pass else 0
        lambda_l = luma.level2 if level_pass else luma.level
        lambda_c = chroma.level2 if level_pass else chroma.level
        if not record.two_levels:
            weight = 256
        elif level_pass == 0:
            weight = 256 - record.level_frac
        else:
            weight = record.level_frac

        acc = 0
        j = 0
        last_quad = None
        for i in range(nl):
            if i == 0:
                advance = True
            else:
                acc += nc
                advance = acc >= nl
                if advance:
                    acc -= nl
                    j += 1

            # Luma quad
            ps = signed(luma.start_s + i * luma.step_s) >> shift_l
            pt = signed(luma.start_t + i * luma.step_t) >> shift_l
            x0, fx_l = quad_position(ps)
            y0, fy_l = quad_position(pt)

            # Chroma quad, merged with the previous one when equal
            new_chroma = False
            fx_c = fy_c = 0
            chroma_request = None
            if advance:
                cs = signed(chroma.start_s + j * chroma.step_s) >> shift_c
                ct = signed(chroma.start_t + j * chroma.step_t) >> shift_c
                cx0, cfx = quad_position(cs)
                cy0, cfy = quad_position(ct)
                if (cx0, cy0) != last_quad:
                    new_chroma = True
                    fx_c, fy_c = cfx, cfy
                    chroma_request = (lambda_c, cx0, cy0)
                    last_quad = (cx0, cy0)

            context = Context(
                both=record.both, position=record.position, tag=record.tag,
                first=(level_pass == 0 and i == 0),
                depth10=record.depth10,
                last=(level_pass == passes - 1 and i == nl - 1),
                new_chroma=new_chroma, weight=weight,
                fy_c=fy_c, fx_c=fx_c, fy_l=fy_l, fx_l=fx_l,
            )
            result.append(Probe(context=context, luma=(lambda_l, x0, y0),
                                chroma=chroma_request, index=i,
                                level_pass=level_pass))
    return result


# ----------------------------------------------------------------------------
# Texture content
# ----------------------------------------------------------------------------


def texel(config: Config, descriptor: int, component: int, level: int,
          x: int, y: int) -> int:
    """Texel of the synthetic test texture (component 0 Y, 1 Cb, 2 Cr)."""
    desc = config.descriptors[descriptor]
    if component == COMP_Y:
        lwp, lhp = desc.lw, desc.lh
    else:
        lwp, lhp = desc.lw - 1, desc.lh - 1
    width = 1 << (lwp - level) if lwp > level else 1
    height = 1 << (lhp - level) if lhp > level else 1
    x = clamp(x, 0, width - 1)
    y = clamp(y, 0, height - 1)

    h = (x * 2654435761 + y * 2246822519 + level * 3266489917
         + descriptor * 668265263 + component * 374761393) % (1 << 32)
    h ^= h >> 15
    h = (h * 2246822519) % (1 << 32)
    h ^= h >> 13
    return h & 0x3FF if desc.depth10 else h & 0xFF


def pack_quad(t00: int, t10: int, t01: int, t11: int) -> int:
    """40-bit quad from texels (x,y), (x+1,y), (x,y+1), (x+1,y+1)."""
    return ((t11 & 0x3FF) << 30) | ((t01 & 0x3FF) << 20) | \
        ((t10 & 0x3FF) << 10) | (t00 & 0x3FF)


def unpack_quad(quad: int):
    """(t00, t10, t01, t11) of a 40-bit quad."""
    return tuple((quad >> (10 * k)) & 0x3FF for k in range(4))


def fetch_quad(config: Config, descriptor: int, component: int, level: int,
               x0: int, y0: int) -> int:
    """40-bit quad of the test texture with top-left texel (x0, y0)."""
    return pack_quad(
        texel(config, descriptor, component, level, x0, y0),
        texel(config, descriptor, component, level, x0 + 1, y0),
        texel(config, descriptor, component, level, x0, y0 + 1),
        texel(config, descriptor, component, level, x0 + 1, y0 + 1),
    )


# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------


def expand(t: int, depth10: bool) -> int:
    """10-bit texel value; 8-bit codes are replicated into the low bits."""
    if depth10:
        return t & 0x3FF
    t &= 0xFF
    return (t << 2) | (t >> 6)


def bilinear(quad: int, fx: int, fy: int, depth10: bool) -> int:
    """Bilinear value of a 40-bit quad, 10.2 fixed."""
    t00, t10, t01, t11 = (expand(t, depth10) for t in unpack_quad(quad))
    top = t00 * (256 - fx) + t10 * fx
    bot = t01 * (256 - fx) + t11 * fx
    return (top * (256 - fy) + bot * fy) >> 14


def filter_probe(context: Context, luma_quad: int, cb_quad: int,
                 cr_quad: int, previous=(0, 0)):
    """(Y, Cb, Cr) of one probe; `previous` is the lane's last (Cb, Cr)."""
    y = bilinear(luma_quad, context.fx_l, context.fy_l, context.depth10)
    if context.new_chroma:
        cb = bilinear(cb_quad, context.fx_c, context.fy_c, context.depth10)
        cr = bilinear(cr_quad, context.fx_c, context.fy_c, context.depth10)
    else:
        cb, cr = previous
    return y, cb, cr


# ----------------------------------------------------------------------------
# Convert, accumulate, normalize
# ----------------------------------------------------------------------------


def convert(config: Config, y: int, cb: int, cr: int):
    """(R, G, B) in 10.2 fixed, clamped to 0..4096."""
    dy = y - 4 * config.y_offset
    dcb = cb - 4 * config.c_offset
    dcr = cr - 4 * config.c_offset
    rgb = []
    for row in range(3):
        ca, cb_coef, cc = (signed(c, 14) for c in config.coeff[3 * row:3 * row + 3])
        value = (ca * dy + cb_coef * dcb + cc * dcr + 512) >> 10
        rgb.append(clamp(value, 0, ONE))
    return tuple(rgb)


class Accumulator:
    """Per-lane weighted accumulation and normalization."""

    def __init__(self):
        self.acc = [0, 0, 0]
        self.wsum = 0

    def add(self, weight: int, rgb, first: bool):
        if first:
            self.acc = [weight * c for c in rgb]
            self.wsum = weight
        else:
            self.acc = [a + weight * c for a, c in zip(self.acc, rgb)]
            self.wsum += weight
        for a in self.acc:
            if a >> ACC_WIDTH:
                raise OverflowError("accumulator exceeds 26 bits")

    def normalized(self):
        """(X_R, X_G, X_B), each value * 2^-24 in 0..1."""
        count = self.wsum >> 8
        if not 1 <= count <= MAX_PROBES:
            raise ValueError(f"weight sum {self.wsum} gives no probe count")
        return tuple(min((a * R16[count]) >> 12, 1 << 24) for a in self.acc)

    def result(self):
        """(R, G, B) FP16 bit patterns."""
        return tuple(fp16(x) for x in self.normalized())


# ----------------------------------------------------------------------------
# Whole pixel
# ----------------------------------------------------------------------------


@dataclass
class ProbeTrace:
    """Per-probe intermediate values of sample()."""

    probe: Probe
    luma_quad: int
    cb_quad: int
    cr_quad: int
    y: int
    cb: int
    cr: int
    rgb: tuple


@dataclass
class Sample:
    """sample() result: RGBA FP16 and the intermediate values."""

    rgba: tuple
    record: PixelRecord
    probes: list
    trace: list
    acc: tuple
    wsum: int
    normalized: tuple

    @property
    def result_rgb(self) -> int:
        """48-bit lane result {B, G, R}."""
        r, g, b, _ = self.rgba
        return (b << 32) | (g << 16) | r


def sample(config: Config, pixel: Pixel, position: int = 0,
           both: bool = False, texture=None) -> Sample:
    """Sample one pixel end to end.

    texture(descriptor, component, level, x0, y0) returns a 40-bit quad; the
    default is fetch_quad on the synthetic test texture.
    """
    if texture is None:
        def texture(descriptor, component, level, x0, y0):
            return fetch_quad(config, descriptor, component, level, x0, y0)

    record = footprint(config, pixel, position, both)
    probe_list = probes(config, record)
    accumulator = Accumulator()
    previous = (0, 0)
    trace = []

    for probe in probe_list:
        level, x0, y0 = probe.luma
        luma_quad = texture(record.descriptor, COMP_Y, level, x0, y0)
        cb_quad = cr_quad = 0
        if probe.chroma is not None:
            level_c, cx0, cy0 = probe.chroma
            cb_quad = texture(record.descriptor, COMP_CB, level_c, cx0, cy0)
            cr_quad = texture(record.descriptor, COMP_CR, level_c, cx0, cy0)
        y, cb, cr = filter_probe(probe.context, luma_quad, cb_quad, cr_quad,
                                 previous)
        previous = (cb, cr)
        rgb = convert(config, y, cb, cr)
        accumulator.add(probe.context.weight, rgb, probe.context.first)
        trace.append(ProbeTrace(probe, luma_quad, cb_quad, cr_quad, y, cb, cr,
                                rgb))

    red, green, blue = accumulator.result()
    return Sample(rgba=(red, green, blue, config.alpha & 0xFFFF),
                  record=record, probes=probe_list, trace=trace,
                  acc=tuple(accumulator.acc), wsum=accumulator.wsum,
                  normalized=accumulator.normalized())


# ----------------------------------------------------------------------------
# Port packing
# ----------------------------------------------------------------------------


def pack_result_beat(pixel0=None, pixel1=None) -> int:
    """160-bit result beat; each pixel is (rgba, tag) or None."""
    word = 0
    for p, entry in enumerate((pixel0, pixel1)):
        if entry is None:
            continue
        rgba, tag = entry
        data = 0
        for k, channel in enumerate(rgba):
            data |= (channel & 0xFFFF) << (16 * k)
        word |= data << (64 * p)
        word |= 1 << (128 + p)
        word |= (tag & 0x7FFF) << (130 + 15 * p)
    return word


def unpack_result_beat(word: int):
    """[(rgba, tag) or None, (rgba, tag) or None] of a result beat."""
    pixels = []
    for p in range(2):
        if not (word >> (128 + p)) & 1:
            pixels.append(None)
            continue
        data = (word >> (64 * p)) & ((1 << 64) - 1)
        rgba = tuple((data >> (16 * k)) & 0xFFFF for k in range(4))
        pixels.append((rgba, (word >> (130 + 15 * p)) & 0x7FFF))
    return pixels


def pack_request_slot(level: int, x: int, y: int, descriptor: int,
                      plane: int, lane: int) -> int:
    """64-bit texel request slot with its valid bit set."""
    return ((1 << 63) | ((lane & 0x3) << 40) | ((plane & 1) << 39)
            | ((descriptor & 0x7) << 36) | ((level & 0xF) << 32)
            | (wrap(y, 16) << 16) | wrap(x, 16))


def unpack_request_slot(slot: int):
    """dict of a 64-bit request slot, x and y signed."""
    return dict(valid=bool(slot >> 63), lane=(slot >> 40) & 0x3,
                plane=(slot >> 39) & 1, descriptor=(slot >> 36) & 0x7,
                level=(slot >> 32) & 0xF, y=signed(slot >> 16, 16),
                x=signed(slot, 16))


def pack_request_beat_slots(slots) -> int:
    """192-bit texel request beat from up to three 64-bit slots."""
    if len(slots) > 3:
        raise ValueError("a texel request beat holds three slots")
    word = 0
    for k, slot in enumerate(slots):
        word |= (slot & ((1 << 64) - 1)) << (64 * k)
    return word


def pack_return_slot(plane: int, lane: int, quad: int, cr_quad: int = 0) -> int:
    """85-bit texel return slot with its valid bit set."""
    return ((1 << 83) | ((lane & 0x3) << 81) | ((plane & 1) << 80)
            | ((cr_quad & ((1 << 40) - 1)) << 40) | (quad & ((1 << 40) - 1)))


def pack_return_beat(slots) -> int:
    """256-bit texel return beat from up to three 85-bit slots."""
    if len(slots) > 3:
        raise ValueError("a texel return beat holds three slots")
    word = 0
    for k, slot in enumerate(slots):
        word |= (slot & ((1 << 85) - 1)) << (85 * k)
    return word

