import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import rxfp_model as model  # noqa: E402


def line(paths, frames, errors=None):
    transmitter = model.Transmitter(paths)
    receiver = model.Receiver()
    for number in range(frames):
        receiver.frame(transmitter.frame(**(errors or {}).get(number, {})))
    return transmitter, receiver


def group_paths(pointers, mfi_start=11):
    """One VCAT group over every path, SQ reversed so that SQ order differs from path order."""
    return [model.PathSource(pointer=pointer, group=0, sequence=len(pointers) - 1 - number, mfi=mfi_start)
            for number, pointer in enumerate(pointers)]


@pytest.fixture(scope="module")
def clean():
    pointers = [(37 * number) % 783 for number in range(model.PATHS)]
    return line(group_paths(pointers), 8)


def test_keystream_starts_as_in_the_standard():
    assert model.KEYSTREAM[:8] == bytes.fromhex("FE041851E459D4FA")
    assert model.keystream(254)[:127] == model.keystream(254)[127:]


def test_frame_has_framing_and_overhead():
    transmitter = model.Transmitter(group_paths([0] * model.PATHS))
    frame = transmitter.frame()
    assert frame[:192] == bytes([model.A1]) * 192
    assert frame[192:384] == bytes([model.A2]) * 192
    assert len(model.words(frame)) == model.FRAME_WORDS


def test_clean_line_has_no_parity_errors(clean):
    _, receiver = clean
    assert receiver.b1_errors == 0
    assert receiver.b2_errors == 0
    assert sum(sink.b3_errors for sink in receiver.paths) == 0
    assert all(sink.interpreter.state == "NORM" for sink in receiver.paths)


def test_payload_comes_back_in_sequence_order(clean):
    _, receiver = clean
    members = list(range(model.PATHS))
    positions, stream = model.east_stream(receiver, members)
    assert len(positions) > 1000
    order = sorted(members, key=lambda member: receiver.paths[member].sequence)
    expected = [model.payload_hash(0, receiver.paths[member].sequence, position)
                for position in positions for member in order]
    assert stream == expected


def test_sequence_and_multiframe_are_read(clean):
    _, receiver = clean
    assert [sink.sequence for sink in receiver.paths] == list(range(model.PATHS - 1, -1, -1))
    assert all(sink.mfi is not None for sink in receiver.paths)


def test_parity_errors_are_counted_exactly():
    paths = group_paths([100] * model.PATHS)
    paths[5].b3_error = {4: 0x81}
    _, receiver = line(paths, 8, {3: {"b1_error": 0x07, "b2_error": {0: 0x01, 191: 0xF0}}})
    assert receiver.b1_errors == 3
    assert receiver.b2_errors == 5
    assert receiver.paths[5].b3_errors == 2
    assert sum(sink.b3_errors for sink in receiver.paths) == 2


def test_b2_leaves_out_only_the_regenerator_section_overhead():
    frame = bytearray(model.ROWS * model.ROW_BYTES)
    clean = model.b2_parity(frame)
    for row, column, counted in ((0, 0, False), (2, model.TOH_BYTES - 1, False), (0, model.TOH_BYTES, True),
                                 (2, model.ROW_BYTES - 1, True), (3, 0, True), (8, model.ROW_BYTES - 1, True)):
        hit = bytearray(frame)
        hit[model.byte_address(row, column)] = 0x01
        changed = [sts1 for sts1 in range(model.STS1) if model.b2_parity(hit)[sts1] != clean[sts1]]
        assert changed == ([column % model.STS1] if counted else [])


def test_justification_keeps_payload_continuous():
    paths = group_paths([200] * model.PATHS)
    paths[3].events = {4: "inc"}
    paths[9].events = {4: "dec"}
    _, receiver = line(paths, 8)
    assert receiver.counts["inc"] == 1
    assert receiver.counts["dec"] == 1
    assert receiver.paths[3].interpreter.active == 201
    assert receiver.paths[9].interpreter.active == 199
    for member in (3, 9):
        sink = receiver.paths[member]
        expected = [model.payload_hash(0, sink.sequence, model.C4_BYTES * mfi + index) for mfi, index, _ in sink.payload]
        assert [byte for _, _, byte in sink.payload] == expected


def test_new_data_flag_moves_the_pointer():
    paths = group_paths([300] * model.PATHS)
    paths[7].events = {4: ("ndf", 500)}
    _, receiver = line(paths, 6)
    assert receiver.counts["ndf"] == 1
    assert receiver.paths[7].interpreter.active == 500


def test_invalid_pointers_lead_to_loss_of_pointer():
    interpreter = model.PointerInterpreter()
    for _ in range(3):
        interpreter.frame(*model.pointer_bytes(10))
    assert interpreter.state == "NORM"
    for _ in range(7):
        interpreter.frame(0x6B, 0xFF)
    assert interpreter.state == "NORM"
    interpreter.frame(0x6B, 0xFF)
    assert interpreter.state == "LOP"


def test_three_ais_frames_give_ais():
    interpreter = model.PointerInterpreter()
    for _ in range(3):
        interpreter.frame(*model.pointer_bytes(10))
    interpreter.frame(*model.AIS)
    interpreter.frame(*model.AIS)
    assert interpreter.state == "NORM"
    interpreter.frame(*model.AIS)
    assert interpreter.state == "AIS"


def acquired(pointer):
    interpreter = model.PointerInterpreter()
    for _ in range(3):
        interpreter.frame(*model.pointer_bytes(pointer))
    assert (interpreter.state, interpreter.active) == ("NORM", pointer)
    return interpreter


INTERRUPTIONS = {
    "NDF": model.pointer_bytes(500, ndf=True),
    "AIS": model.AIS,
    "pointer out of range": model.pointer_bytes(900),
    "undefined NDF": (0x0A, 0xF4),
}


@pytest.mark.parametrize("interruption", INTERRUPTIONS, ids=list(INTERRUPTIONS))
def test_equal_new_pointers_must_be_consecutive(interruption):
    interpreter = model.PointerInterpreter()
    states = []
    for h1h2 in [model.pointer_bytes(500)] * 2 + [INTERRUPTIONS[interruption]] + [model.pointer_bytes(500)] * 3:
        interpreter.frame(*h1h2)
        states.append(interpreter.state)
    assert states == ["LOP"] * 5 + ["NORM"]
    assert interpreter.active == 500


def test_justification_ends_a_run_of_new_pointers():
    interpreter = acquired(100)
    for _ in range(2):
        interpreter.frame(*model.pointer_bytes(500))
    assert interpreter.frame(*model.pointer_bytes(100, invert_i=True)) == "inc"
    interpreter.frame(*model.pointer_bytes(500))
    assert (interpreter.state, interpreter.active) == ("NORM", 101)
    for _ in range(2):
        interpreter.frame(*model.pointer_bytes(500))
    assert (interpreter.state, interpreter.active) == ("NORM", 500)


def test_ring_position_is_continuous_across_frames():
    previous = None
    for mfi in range(40):
        for index in range(0, model.C4_BYTES, 4):
            address = model.ring_address(mfi, index)
            if previous is not None:
                assert address == (previous + 1) % model.RING_WORDS
            previous = address


def test_ring_layout_gives_each_word_one_place():
    places = {model.ring_location(member, address) for member in range(64) for address in range(model.RING_WORDS)}
    assert len(places) == 64 * model.RING_WORDS
    assert all(address < 1024 for _, address in places)
