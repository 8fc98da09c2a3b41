"""Reference model of the Lakelet-CDEC tile format, decoder and block."""

KIND_TILE = 0
KIND_CONFIG = 1

BEAT_BITS = 256
HEADER_BITS = 64
MAX_BEATS = 8
PIXELS = 64
SAMPLES = 256
OUTPUT_BEATS = 32
SLICES = 4
MAX_COLORS = 32
INDEX_BITS = 5
SHARED_RECORD_BITS = 1 + INDEX_BITS
UNSHARED_RECORD_BITS = 1 + 4 * INDEX_BITS
ERROR_COUNT_LIMIT = 255

WIDTH_OF_CODE = (0, 1, 2, 3, 4, 5, 6, 8)
CODE_OF_WIDTH = {width: code for code, width in enumerate(WIDTH_OF_CODE)}

CHANNEL_SHIFTS = (0, 8, 16, 24)


class FormatError(ValueError):
    """A tile that the format cannot express, or whose decode is unspecified."""


class PastEndError(FormatError):
    """A tile whose fields run past its last beat."""


def channel(color, number):
    return (color >> CHANNEL_SHIFTS[number]) & 0xFF


def pack_color(channels):
    value = 0
    for number, byte in enumerate(channels):
        value |= (byte & 0xFF) << CHANNEL_SHIFTS[number]
    return value


def sign_extend(value, width):
    if width == 0:
        return 0
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


def residual_range(width):
    if width == 0:
        return 0, 0
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def split_beats(packet, beats):
    mask = (1 << BEAT_BITS) - 1
    return [(packet >> (BEAT_BITS * number)) & mask for number in range(beats)]


def join_beats(beats):
    packet = 0
    for number, data in enumerate(beats):
        packet |= data << (BEAT_BITS * number)
    return packet


class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def put(self, field, width):
        if field < 0 or field >> width:
            raise FormatError(f"{field} does not fit in {width} bits")
        self.value |= field << self.position
        self.position += width


class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def take(self, width):
        if self.position + width > self.length:
            raise PastEndError("field runs past the end of the tile")
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


# Header

def make_header(kind, beats_m1, colors_m1=0, width_codes=(0, 0, 0, 0), base=0,
                reserved=0):
    header = kind & 0x3
    header |= (beats_m1 & 0x7) << 2
    header |= (colors_m1 & 0x1F) << 5
    for number, code in enumerate(width_codes):
        header |= (code & 0x7) << (10 + 3 * number)
    header |= (reserved & 0x3FF) << 22
    header |= (base & 0xFFFFFFFF) << 32
    return header


def parse_header(beat):
    return {
        "kind": beat & 0x3,
        "beats_m1": (beat >> 2) & 0x7,
        "colors_m1": (beat >> 5) & 0x1F,
        "width_codes": tuple((beat >> (10 + 3 * number)) & 0x7 for number in range(4)),
        "base": (beat >> 32) & 0xFFFFFFFF,
    }


def make_config_packet(swap_rb, force_alpha, beats=1, filler=None):
    """Beats of a configuration packet.

    filler gives the packet's other bits; only kind, length and the two
    settings are written over it.
    """
    packet = list(filler) if filler else [0] * beats
    if len(packet) != beats:
        raise FormatError("filler must have one word a beat")
    fixed = 0x3 | (0x7 << 2) | (0x3 << 32)
    settings = int(bool(swap_rb)) | (int(bool(force_alpha)) << 1)
    packet[0] = (packet[0] & ~fixed) | make_header(KIND_CONFIG, beats - 1, base=settings)
    return packet


# Encoder

def pixel_shared(indices, pixel):
    samples = indices[4 * pixel:4 * pixel + 4]
    return all(sample == samples[0] for sample in samples)


def tile_bits(colors, width_codes, shared):
    residual_width = sum(WIDTH_OF_CODE[code] for code in width_codes)
    records = sum(SHARED_RECORD_BITS if flag else UNSHARED_RECORD_BITS for flag in shared)
    return HEADER_BITS + (colors - 1) * residual_width + records


