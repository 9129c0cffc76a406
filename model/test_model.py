import filecmp
import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import vpe_model as vpe


def matrix_with(**entries):
    """Coefficient list with the named entries (c01 ... c32) set and the rest zero."""
    names = ["c01", "c02", "c03", "c10", "c12", "c13", "c20", "c21", "c23", "c30", "c31", "c32"]
    return [entries.get(name, (0, 0)) for name in names]


def samples_with(**entries):
    """Four samples with the named ones (x0 ... x3) set and the rest zero."""
    return [entries.get("x{}".format(k), (0, 0)) for k in range(4)]


def word(line, symbol, tone):
    """Nonzero sample word that names its line, symbol and tone."""
    return 1 << 30 | line << 24 | symbol << 16 | tone


def line_stream(line, symbols):
    """Item stream of whole symbols on one line."""
    items = []
    for symbol in symbols:
        words = [[word(line, symbol % 4, t) for t in range(vpe.TONES)]]
        if line == 0:
            items += vpe.local_items(make_cases.local_beats(words, symbol % 4))
        else:
            items += vpe.peer_items(make_cases.peer_beats(words, symbol % 4, line), line)
    return items


def words_of(releases, line):
    """Sample words of one line in release order."""
    return [vpe.pack_sample(release.samples[line]) for release in releases]


# lane arithmetic

LANE_CASES = [
    # samples, coefficients, shift, lane, result
    (samples_with(x0=(100, -3)), matrix_with(), 7, 0, (100, -3)),
    (samples_with(x1=(64, -64)), matrix_with(c01=(1, 0)), 7, 0, (1, 0)),
    (samples_with(x1=(63, -65)), matrix_with(c01=(1, 0)), 7, 0, (0, -1)),
    (samples_with(x1=(-1, 1)), matrix_with(c01=(1, 0)), 1, 0, (0, 1)),
    (samples_with(x1=(5, 7)), matrix_with(c01=(3, 2)), 0, 0, (1, 31)),
    (samples_with(x3=(10, 20)), matrix_with(c23=(2, 0)), 0, 2, (20, 40)),
    (samples_with(x2=(-4, 9)), matrix_with(c12=(0, -1)), 0, 1, (9, 4)),
    (samples_with(x0=(32767, -32768), x1=(32767, -32768)), matrix_with(c01=(127, 0)), 0, 0, (32767, -32768)),
    (samples_with(x0=(32767, -32768), x1=(32767, -32768)), matrix_with(c01=(127, 0)), 15, 0, (255, -255)),
    (samples_with(x0=(-32768, -32768), x1=(-32768, -32768), x2=(-32768, -32768), x3=(32767, 32767)),
     matrix_with(c30=(-128, 127), c31=(-128, 127), c32=(-128, 127)), 15, 3, (893, 131)),
    (samples_with(x0=(-32768, -32768), x1=(-32768, -32768), x2=(-32768, -32768), x3=(32767, 32767)),
     matrix_with(c30=(-128, 127), c31=(-128, 127), c32=(-128, 127)), 0, 3, (32767, 32767)),
]


@pytest.mark.parametrize("samples, coefficients, shift, k, result", LANE_CASES)
def test_lane_by_hand(samples, coefficients, shift, k, result):
    assert vpe.lane(samples, coefficients, shift)[k] == result


def test_lane_rejects_half_down_rounding():
    results = vpe.lane(samples_with(x1=(64, -64)), matrix_with(c01=(1, 0)), 7)
    assert results[0] != (0, -1)
    with pytest.raises(AssertionError):
        test_lane_by_hand(samples_with(x1=(64, -64)), matrix_with(c01=(1, 0)), 7, 0, (0, -1))


def test_accumulator_stays_in_27_bits():
    extremes = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    parts = [(-128, -128), (-128, 127), (127, -128), (127, 127)]
    for x in extremes:
        for own in extremes:
            for c in parts:
                for k in range(4):
                    samples = [x] * 4
                    samples[k] = own
                    vpe.lane_accumulate(samples, [c] * 12, k)


def test_coefficient_word_layout():
    matrix = matrix_with(c01=(1, -1), c02=(-128, 127), c32=(5, 6))
    words = vpe.coefficient_words(matrix)
    assert words[0] == 0x807F01FF
    assert words[5] == 0x05060000
    assert vpe.coefficient_matrix(words) == matrix
    assert words[0] != 0x01FF807F


def test_group_shift():
    assert [vpe.group_shift(0x76543210, tone) for tone in (0, 63, 64, 200, 511)] == [0, 0, 1, 3, 7]
    assert vpe.group_shift(0x76543210, 64) != 0


