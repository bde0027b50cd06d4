import lzma
import os
import random
from pathlib import Path

import pytest

import lze_model as model
import make_cases

FILTERS = [{"id": lzma.FILTER_LZMA1, "lc": 3, "lp": 0, "pb": 2, "dict_size": 8192}]
CASES_DIR = Path(os.environ.get("LZE_CASES", make_cases.CASES_DIR))
CASE_NAMES = sorted(path.name[:-len(".in.hex")] for path in CASES_DIR.glob("*.in.hex"))


def decode(stream):
    decoder = lzma.LZMADecompressor(format=lzma.FORMAT_RAW, filters=FILTERS)
    data = decoder.decompress(stream)
    assert decoder.eof, "stream has no end marker"
    assert not decoder.unused_data, "bytes after the end marker"
    return data


def replay_distances(tokens):
    reps = [1, 1, 1, 1]
    for token in tokens:
        if token.kind == model.MATCH:
            assert token.distance <= token.position
            reps = [token.distance] + reps[:3]
        elif token.kind == model.REP:
            assert reps[token.rep_index] <= token.position
            reps = [reps[token.rep_index]] + reps[:token.rep_index] + reps[token.rep_index + 1:]
        elif token.kind == model.SHORTREP:
            assert reps[0] <= token.position


def padded(data):
    extra = -len(data) % model.BEAT_BYTES
    return data + bytes(range(0xF0, 0xF0 + extra))


# generated cases

