import random

import pytest

import make_vectors
import reference as ref
from reference import Layout, Region


# mapping and split

def test_example_of_the_specification():
    layout = Layout(0, 0b0110, 0x40)
    assert ref.split(layout, 0x100, 0x0010_01C0, 7) == [
        ref.Fragment(2, 0x400C0, 4),
        ref.Fragment(1, 0x40100, 12),
    ]


def test_review_case_r1_offsets_split_in_opposite_orders():
    layout = Layout(0, 0b0011, 0)
    port0 = ref.split(layout, 0, 0x0C0, 7)
    port1 = ref.split(layout, 0, 0x1C0, 7)
    assert [f.channel for f in port0] == [0, 1]
    assert [f.channel for f in port1] == [1, 0]
    assert [f.beats for f in port0] == [4, 12]


def byte_map(layout, base_page, addr):
    """Mapping of one byte, written out from the rule rather than from channel_address."""
    offset = addr - base_page * 4096
    granule = 256 * 2 ** layout.granule
    chunk = offset // granule
    channels = [c for c in range(4) if layout.mask & (1 << c)]
    channel = channels[chunk % len(channels)]
    return channel, (layout.channel_base * 4096 + chunk // len(channels) * granule + offset % granule) % 2 ** 34


@pytest.mark.parametrize("granule", range(5))
@pytest.mark.parametrize("mask", make_vectors.LEGAL_MASKS)
def test_fragments_cover_every_beat_in_order(granule, mask):
    rng = random.Random(granule * 16 + mask)
    for _ in range(40):
        layout = Layout(granule, mask, rng.randrange(1 << 22))
        base_page = rng.randrange(1 << 20)
        length = rng.randrange(8)
        start = rng.randrange((4096 - 32 * (length + 1)) // 32 + 1) * 32
        addr = ((base_page + rng.randrange(8)) << 12) + start + rng.randrange(32) * (length == 0)
        fragments = ref.split(layout, base_page, addr, length)
        assert 1 <= len(fragments) <= 2
        assert sum(f.beats for f in fragments) == 2 * (length + 1)
        if len(fragments) == 2:
            assert fragments[0].channel != fragments[1].channel
        beat_addr = addr & ~31
        for fragment in fragments:
            for beat in range(fragment.beats // 2):
                channel, local = byte_map(layout, base_page, beat_addr)
                assert channel == fragment.channel
                assert local == (fragment.addr + 32 * beat) % 2 ** 34
                beat_addr += 32


def test_one_channel_region_keeps_a_straddling_burst_whole():
    layout = Layout(0, 0b0100, 0x10)
    assert ref.split(layout, 0, 0x0E0, 3) == [ref.Fragment(2, 0x100E0, 8)]


def test_largest_granule_never_splits():
    layout = Layout(4, 0b1111, 0)
    for addr in range(0, 4096 - 255, 32):
        assert len(ref.split(layout, 0, addr, 7)) == 1


def test_channel_address_wraps_at_2_to_the_34():
    layout = Layout(0, 0b0001, (1 << 22) - 1)
    assert ref.channel_address(layout, 0, 0x1000) == (0, 0)


def test_narrow_single_beat_uses_the_whole_beat():
    layout = Layout(1, 0b0011, 0)
    assert ref.split(layout, 0, 0x1F7, 0) == [ref.Fragment(0, 0x1E0, 2)]


# supported bursts and responses

@pytest.mark.parametrize("addr, length, size, burst, expected", [
    (0x000, 7, 5, ref.BURST_INCR, True),
    (0xF00, 7, 5, ref.BURST_INCR, True),
    (0xF20, 7, 5, ref.BURST_INCR, False),
    (0xFE0, 1, 5, ref.BURST_INCR, False),
    (0x000, 8, 5, ref.BURST_INCR, False),
    (0x000, 1, 4, ref.BURST_INCR, False),
    (0x000, 3, 5, ref.BURST_WRAP, False),
    (0x000, 3, 5, ref.BURST_FIXED, False),
    (0xFFF, 0, 0, ref.BURST_FIXED, True),
    (0x013, 0, 2, ref.BURST_WRAP, True),
])
def test_supported(addr, length, size, burst, expected):
    assert ref.supported(addr, length, size, burst) == expected


def test_lowest_enabled_region_wins_and_decerr_comes_first():
    layout = Layout(0, 1, 0)
    regions = [Region(0x10, 0x1F, layout, enable=False), Region(0x18, 0x20, layout), Region(0x10, 0x30, layout)]
    assert ref.match_region(regions, 0x10 << 12) == 2
    assert ref.match_region(regions, 0x18 << 12) == 1
    assert ref.match_region(regions, 0x31 << 12) is None
    assert ref.decode(regions, 0x31 << 12, 3, burst=ref.BURST_WRAP).resp == ref.RESP_DECERR
    assert ref.decode(regions, 0x10 << 12, 3, burst=ref.BURST_WRAP).resp == ref.RESP_SLVERR
    good = ref.decode(regions, (0x18 << 12) + 0x40, 3)
    assert good.resp == ref.RESP_OKAY and good.region == 1 and len(good.fragments) == 1


# response order

def test_order_checker_accepts_interleaved_ids():
    checker = ref.check_trace([
        ("AR", 1, 1, "a"), ("AR", 2, 0, "b"), ("AR", 1, 0, "c"),
        ("R", 1, False, "a"), ("R", 2, True, "b"), ("R", 1, True, "a"), ("R", 1, True, "c"),
        ("AW", 5), ("AW", 6), ("B", 5), ("B", 6),
    ])
    assert checker.idle()


@pytest.mark.parametrize("events", [
    [("AR", 1, 0, "a"), ("AR", 1, 0, "b"), ("R", 1, True, "b")],
    [("AR", 1, 1), ("R", 1, True)],
    [("AR", 1, 0), ("R", 1, False)],
    [("R", 3, True)],
    [("AW", 1), ("AW", 2), ("B", 2)],
    [("B", 1)],
])
def test_order_checker_rejects(events):
    with pytest.raises(ref.OrderError):
        ref.check_trace(events)


# migration page state

@pytest.mark.parametrize("state, pointer, expected", [
    (ref.IDLE, 0, "ooooo"),
    (ref.DRAIN, 0, "ooooo"),
    (ref.COPY, 0, "hoooo"),
    (ref.COPY, 2, "nnhoo"),
    (ref.COPY, 4, "nnnnh"),
    (ref.DONE, 5, "nnnnn"),
    (ref.FAILED, 2, "nnooo"),
])
def test_page_layout(state, pointer, expected):
    letters = {"old": "o", "new": "n", "held": "h"}
    assert "".join(letters[ref.page_layout(state, pointer, page)] for page in range(5)) == expected


def test_migration_layout_follows_the_pointer():
    old = Layout(0, 0b0011, 0)
    new = Layout(2, 0b1100, 0x100)
    region = Region(0x40, 0x47, old)
    assert ref.migration_layout(region, new, ref.COPY, 3, 0x42 << 12) is new
    assert ref.migration_layout(region, new, ref.COPY, 3, 0x43 << 12) is None
    assert ref.migration_layout(region, new, ref.COPY, 3, 0x44 << 12) is old


# station

def configured_station(pages=8, old=(0, 0b0011, 0x10), target=(1, 0b1100, 0x10)):
    station = ref.Station()
    assert station.write(0x100, 0x400) is not None
    assert station.write(0x104, 0x400 + pages - 1) is not None
    assert station.write(0x108, 1 | old[0] << 4 | old[1] << 8) is not None
    assert station.write(0x10C, old[2]) is not None
    assert station.write(ref.REGISTER_MIG_REGION, 0) is not None
    assert station.write(ref.REGISTER_MIG_LAYOUT, target[0] | target[1] << 8) is not None
    assert station.write(ref.REGISTER_MIG_CHANNEL_BASE, target[2]) is not None
    return station


def reason(station):
    return station.read(ref.REGISTER_MIG_STATUS) >> 8 & 15


def test_start_runs_to_done():
    station = configured_station()
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) == 1
    assert station.read(ref.REGISTER_MIG_STATUS) & 7 == ref.DRAIN
    for _ in range(8):
        station.record_page()
    assert station.read(ref.REGISTER_MIG_STATUS) & 7 == ref.DONE
    assert station.read(ref.REGISTER_MIG_POINTER) == 8
    assert station.read(0x108) == 1 | 1 << 4 | 0b1100 << 8
    assert station.read(0x10C) == 0x10


def test_refusal_reasons():
    station = configured_station()
    station.write(ref.REGISTER_MIG_REGION, 3)
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is None
    assert reason(station) == ref.REFUSE_DISABLED

    station = configured_station(target=(5, 0b1100, 0))
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is None
    assert reason(station) == ref.REFUSE_ILLEGAL_LAYOUT

    station = configured_station(target=(0, 0b0111, 0))
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is None
    assert reason(station) == ref.REFUSE_ILLEGAL_LAYOUT

    station = configured_station()
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is not None
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is None
    assert reason(station) == ref.REFUSE_BUSY
    assert station.read(ref.REGISTER_MIG_STATUS) & 7 == ref.DRAIN


@pytest.mark.parametrize("old, target, refused", [
    ((0, 0b0011, 0x10), (0, 0b0110, 0x13), True),
    ((0, 0b0011, 0x10), (0, 0b0110, 0x14), False),
    ((0, 0b0011, 0x10), (0, 0b1100, 0x10), False),
    ((0, 0b0001, 0x10), (0, 0b1111, 0x0F), True),
    ((0, 0b0001, 0x10), (0, 0b1111, 0x0E), False),
])
def test_overlap(old, target, refused):
    station = configured_station(pages=8, old=old, target=target)
    accepted = station.write(ref.REGISTER_MIG_COMMAND, 1) is not None
    assert accepted != refused
    assert reason(station) == (ref.REFUSE_OVERLAP if refused else ref.REFUSE_NONE)


def test_failed_region_resumes_with_its_recorded_target_and_blocks_others():
    station = configured_station()
    station.write(ref.REGISTER_MIG_COMMAND, 1)
    station.record_page()
    station.fail()
    assert station.write(0x108, 1) is None
    station.write(ref.REGISTER_MIG_LAYOUT, 7)
    station.write(ref.REGISTER_MIG_REGION, 1)
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is None
    assert reason(station) == ref.REFUSE_BUSY
    station.write(ref.REGISTER_MIG_REGION, 0)
    assert station.write(ref.REGISTER_MIG_COMMAND, 1) is not None
    assert station.read(ref.REGISTER_MIG_POINTER) == 1
    assert station.recorded_target == Layout(1, 0b1100, 0x10)


def test_register_errors():
    station = configured_station()
    assert station.read(0x3F0) is None
    assert station.write(ref.REGISTER_ID, 1) is None
    assert station.write(ref.REGISTER_MIG_POINTER, 1) is None
    assert station.write(0x118, 1 | 5 << 4 | 1 << 8) is None
    assert station.write(0x118, 5 << 4 | 1 << 8) is not None
    assert station.write(ref.REGISTER_MIG_COMMAND, 0) == 0
    assert station.read(ref.REGISTER_MIG_COMMAND) == 0
    station.write(ref.REGISTER_MIG_COMMAND, 1)
    assert station.write(0x100, 0) is None
    assert station.write(0x110, 0) is not None
    station.restoring = True
    assert station.read(ref.REGISTER_ID) is None


# vectors

def test_vector_file_is_current():
    assert make_vectors.OUTPUT.read_text() == make_vectors.render(make_vectors.vectors())


def test_vectors_cover_the_mapping_space():
    words = make_vectors.vectors()
    assert len(words) >= 2000
    fields = [make_vectors.decode(word) for word in words]
    assert {(f["granule"], f["mask"]) for f in fields} == {
        (g, m) for g in range(5) for m in make_vectors.LEGAL_MASKS}
    assert {f["axlen"] for f in fields} == set(range(8))
    assert any(f["fragments"] == 2 for f in fields)
    assert any(f["addr"] % 32 and f["axlen"] == 0 for f in fields)
    assert any(f["f0_addr"] < f["channel_base"] << 12 for f in fields)
    for word, f in zip(words, fields):
        assert word & ((1 << 67) - 1) == 0
        assert 2 <= f["f0_beats"] <= 16
        expected = ref.split(Layout(f["granule"], f["mask"], f["channel_base"]), f["base_page"], f["addr"], f["axlen"])
        assert f["fragments"] == len(expected)
        assert (f["f0_channel"], f["f0_addr"], f["f0_beats"]) == tuple(vars(expected[0]).values())
        if len(expected) == 2:
            assert (f["f1_channel"], f["f1_addr"], f["f1_beats"]) == tuple(vars(expected[1]).values())
        else:
            assert (f["f1_channel"], f["f1_addr"], f["f1_beats"]) == (0, 0, 0)