# crc-32 framing

def test_crc_matches_zlib():
    rng = random.Random(5)
    beats = [rng.getrandbits(64) for _ in range(256)]
    data = b"".join(beat.to_bytes(8, "little") for beat in beats)
    assert vpe.crc32_frame(beats) == zlib.crc32(data)
    assert vpe.crc32_frame([int.from_bytes(b"12345678", "little")]) == zlib.crc32(b"12345678")

    beats[100] ^= 1 << 37
    assert vpe.crc32_frame(beats) != zlib.crc32(data)


def test_fabric_frame():
    results = [vpe.Release(2, tone, [(tone, -tone), (1, tone), (2, tone), (3, -tone)]) for tone in range(vpe.TONES)]
    beats = vpe.fabric_egress(results)
    assert len(beats) == 256 * 3 + 3
    assert [beat.line for beat in beats[:6]] == [1, 2, 3, 1, 2, 3]
    assert beats[1].data == (2 << 16 | 1) << 32 | 2 << 16
    assert [beat.user for beat in beats[:4]] == [5, 5, 5, 4]
    assert [beat.last for beat in beats[-4:]] == [0, 1, 1, 1]

    for dest in (1, 2, 3):
        frame = [beat.data for beat in beats[:-3] if beat.line == dest]
        data = b"".join(value.to_bytes(8, "little") for value in frame)
        assert beats[-4 + dest] == vpe.Beat(zlib.crc32(data), 4, 1, dest)
        assert beats[-4 + dest].data != zlib.crc32(data[8:])


def test_line_egress_marks():
    results = [vpe.Release(1, tone, [(-1, 2)] * 4) for tone in (0, 1, 511)]
    beats = vpe.line_egress(results)
    assert [(beat.user, beat.last) for beat in beats] == [(3, 0), (2, 0), (2, 1)]
    assert beats[0].data == 0xFFFF0002
    assert beats[2].last != 0


# alignment and release

def test_align_same_number():
    streams = [line_stream(line, [2, 3]) for line in range(4)]
    assert vpe.align(streams)[0] == 2
    assert vpe.align(streams)[0] != 3


def test_align_waits_for_one_number():
    streams = [line_stream(0, [1, 2, 3])] + [line_stream(line, [2, 3]) for line in (1, 2, 3)]
    shared, marks = vpe.align(streams)
    assert (shared, marks[0]) == (2, 512)


def test_align_rejects_lines_two_apart():
    streams = [line_stream(0, [1, 2])] + [line_stream(line, [3, 0]) for line in (1, 2, 3)]
    with pytest.raises(ValueError):
        vpe.align(streams)


def test_release_aligned_start():
    streams = [line_stream(line, [1, 2, 3]) for line in range(4)]
    releases, errors = vpe.store(streams)
    assert errors == [0, 0, 0, 0]
    assert [(r.symbol, r.tone) for r in releases] == [(s, t) for s in (2, 3) for t in range(vpe.TONES)]
    for line in range(4):
        assert words_of(releases, line) == [word(line, s, t) for s in (2, 3) for t in range(vpe.TONES)]
    assert releases[0].symbol != 1


def test_release_skewed_start():
    streams = [line_stream(0, [1, 2, 3, 4])] + [line_stream(line, [2, 3, 4]) for line in (1, 2, 3)]
    releases, errors = vpe.store(streams)
    assert errors == [0, 0, 0, 0]
    assert (releases[0].symbol, len(releases)) == (3, 1024)
    assert words_of(releases, 0)[:2] == [word(0, 3, 0), word(0, 3, 1)]
    assert words_of(releases, 0)[0] != word(0, 2, 0)


def test_misplaced_tlast_fills_line():
    streams = [line_stream(line, [1, 2, 3]) for line in range(4)]
    streams[0][512 + 5] = streams[0][512 + 5]._replace(last=1)
    releases, errors = vpe.store(streams)
    assert errors == [1, 0, 0, 0]
    words = words_of(releases, 0)
    assert words[4] == word(0, 2, 4)
    assert words[5:512] == [0] * 507
    assert words[512:] == [word(0, 3, t) for t in range(vpe.TONES)]
    assert words[5] != word(0, 2, 5)