def test_cases_present():
    assert CASE_NAMES == sorted(make_cases.CASES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_decodes(name):
    blocks = model.read_input_hex(CASES_DIR / f"{name}.in.hex")
    streams = model.read_output_hex(CASES_DIR / f"{name}.out.hex")
    assert len(streams) == len(blocks)
    for block, stream in zip(blocks, streams):
        assert decode(stream) == block
        assert model.encode_block(block) == stream


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_is_current(name):
    input_text, output_text = make_cases.case_files(name)
    assert (CASES_DIR / f"{name}.in.hex").read_text() == input_text
    assert (CASES_DIR / f"{name}.out.hex").read_text() == output_text


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_reps_within_block(name):
    for block in make_cases.generate(name):
        replay_distances(model.select_tokens(block))


def test_equal_blocks_give_equal_streams():
    streams = model.read_output_hex(CASES_DIR / "equal_blocks.out.hex")
    assert streams[0] == streams[1] == streams[2]
    assert streams[3] == streams[4]


def test_full_block_ends_without_tlast():
    blocks = model.read_input_hex(CASES_DIR / "long_block_without_tlast.in.hex")
    assert [len(block) for block in blocks] == [8192, 64]


# random blocks against the standard decoder

def test_random_blocks_decode():
    rng = random.Random(11)
    for trial in range(300):
        size = 16 * rng.randint(1, 512 if trial % 20 == 0 else 24)
        alphabet = rng.randint(1, 256)
        data = bytearray()
        while len(data) < size:
            if data and rng.random() < 0.5:
                start = rng.randrange(len(data))
                for offset in range(rng.randint(1, 300)):
                    data.append(data[min(start + offset, len(data) - 1)])
            else:
                data += bytes(rng.randrange(alphabet) for _ in range(rng.randint(1, 12)))
        block = bytes(data[:size])
        tokens = model.select_tokens(block)
        replay_distances(tokens)
        assert decode(model.encode_tokens(tokens).range_coder.output) == block


# directed checks

def test_reps_start_at_block():
    searches = []
    tokens = model.select_tokens(bytes(8192), searches)
    assert tokens[0].kind == model.LITERAL
    assert (tokens[1].kind, tokens[1].position, tokens[1].length, tokens[1].rep_index) == (model.REP, 1, 273, 0)
    assert searches[0].rep_length == 0 and not searches[0].rep0_hit


def test_rep_distance_equal_to_position():
    searches = []
    tokens = model.select_tokens(padded(b"zz"), searches)
    assert searches[0].rep_length == 0
    assert searches[1].position == 1 and searches[1].rep0_hit
    assert tokens[1].kind == model.SHORTREP


def test_lazy_drops_shorter_choice():
    block = padded(b"abcQ" + b"bcdefgh" + b"R" + b"abcdefgh")
    tokens = model.select_tokens(block)
    first = make_cases.token_at(tokens, 12)
    second = make_cases.token_at(tokens, 13)
    assert first.kind == model.LITERAL
    assert (second.kind, second.length, second.distance) == (model.MATCH, 7, 9)


def test_lazy_keeps_equal_choice():
    block = padded(b"abcQ" + b"bcdR" + b"S" + b"abcdT")
    tokens = model.select_tokens(block)
    token = make_cases.token_at(tokens, 9)
    assert (token.kind, token.length, token.distance) == (model.MATCH, 3, 9)


def laid_out(segments, size=64):
    block = bytearray(range(0x80, 0x80 + size))
    for position, data in segments:
        block[position:position + len(data)] = data
    return bytes(block)


@pytest.mark.parametrize("chain_tail, kind, length", [(b"P", model.REP, 4), (b"wP", model.MATCH, 6)])
def test_rep_preferred_within_one_byte(chain_tail, kind, length):
    block = laid_out([(0, b"KLMNO" + chain_tail), (6, b"abcdefgh"), (14, b"#KLMNz"),
                      (36, b"abcdefgh!"), (45, b"KLMNOwV")])
    tokens = model.select_tokens(block)
    assert (make_cases.token_at(tokens, 36).kind, make_cases.token_at(tokens, 36).distance) == (model.MATCH, 30)
    token = make_cases.token_at(tokens, 45)
    assert (token.kind, token.length) == (kind, length)


def test_nice_length_skips_lazy():
    rng = random.Random(5)
    phrase = rng.randbytes(66)
    block = bytearray(rng.randbytes(512))
    block[0:65] = phrase[1:66]
    block[65] = phrase[65] ^ 0xFF
    block[100:164] = phrase[:64]
    block[164] = phrase[64] ^ 0xFF
    block[200:266] = phrase
    block[266] = block[65] ^ 0x0F
    tokens = model.select_tokens(bytes(block))
    token = make_cases.token_at(tokens, 200)
    assert token.kind in (model.MATCH, model.REP) and token.length == 64


def test_nice_length_first_candidate_wins():
    blocks = make_cases.generate("nice_length_order")
    tokens = model.select_tokens(blocks[0])
    assert (make_cases.token_at(tokens, 640).length, make_cases.token_at(tokens, 640).distance) == (200, 337)
    tokens = model.select_tokens(blocks[1])
    assert (make_cases.token_at(tokens, 640).length, make_cases.token_at(tokens, 640).distance) == (64, 304)
    searches = []
    tokens = model.select_tokens(blocks[2], searches)
    assert make_cases.token_at(tokens, 1473).kind == model.REP
    result = [search for search in searches if search.position == 1473][0]
    assert (result.rep_length, result.match_length, result.candidates) == (70, 0, 0)
    searches = []
    tokens = model.select_tokens(blocks[3], searches)
    token = make_cases.token_at(tokens, 1473)
    assert (token.kind, token.length, token.rep_index) == (model.REP, 64, 0)
    result = [search for search in searches if search.position == 1473][0]
    assert (result.rep_length, result.match_length, result.candidates) == (64, 0, 0)


def test_chain_depth_is_eight():
    rng = random.Random(9)
    block = padded(b"".join(b"abc" + rng.randbytes(5) for _ in range(12)))
    searches = []
    model.select_tokens(block, searches)
    assert max(search.candidates for search in searches) == 8


def test_stream_independent_of_previous_block(tmp_path):
    rng = random.Random(3)
    block = make_cases.TextSource(rng).block(4096)
    streams = []
    for previous in ([], [block[-2048:] + block[:2048]], [bytes(8192)], [rng.randbytes(8192)]):
        source = tmp_path / "blocks.in.hex"
        target = tmp_path / "blocks.out.hex"
        model.write_lines(source, model.input_hex_lines(previous + [block]))
        assert model.main(["encode", str(source), "-o", str(target)]) == 0
        streams.append(model.read_output_hex(target)[-1])
    assert len(set(streams)) == 1
    assert decode(streams[0]) == block


def test_token_dump_reencodes():
    block = make_cases.generate("o1_rep_restart")[0]
    result = model.compress_block(block)
    tokens = []
    for line in model.token_lines(0, result.tokens):
        fields = line.split()
        numbers = [int(field) for field in fields[:6]] + [int(field, 16) for field in fields[6:]]
        tokens.append(model.Token(*numbers[1:]))
    assert tokens == result.tokens
    assert bytes(model.encode_tokens(tokens).range_coder.output) == result.stream


def test_search_dump_fields():
    block = make_cases.generate("o1_rep_restart")[0]
    result = model.compress_block(block)
    lines = list(model.search_lines(0, result.searches))
    assert all(len(line.split()) == 12 for line in lines)
    positions = [int(line.split()[1]) for line in lines]
    assert positions == sorted(positions)


def test_rep_tie_takes_lowest_index():
    block = padded(b"abcdabcdabcdXYZ")
    links = model.chain_links(block)
    result = model.search(block, links, 8, (3, 8, 4, 1))
    assert (result.rep_length, result.rep_index) == (4, 1)


def test_chain_tie_takes_first_candidate():
    block = padded(b"abcdXabcdYabcdZ")
    links = model.chain_links(block)
    result = model.search(block, links, 10, (1, 1, 1, 1))
    assert (result.match_length, result.match_distance, result.candidates) == (4, 5, 2)


def test_chain_walk_stops_at_bad_link():
    block = padded(b"abcdXabcdYabcdZ")
    links = model.chain_links(block)
    links[10] = 10
    assert model.search(block, links, 10, (1, 1, 1, 1)).candidates == 0
    links[10] = 5
    links[5] = 7
    assert model.search(block, links, 10, (1, 1, 1, 1)).candidates == 1
    links[10] = None
    assert model.search(block, links, 10, (1, 1, 1, 1)).candidates == 0
