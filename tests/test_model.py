"""Tests of the reference model and of the generated cases."""

import random
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import cdec_mbist
import cdec_model
import gen_cases
from cdec_model import Block, FormatError

CASES = REPOSITORY / "tests" / "cases"


# Packing by hand, apart from the model's own writer

def pack(fields):
    value = 0
    position = 0
    for field, width in fields:
        assert 0 <= field < (1 << width) or width == 0 and field == 0
        value |= field << position
        position += width
    return value, position


def to_beats(value, length):
    beats = -(-length // 256)
    return [(value >> (256 * number)) & ((1 << 256) - 1) for number in range(beats)]


def tile_header(beats_m1, colors_m1, codes, base, kind=0):
    fields = [(kind, 2), (beats_m1, 3), (colors_m1, 5)]
    fields += [(code, 3) for code in codes]
    fields += [(0, 10), (base, 32)]
    return fields


def shared_records(indices_by_pixel):
    fields = []
    for samples in indices_by_pixel:
        if len(samples) == 1:
            fields += [(1, 1), (samples[0], 5)]
        else:
            fields += [(0, 1)] + [(sample, 5) for sample in samples]
    return fields


def sample_of(beats, sample):
    last, data = beats[sample // 8]
    return (data >> (32 * (sample % 8))) & 0xFFFFFFFF


def times_x(state):
    state <<= 1
    if state >> 32:
        state ^= 0x100400007
    return state


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def rop_entry(last, data):
    return (last << 256) | (gen_cases.UNSPECIFIED_FLAG if data is None else data)


def stream_of(*packets):
    stream = []
    for beats in packets:
        stream += [(int(number == len(beats) - 1), data) for number, data in enumerate(beats)]
    return stream


class TileFormatTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(11)
        for _ in range(200):
            count = rng.randint(1, 32)
            codes = tuple(rng.randrange(8) for _ in range(4))
            unshared = set(rng.sample(range(64), rng.randint(0, gen_cases.most_unshared(count, codes))))
            colors = gen_cases.random_colors(rng, count, codes)
            indices, shared = gen_cases.random_index_map(rng, count, unshared)
            beats = cdec_model.encode_tile(colors, indices, codes, shared)
            self.assertEqual(cdec_model.decode_fields(beats), (colors, indices))

    def test_sign_extension_each_width(self):
        # Base 0x80 on every channel; residuals: red all ones, green sign bit
        # only, blue largest positive, alpha 1.
        expected = {
            0: (0x80, 0x80, 0x80, 0x80),
            1: (0x7F, 0x7F, 0x80, 0x7F),
            2: (0x7F, 0x7E, 0x81, 0x81),
            3: (0x7F, 0x7C, 0x83, 0x81),
            4: (0x7F, 0x78, 0x87, 0x81),
            5: (0x7F, 0x70, 0x8F, 0x81),
            6: (0x7F, 0x60, 0x9F, 0x81),
            7: (0x7F, 0x00, 0xFF, 0x81),
        }
        for code, channels in expected.items():
            width = (0, 1, 2, 3, 4, 5, 6, 8)[code]
            residuals = []
            if width:
                residuals = [((1 << width) - 1, width), (1 << (width - 1), width),
                             ((1 << (width - 1)) - 1, width), (1, width)]
            fields = tile_header(7, 1, (code,) * 4, 0x80808080) + residuals
            fields += shared_records([[1]] * 64)
            value, _ = pack(fields)
            beats = to_beats(value, 2048)
            colors, indices = cdec_model.decode_fields(beats)
            want = channels[0] | channels[1] << 8 | channels[2] << 16 | channels[3] << 24
            self.assertEqual(colors, [0x80808080, want], f"width code {code}")
            self.assertEqual(indices, [1] * 256)

    def test_channels_wrap(self):
        fields = tile_header(7, 2, (1, 2, 1, 2), 0xFF00FF00)
        fields += [(1, 1), (1, 2), (1, 1), (1, 2)]
        fields += [(0, 1), (3, 2), (0, 1), (3, 2)]
        fields += shared_records([[2]] * 64)
        value, _ = pack(fields)
        colors, _ = cdec_model.decode_fields(to_beats(value, 2048))
        self.assertEqual(colors, [0xFF00FF00, 0x00FF00FF, 0xFFFFFFFF])

    def test_shared_flag_expansion(self):
        colors = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
        residual_fields = [(0x11, 8)] * 12
        pixels = [[3], [0, 1, 2, 3], [2], [1, 1, 1, 1]] + [[3, 2, 1, 0]] * 60
        fields = tile_header(5, 3, (7,) * 4, colors[0]) + residual_fields + shared_records(pixels)
        value, length = pack(fields)
        self.assertEqual(length, 64 + 3 * 32 + 2 * 6 + 62 * 21)
        beats = to_beats(value, 6 * 256)
        output = cdec_model.decode_tile(beats)
        self.assertEqual([sample_of(output, s) for s in range(16)],
                         [colors[3]] * 4 + colors + [colors[2]] * 4 + [colors[1]] * 4)
        self.assertEqual(sample_of(output, 255), colors[0])

        # the encoder picks the shared record only where all samples agree
        indices = []
        for samples in pixels:
            indices += samples * 4 if len(samples) == 1 else samples
        encoded = [[3], [0, 1, 2, 3], [2], [1]] + [[3, 2, 1, 0]] * 60
        value, _ = pack(tile_header(5, 3, (7,) * 4, colors[0]) + residual_fields + shared_records(encoded))
        self.assertEqual(cdec_model.encode_tile(colors, indices, (7,) * 4, beats=6), to_beats(value, 6 * 256))
        with self.assertRaises(FormatError):
            cdec_model.encode_tile(colors, indices, (7,) * 4, shared=[True] * 64)

    def test_output_layout_and_settings(self):
        colors = [0x11223344, 0x55667788]
        indices = [sample % 2 for sample in range(256)]
        beats = cdec_model.encode_tile(colors, indices, (7,) * 4)
        expected = {
            (False, False): (0x11223344, 0x55667788),
            (True, False): (0x11443322, 0x55887766),
            (False, True): (0xFF223344, 0xFF667788),
            (True, True): (0xFF443322, 0xFF887766),
        }
        for settings, (even, odd) in expected.items():
            output = cdec_model.decode_tile(beats, *settings)
            self.assertEqual(len(output), 32)
            self.assertEqual([last for last, _ in output], [0] * 31 + [1])
            lanes = [even, odd] * 4
            word = sum(lane << (32 * number) for number, lane in enumerate(lanes))
            self.assertTrue(all(data == word for _, data in output), settings)

    def test_encoder_rejects_what_the_format_cannot_hold(self):
        with self.assertRaises(FormatError):
            cdec_model.encode_tile([0x00000000, 0x00000004], [0] * 256, (3, 3, 3, 3))
        with self.assertRaises(FormatError):
            cdec_model.encode_tile([0, 1], [2] * 256, (7, 7, 7, 7))
        with self.assertRaises(FormatError):
            cdec_model.encode_tile(list(range(32)), [number % 32 for number in range(256)], (7,) * 4)


class BlockTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(23)

    def tile(self, count=6):
        return gen_cases.random_tile(self.rng, count, (5, 5, 5, 5), 10)

    def config(self, swap_rb, force_alpha, beats=1):
        filler = [self.rng.getrandbits(256) for _ in range(beats)]
        return cdec_model.make_config_packet(swap_rb, force_alpha, beats, filler)

    def test_round_robin_from_slice_zero(self):
        tiles = [self.tile() for _ in range(6)]
        block = Block().run(stream_of(*tiles))
        for slice_number, numbers in enumerate(([0, 4], [1, 5], [2], [3])):
            expected = []
            for number in numbers:
                expected += cdec_model.decode_tile(tiles[number])
            self.assertEqual(block.outputs[slice_number], expected)
        self.assertEqual((block.error_count, block.tiles_accepted, block.configs_accepted), (0, 6, 0))

    def test_configuration_applies_to_later_tiles_only(self):
        tiles = [self.tile() for _ in range(4)]
        block = Block().run(stream_of(tiles[0], self.config(True, False), tiles[1],
                                      self.config(False, True, beats=3), tiles[2],
                                      self.config(False, False, beats=2), tiles[3]))
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(tiles[0]))
        self.assertEqual(block.outputs[1], cdec_model.decode_tile(tiles[1], True, False))
        self.assertEqual(block.outputs[2], cdec_model.decode_tile(tiles[2], False, True))
        self.assertEqual(block.outputs[3], cdec_model.decode_tile(tiles[3]))
        self.assertEqual(block.configs_accepted, 3)

    def test_configuration_reads_bits_32_and_33_only(self):
        packet = self.config(True, False)
        self.assertEqual((packet[0] >> 32) & 3, 1)
        packet[0] |= 0x3FFFFFFC << 32 | 0x3FFFE0
        tile = self.tile()
        block = Block().run(stream_of(packet, tile))
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(tile, True, False))

    def test_packet_longer_than_its_header(self):
        tile = self.tile()
        overlong = tile + [self.config(True, True)[0]]
        after = self.tile()
        stream = [(0, data) for data in overlong[:-1]] + [(1, overlong[-1])]
        block = Block().run(stream + stream_of(after))
        self.assertEqual(block.error_count, 1)
        self.assertEqual(block.tiles_accepted, 1)
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(after))

    def test_packet_cut_short(self):
        tile = self.tile(32)
        after = self.tile()
        stream = [(0, tile[0]), (1, tile[1])] + stream_of(after)
        block = Block().run(stream)
        self.assertEqual(block.error_count, 1)
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(after))
        self.assertEqual(block.outputs[1], [])

    def test_reserved_kinds(self):
        after = self.tile()
        stream = []
        for kind in (2, 3):
            reserved = self.tile()
            reserved[0] = (reserved[0] & ~3) | kind
            stream += stream_of(reserved)
            stream += [(0, reserved[0]), (1, reserved[1])]
        block = Block().run(stream + stream_of(after))
        self.assertEqual(block.error_count, 4)
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(after))

    def test_dropped_configuration_changes_nothing(self):
        packet = self.config(True, True, beats=3)
        tile = self.tile()
        block = Block().run([(0, packet[0]), (1, packet[1])] + stream_of(tile))
        self.assertEqual((block.error_count, block.configs_accepted), (1, 0))
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(tile))

    def test_error_counter_holds_at_255(self):
        drop = (1, cdec_model.make_header(2, 0))
        block = Block()
        for drops in range(1, 301):
            block.push(*drop)
            self.assertEqual(block.error_count, min(drops, 255), drops)
        tile = self.tile()
        block.run(stream_of(tile))
        self.assertEqual((block.error_count, block.tiles_accepted), (255, 1))
        self.assertEqual(block.outputs[0], cdec_model.decode_tile(tile))
        block.reset()
        block.run([drop] * 3)
        self.assertEqual(block.error_count, 3)

    def test_tile_past_its_end_is_unspecified(self):
        short = gen_cases.one_beat_tile(self.rng)
        with self.assertRaises(cdec_model.PastEndError):
            cdec_model.decode_fields(short)
        after = self.tile()
        block = Block().run(stream_of(short, after))
        self.assertEqual(block.outputs[0], [(int(beat == 31), None) for beat in range(32)])
        self.assertEqual(block.outputs[1], cdec_model.decode_tile(after))
        self.assertEqual((block.error_count, block.tiles_accepted), (0, 2))

    def test_index_above_colors_is_still_refused(self):
        fields = tile_header(7, 1, (7,) * 4, 0) + [(1, 32)] + shared_records([[2]] * 64)
        value, _ = pack(fields)
        with self.assertRaises(FormatError):
            Block().run(stream_of(to_beats(value, 2048)))