def test_lost_symbol_fills_by_distance():
    streams = [line_stream(0, [1, 2]) + line_stream(0, [4, 5])] + [line_stream(line, [1, 2, 3, 4, 5]) for line in (1, 2, 3)]
    releases, errors = vpe.store(streams)
    assert errors == [1, 0, 0, 0]
    words = words_of(releases, 0)
    assert len(releases) == 4 * vpe.TONES
    assert words[512:1024] == [0] * 512
    assert words[1024] == word(0, 0, 0)
    assert words[1024] != 0


def test_missing_peer_beat_caught_at_tlast():
    beats = make_cases.peer_beats([[word(3, s, t) for t in range(vpe.TONES)] for s in (1, 2)], 1, 3)
    beats[256 + 20] = beats[256 + 20]._replace(line=0)
    streams = [line_stream(line, [1, 2]) for line in range(3)] + [vpe.peer_items(beats, 3)]
    releases, errors = vpe.store(streams)
    assert errors == [0, 0, 0, 1]
    words = words_of(releases, 3)
    assert words[39] == word(3, 2, 39)
    assert words[40:509] == [word(3, 2, t) for t in range(42, 511)]
    assert words[509:] == [0, 0, 0]
    assert words[40] != word(3, 2, 40)


def test_truncated_symbol_restarts_line():
    streams = [line_stream(0, [1, 2])[:512 + 300] + line_stream(0, [3])] + [line_stream(line, [1, 2, 3]) for line in (1, 2, 3)]
    releases, errors = vpe.store(streams)
    assert errors == [1, 0, 0, 0]
    words = words_of(releases, 0)
    assert words[299] == word(0, 2, 299)
    assert words[300:512] == [0] * 212
    assert words[512:] == [word(0, 3, t) for t in range(vpe.TONES)]
    assert words[512] != 0


def test_symbol_number_change_discards_rest():
    streams = [line_stream(line, [1, 2, 3]) for line in range(4)]
    streams[1][512 + 100] = streams[1][512 + 100]._replace(symbol=3)
    releases, errors = vpe.store(streams)
    assert errors == [0, 1, 0, 0]
    words = words_of(releases, 1)
    assert words[99] == word(1, 2, 99)
    assert words[100:512] == [0] * 412
    assert words[512:] == [word(1, 3, t) for t in range(vpe.TONES)]
    assert words[101] != word(1, 2, 101)


def test_bad_tone_zero_fills_symbol():
    streams = [line_stream(line, [1, 2, 3, 4]) for line in range(4)]
    streams[0][1024] = streams[0][1024]._replace(first=0)
    releases, errors = vpe.store(streams)
    assert errors == [1, 0, 0, 0]
    words = words_of(releases, 0)
    assert words[512:1024] == [0] * 512
    assert words[1024:] == [word(0, 0, t) for t in range(vpe.TONES)]
    assert words[512] != word(0, 3, 0)


def test_last_mark_on_tone_zero_not_checked():
    streams = [line_stream(line, [1, 2, 3]) for line in range(4)]
    streams[0][1024] = streams[0][1024]._replace(last=1)
    releases, errors = vpe.store(streams)
    assert errors == [0, 0, 0, 0]
    assert words_of(releases, 0)[512] == word(0, 3, 0)
    assert words_of(releases, 0)[512] != 0


def test_peer_tlast_keeps_low_word():
    beats = make_cases.peer_beats([[word(2, s, t) for t in range(vpe.TONES)] for s in (1, 2)], 1, 2)
    beats[256 + 100] = beats[256 + 100]._replace(last=1)
    streams = [line_stream(line, [1, 2]) for line in (0, 1)] + [vpe.peer_items(beats, 2), line_stream(3, [1, 2])]
    releases, errors = vpe.store(streams)
    assert errors == [0, 0, 1, 0]
    words = words_of(releases, 2)
    assert words[200] == word(2, 2, 200)
    assert words[201:] == [0] * 311
    assert words[201] != word(2, 2, 201)


# generated cases

def test_saturation_check():
    rng = random.Random(2)
    matrices, symbols = make_cases.saturation_data(rng, 3)
    coefficients = make_cases.store_words(matrices)
    local = make_cases.local_beats(symbols[0], 3)
    fabric = make_cases.interleave([make_cases.peer_beats(symbols[line], 3, line) for line in (1, 2, 3)])
    streams = [vpe.local_items(local)] + [vpe.peer_items(fabric, line) for line in (1, 2, 3)]
    releases = vpe.store(streams)[0]
    assert make_cases.saturation_misses(releases, coefficients, make_cases.SATURATION_SHIFTS) == []
    assert make_cases.saturation_misses(releases, coefficients, 0x77777777) != []