def encode_tile(colors, indices, width_codes, shared=None, beats=None, reserved=0,
                padding=0):
    """Beats of a tile packet.

    shared gives each pixel's flag; by default a pixel is shared when its four
    samples have one index. padding fills the bits after the index map.
    """
    if not 1 <= len(colors) <= MAX_COLORS:
        raise FormatError("a tile has 1 to 32 colors")
    if len(indices) != SAMPLES:
        raise FormatError("a tile has 256 sample indices")
    if any(not 0 <= index < len(colors) for index in indices):
        raise FormatError("index at or above the number of colors")
    if shared is None:
        shared = [pixel_shared(indices, pixel) for pixel in range(PIXELS)]
    for pixel in range(PIXELS):
        if shared[pixel] and not pixel_shared(indices, pixel):
            raise FormatError(f"pixel {pixel} is marked shared but its samples differ")

    length = tile_bits(len(colors), width_codes, shared)
    needed = -(-length // BEAT_BITS)
    if beats is None:
        beats = needed
    if not needed <= beats <= MAX_BEATS:
        raise FormatError(f"tile needs {needed} beats, asked for {beats}")

    writer = BitWriter()
    writer.put(make_header(KIND_TILE, beats - 1, len(colors) - 1, width_codes,
                           colors[0], reserved), HEADER_BITS)

    # residuals
    widths = [WIDTH_OF_CODE[code] for code in width_codes]
    for number in range(1, len(colors)):
        for channel_number, width in enumerate(widths):
            difference = (channel(colors[number], channel_number)
                          - channel(colors[number - 1], channel_number)) & 0xFF
            residual = sign_extend(difference, 8)
            low, high = residual_range(width)
            if not low <= residual <= high:
                raise FormatError(f"color {number} channel {channel_number}: "
                                  f"residual {residual} needs more than {width} bits")
            writer.put(residual & ((1 << width) - 1), width)

    # index map
    for pixel in range(PIXELS):
        samples = indices[4 * pixel:4 * pixel + 4]
        if shared[pixel]:
            writer.put(1, 1)
            writer.put(samples[0], INDEX_BITS)
        else:
            writer.put(0, 1)
            for sample in samples:
                writer.put(sample, INDEX_BITS)

    spare = beats * BEAT_BITS - writer.position
    writer.put(padding & ((1 << spare) - 1), spare)
    return split_beats(writer.value, beats)


# Decoder

def decode_fields(beats):
    """Colors and the 256 sample indices of one tile packet."""
    header = parse_header(beats[0])
    if header["kind"] != KIND_TILE:
        raise FormatError("not a tile")
    length = BEAT_BITS * (header["beats_m1"] + 1)
    if len(beats) != header["beats_m1"] + 1:
        raise FormatError("beat count differs from the header")
    reader = BitReader(join_beats(beats), length)
    reader.take(HEADER_BITS)

    count = header["colors_m1"] + 1
    widths = [WIDTH_OF_CODE[code] for code in header["width_codes"]]
    colors = [header["base"]]
    for _ in range(1, count):
        previous = colors[-1]
        channels = []
        for channel_number, width in enumerate(widths):
            residual = sign_extend(reader.take(width), width)
            channels.append(channel(previous, channel_number) + residual)
        colors.append(pack_color(channels))

    indices = []
    for _ in range(PIXELS):
        if reader.take(1):
            indices += [reader.take(INDEX_BITS)] * 4
        else:
            indices += [reader.take(INDEX_BITS) for _ in range(4)]
    if any(index >= count for index in indices):
        raise FormatError("index at or above the number of colors")
    return colors, indices


def apply_settings(color, swap_rb, force_alpha):
    if swap_rb:
        color = (color & 0xFF00FF00) | ((color & 0xFF) << 16) | ((color >> 16) & 0xFF)
    if force_alpha:
        color |= 0xFF000000
    return color


def samples_to_beats(samples):
    beats = []
    for number in range(OUTPUT_BEATS):
        data = 0
        for lane in range(8):
            data |= samples[8 * number + lane] << (32 * lane)
        beats.append((int(number == OUTPUT_BEATS - 1), data))
    return beats


def decode_tile(beats, swap_rb=False, force_alpha=False):
    """The 32 output beats of one tile, as (last, data) pairs."""
    colors, indices = decode_fields(beats)
    colors = [apply_settings(color, swap_rb, force_alpha) for color in colors]
    return samples_to_beats([colors[index] for index in indices])


def unspecified_tile():
    """Output of a tile whose fields run past its end: 32 beats of unknown data."""
    return [(int(number == OUTPUT_BEATS - 1), None) for number in range(OUTPUT_BEATS)]


# Block

class Block:
    """Ingress framing, configuration and round-robin dispatch of cdec_top."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.swap_rb = False
        self.force_alpha = False
        self.error_count = 0
        self.tiles_accepted = 0
        self.configs_accepted = 0
        self.next_slice = 0
        self.outputs = [[] for _ in range(SLICES)]
        self.packet = []
        self.discarding = False

    def drop(self):
        self.error_count = min(self.error_count + 1, ERROR_COUNT_LIMIT)

    def push(self, last, data):
        if self.discarding:
            if last:
                self.discarding = False
            return

        self.packet.append(data)
        header = parse_header(self.packet[0])
        beat = len(self.packet) - 1

        # framing check
        if last and beat < header["beats_m1"]:
            self.drop()
            self.packet = []
            return
        if beat < header["beats_m1"]:
            return
        if not last:
            self.drop()
            self.packet = []
            self.discarding = True
            return

        packet, self.packet = self.packet, []
        if header["kind"] == KIND_TILE:
            self.accept_tile(packet)
        elif header["kind"] == KIND_CONFIG:
            self.swap_rb = bool(header["base"] & 1)
            self.force_alpha = bool(header["base"] & 2)
            self.configs_accepted += 1
        else:
            self.drop()

    def accept_tile(self, packet):
        slice_number = self.next_slice
        try:
            output = decode_tile(packet, self.swap_rb, self.force_alpha)
        except PastEndError:
            output = unspecified_tile()
        self.outputs[slice_number] += output
        self.tiles_accepted += 1
        self.next_slice = (slice_number + 1) % SLICES

    def run(self, stream):
        for last, data in stream:
            self.push(last, data)
        return self