class MbistTest(unittest.TestCase):

    def test_tap_constant_matches_table_row(self):
        self.assertEqual(cdec_mbist.TABLE_11_4_DEGREE_32, "1 + x + x^2 + x^22 + x^32")
        row = cdec_mbist.parse_polynomial(cdec_mbist.TABLE_11_4_DEGREE_32)
        self.assertEqual(cdec_mbist.degree(row), 32)
        self.assertEqual(row, (1 << 32) | (1 << 22) | (1 << 2) | (1 << 1) | 1)
        self.assertEqual(cdec_mbist.TAP_CONSTANT, row & 0xFFFFFFFF)
        self.assertEqual(cdec_mbist.POLYNOMIAL, row)

    def test_primitivity_proof(self):
        steps = cdec_mbist.primitivity_proof(cdec_mbist.POLYNOMIAL, (3, 5, 17, 257, 65537), (2,))
        failed = [claim for claim, holds in steps if not holds]
        self.assertEqual(failed, [])
        self.assertEqual(len(steps), 14)

    def test_proof_rejects_polynomials_that_are_not_primitive(self):
        is_primitive = cdec_mbist.is_primitive
        self.assertTrue(is_primitive(0b10011, (3, 5), (2,)))
        self.assertFalse(is_primitive(0b11111, (3, 5), (2,)))
        self.assertFalse(is_primitive(0b10101, (3, 5), (2,)))
        self.assertFalse(is_primitive((1 << 32) | (1 << 22) | (1 << 2) | 1, (3, 5, 17, 257, 65537), (2,)))
        self.assertFalse(is_primitive(cdec_mbist.POLYNOMIAL, (3, 5, 17, 257, 65535), (2,)))

    def test_misr_step(self):
        step = cdec_mbist.misr_step
        self.assertEqual(step(0x80000000, 0), 0x00400007)
        self.assertEqual(step(0x00000001, 0), 0x00000002)
        self.assertEqual(step(0x00000000, 0x1234), 0x00001234)
        self.assertEqual(step(0xFFFFFFFF, 0x00000001), 0xFFBFFFF8)

    def test_fold_weights_groups(self):
        fold = cdec_mbist.fold
        self.assertEqual(fold(0xFFFFFFFF_FFFFFFFF, 64), 0x00400006)
        self.assertEqual(fold(1 << 32, 64), 0x00000002)
        self.assertEqual(fold(0x80000000 << 32, 64), 0x00400007)
        ones = 0
        term = 0xFFFFFFFF
        for _ in range(8):
            ones ^= term
            term = times_x(term)
        self.assertEqual(fold((1 << 256) - 1, 256), ones)

    def test_fold_does_not_cancel_on_solid_backgrounds(self):
        fold = cdec_mbist.fold
        rng = random.Random(4)
        for width in (64, 256):
            ones = (1 << width) - 1
            self.assertNotEqual(fold(ones, width), 0)
            word = rng.getrandbits(width)
            self.assertNotEqual(fold(word, width), fold(word ^ ones, width))
        for _, depth, width in cdec_mbist.MACROS:
            self.assertNotEqual(cdec_mbist.run_march(depth, width)[0], 0)

    def test_good_signature_against_serial_sum(self):
        for depth, width, folded in ((128, 64, 0x00400006), (64, 256, None)):
            if folded is None:
                folded = cdec_mbist.fold((1 << width) - 1, width)
            state = 0
            for element in (0, folded, 0, folded, 0):
                for _ in range(depth):
                    state = times_x(state) ^ element
            self.assertEqual(cdec_mbist.run_march(depth, width), (state, False))

    def test_free_directions_do_not_change_the_signature(self):
        base = list(cdec_mbist.MARCH_C_MINUS)
        for first in ("up", "down"):
            for final in ("up", "down"):
                elements = [(first, base[0][1])] + base[1:5] + [(final, base[5][1])]
                for _, depth, width in cdec_mbist.MACROS[3:5]:
                    self.assertEqual(cdec_mbist.run_march(depth, width, elements=elements),
                                     cdec_mbist.run_march(depth, width))

    def test_run_length(self):
        self.assertEqual(len(list(cdec_mbist.march_operations())), 1280)

    def test_stuck_at_zero_changes_signature_and_fails(self):
        for _, depth, width in cdec_mbist.MACROS:
            good, good_fail = cdec_mbist.run_march(depth, width)
            stuck, stuck_fail = cdec_mbist.run_march(depth, width, read_stuck_at_zero=True)
            self.assertFalse(good_fail)
            self.assertTrue(stuck_fail)
            self.assertNotEqual(good, stuck)