def framing_by_hand(seed, first_symbol, zeroed, shifted, early):
    """Expected streams of a framing case from its clean samples, with the lost tones placed by hand."""
    count = 6
    shift_register, coefficients, local, peers = make_cases.random_case(seed, first_symbol, count)
    streams = [vpe.local_items(local)] + [vpe.peer_items(beats, line) for line, beats in zip((1, 2, 3), peers)]
    words = [[item.data for item in items[vpe.TONES:]] for items in streams]
    for line, symbol, tone in shifted:
        start = (symbol - 1) * vpe.TONES
        words[line][start + tone:start + vpe.TONES - 2] = words[line][start + tone + 2:start + vpe.TONES]
    for line, symbol, tone in zeroed:
        start = (symbol - 1) * vpe.TONES
        words[line][start + tone:start + vpe.TONES] = [0] * (vpe.TONES - tone)

    # a tone-0 beat one symbol ahead: its symbol is filled, the beat opens the next one, and the rest of that is filled
    for line, symbol, kept in early:
        start = (symbol - 1) * vpe.TONES
        opening = words[line][start:start + kept]
        words[line][start:start + 2 * vpe.TONES] = [0] * vpe.TONES + opening + [0] * (vpe.TONES - kept)
    positions = (count - 1) * vpe.TONES
    releases = [vpe.Release((first_symbol + 1 + p // vpe.TONES) % 4, p % vpe.TONES,
                            [vpe.unpack_sample(words[line][p]) for line in range(4)]) for p in range(positions)]
    results = vpe.precode(releases, coefficients, shift_register)
    return vpe.line_egress(results), vpe.fabric_egress(results)


def read_case(name):
    """Stimulus and expected beats of a generated case."""
    folder = make_cases.CASES / name

    def entries(file):
        return [int(line, 16) for line in (folder / file).read_text().splitlines() if not line.startswith("//")]

    def local(value):
        return vpe.Beat(value & 0xFFFFFFFF, value >> 32 & 7, value >> 35, 0)

    def fabric(value):
        return vpe.Beat(value & (1 << 64) - 1, value >> 64 & 7, value >> 67 & 1, value >> 68)

    config = entries("config.hex")
    coefficients = entries("coefficients.hex")
    return (config, [coefficients[512 * m:512 * m + 512] for m in range(vpe.STORES)],
            [local(value) for value in entries("local.hex")], [fabric(value) for value in entries("fabric.hex")],
            [local(value) for value in entries("expected_local.hex")],
            [fabric(value) for value in entries("expected_fabric.hex")])


@pytest.mark.parametrize("name, seed, first_symbol, zeroed, shifted, early, errors", [
    ("framing_local", 3, 1, [(0, 1, 200), (0, 2, 300), (0, 3, 100)], [], [(0, 4, 1)], [5, 0, 0, 0]),
    ("framing_peer", 4, 0, [(2, 1, 201), (2, 2, 300), (2, 3, 100), (3, 4, 509)], [(3, 4, 40)], [(2, 4, 2)], [0, 0, 5, 1]),
])
def test_framing_cases_by_hand(name, seed, first_symbol, zeroed, shifted, early, errors):
    config, coefficients, local, fabric, expected_local, expected_fabric = read_case(name)
    assert vpe.run(local, fabric, coefficients, config[0]) == (expected_local, expected_fabric, errors)
    assert framing_by_hand(seed, first_symbol, zeroed, shifted, early) == (expected_local, expected_fabric)
    assert framing_by_hand(seed, first_symbol, zeroed[1:], shifted, early) != (expected_local, expected_fabric)
    assert framing_by_hand(seed, first_symbol, zeroed, shifted, []) != (expected_local, expected_fabric)


def differing_files(first, second):
    """Case files that differ between two case trees, or exist in one only."""
    names = sorted({path.relative_to(first) for path in first.rglob("*.hex")} |
                   {path.relative_to(second) for path in second.rglob("*.hex")})
    return [name for name in names
            if not (first / name).exists() or not (second / name).exists()
            or not filecmp.cmp(first / name, second / name, shallow=False)]


def test_cases_are_current(tmp_path):
    make_cases.main(tmp_path / "cases")
    assert len(list((tmp_path / "cases").rglob("*.hex"))) == 24
    assert differing_files(tmp_path / "cases", make_cases.CASES) == []

    changed = tmp_path / "cases" / "saturation" / "config.hex"
    changed.write_text(changed.read_text().replace("f710f710", "f710f711"))
    assert differing_files(tmp_path / "cases", make_cases.CASES) == [Path("saturation/config.hex")]