class GeneratedCasesTest(unittest.TestCase):

    def test_files_match_the_generator(self):
        for name, text in gen_cases.all_files().items():
            self.assertEqual((CASES / name).read_text(), text, name)

    def test_file_format(self):
        for path in sorted(CASES.glob("*.hex")):
            first, entries = read_hex(path)
            self.assertEqual(first, "// Generated by model/gen_cases.py; do not edit.")
            if ".l2." in path.name:
                self.assertEqual(entries[0], len(entries) - 1, path.name)
                self.assertTrue(all(entry >> 257 == 0 for entry in entries[1:]), path.name)
            if ".rop" in path.name:
                self.assertEqual(entries[0], len(entries) - 1, path.name)
                for entry in entries[1:]:
                    self.assertEqual(entry >> 258, 0, path.name)
                    if entry >> 257:
                        self.assertEqual(entry & ((1 << 256) - 1), 0, path.name)

    def test_every_case_rebuilds_from_its_l2_stream(self):
        for name in gen_cases.CASES:
            _, entries = read_hex(CASES / f"{name}.l2.hex")
            block = Block().run([(entry >> 256, entry & ((1 << 256) - 1)) for entry in entries[1:]])
            _, meta = read_hex(CASES / f"{name}.meta.hex")
            self.assertEqual(meta, [block.error_count, block.tiles_accepted, block.configs_accepted])
            for slice_number in range(4):
                _, rop = read_hex(CASES / f"{name}.rop{slice_number}.hex")
                self.assertEqual(rop[1:], [rop_entry(last, data) for last, data in block.outputs[slice_number]])

    def test_errors_case_counts(self):
        _, meta = read_hex(CASES / "errors.meta.hex")
        self.assertEqual(meta, [3, 8, 1])

    def test_drops_case_fills_the_counter(self):
        _, meta = read_hex(CASES / "drops.meta.hex")
        self.assertEqual(meta, [255, 9, 2])

    def test_workload_shape(self):
        _, entries = read_hex(CASES / "workload.l2.hex")
        self.assertEqual(entries[0], 64 * 8)
        beats = [entry & ((1 << 256) - 1) for entry in entries[1:]]
        lasts = [entry >> 256 for entry in entries[1:]]
        self.assertEqual(lasts, ([0] * 7 + [1]) * 64)
        for tile in range(64):
            packet = beats[8 * tile:8 * tile + 8]
            self.assertEqual(packet[0] & 0x3FFFFF, 0x3FFFFC)
            value = cdec_model.join_beats(packet)
            position = 64 + 31 * 32
            unshared = 0
            for _ in range(64):
                shared = (value >> position) & 1
                unshared += not shared
                position += 6 if shared else 21
            self.assertLessEqual(position, 2048)
            self.assertLessEqual(unshared, 40)
        for slice_number in range(4):
            _, rop = read_hex(CASES / f"workload.rop{slice_number}.hex")
            self.assertEqual(rop[0], 16 * 32)

    def test_only_single_beat_tiles_are_unspecified(self):
        for name in gen_cases.CASES:
            _, entries = read_hex(CASES / f"{name}.l2.hex")
            beats = [(entry >> 256, entry & ((1 << 256) - 1)) for entry in entries[1:]]
            one_beat = []
            position = 0
            while position < len(beats):
                header = cdec_model.parse_header(beats[position][1])
                length = next(number for number in range(position, len(beats)) if beats[number][0]) + 1 - position
                if header["kind"] == 0 and header["beats_m1"] == length - 1:
                    one_beat.append(length == 1)
                position += length
            flags = []
            for slice_number in range(4):
                _, rop = read_hex(CASES / f"{name}.rop{slice_number}.hex")
                for tile in range(len(rop[1:]) // 32):
                    tile_flags = {entry >> 257 for entry in rop[1 + 32 * tile:33 + 32 * tile]}
                    self.assertEqual(len(tile_flags), 1, name)
                    flags.append((tile * 4 + slice_number, tile_flags.pop()))
            self.assertEqual([flag for _, flag in sorted(flags)], [int(flag) for flag in one_beat], name)
            if name != "single_beat":
                self.assertNotIn(True, one_beat, name)

    def test_single_beat_shape(self):
        _, entries = read_hex(CASES / "single_beat.l2.hex")
        packets = []
        beats = []
        for entry in entries[1:]:
            beats.append(entry & ((1 << 256) - 1))
            if entry >> 256:
                kind = cdec_model.parse_header(beats[0])["kind"]
                packets.append(("t" if kind == 0 else "c") + str(len(beats)))
                beats = []
        text = " ".join(packets)

        # one round led by each slice, then three bursts
        round_text = "t3 t1 t1 t4 t1 t1 t1 t1 t1" + " c8" * 20
        self.assertTrue(text.startswith(" ".join([round_text] * 4)), text[:200])
        runs = [len(run.split()) for run in " ".join("t1" if name == "t1" else "|" for name in packets).split("|")]
        self.assertEqual([run for run in runs if run > 5], [24, 9, 16])
        _, meta = read_hex(CASES / "single_beat.meta.hex")
        self.assertEqual(meta, [0, 4 * 9 + 24 + 3 + 9 + 5 + 16 + 2, 4 * 20 + 3])

    def test_config_phases_shape(self):
        _, entries = read_hex(CASES / "config_phases.l2.hex")
        beats = [(entry >> 256, entry & ((1 << 256) - 1)) for entry in entries[1:]]
        self.assertEqual(len(beats), 40 * 4)
        settings_by_slice = [[] for _ in range(4)]
        counts_by_slice = [[] for _ in range(4)]
        for number in range(40):
            setting, tile = beats[4 * number], beats[4 * number + 1:4 * number + 4]
            self.assertEqual(setting[0], 1)
            self.assertEqual(setting[1] & 0x1F, 0x01)
            self.assertEqual([last for last, _ in tile], [0, 0, 1])
            colors, indices = cdec_model.decode_fields([data for _, data in tile])
            self.assertEqual(set(indices), set(range(len(colors))))
            for color in colors[-3:]:
                self.assertNotEqual(color & 0xFF, (color >> 16) & 0xFF)
            settings_by_slice[number % 4].append((setting[1] >> 32) & 3)
            counts_by_slice[number % 4].append(len(colors))
        for slice_number in range(4):
            settings = settings_by_slice[slice_number]
            self.assertTrue(all((first ^ second) & 1 for first, second in zip(settings, settings[1:])))
            counts = counts_by_slice[slice_number]
            self.assertEqual(set(counts), set(range(25, 33)))
            self.assertTrue({31, 32} <= set(counts[:-1]), slice_number)

    def test_input_gap_shape(self):
        for colors in range(3, 7):
            name = f"input_gap_{colors}"
            _, entries = read_hex(CASES / f"{name}.l2.hex")
            beats = [(entry >> 256, entry & ((1 << 256) - 1)) for entry in entries[1:]]
            self.assertEqual(len(beats), 32 * 8 + 1, name)

            # beat 129 of the file is a configuration packet at reset settings
            setting = beats[16 * 8]
            self.assertEqual(setting, (1, cdec_model.make_config_packet(False, False)[0]), name)
            tiles = beats[:16 * 8] + beats[16 * 8 + 1:]
            for number in range(32):
                tile = tiles[8 * number:8 * number + 8]
                self.assertEqual([last for last, _ in tile], [0] * 7 + [1], name)
                header = cdec_model.parse_header(tile[0][1])
                self.assertEqual(header["width_codes"], (7, 7, 7, 7), name)
                self.assertEqual(header["colors_m1"] + 1, colors if number == 24 else 32, name)

            # leaving the configuration packet out changes no sample
            block = Block().run(tiles)
            for slice_number in range(4):
                _, rop = read_hex(CASES / f"{name}.rop{slice_number}.hex")
                self.assertEqual(rop[1:], [rop_entry(last, data) for last, data in block.outputs[slice_number]])

    def test_mbist_file(self):
        _, entries = read_hex(CASES / "mbist.hex")
        self.assertEqual(len(entries), 24)
        self.assertEqual(entries[:12], cdec_mbist.signatures())
        self.assertEqual(entries[12:], [0] * 12)
        self.assertNotIn(0, entries[:12])


if __name__ == "__main__":
    unittest.main()
