"""Reference model of rxfp: an OC-192 line generator and the receive path down to the east payload stream."""

from dataclasses import dataclass, field

# LINE STRUCTURE
ROWS = 9
ROW_BYTES = 17280
WORD_BYTES = 12
ROW_WORDS = ROW_BYTES // WORD_BYTES
FRAME_WORDS = ROWS * ROW_WORDS
STS1 = 192
PATHS = 64
TOH_BYTES = 3 * STS1
VC4_COLS = 261
VC4_BYTES = 9 * VC4_COLS
C4_BYTES = 9 * (VC4_COLS - 1)
POINTER_MAX = 782
RING_WORDS = 144
MULTIFRAME = 4096

A1 = 0xF6
A2 = 0x28
CONCATENATION = (0x93, 0xFF)
AIS = (0xFF, 0xFF)


def keystream(length):
    """Frame-synchronous scrambler output, 1 + x^6 + x^7, from the all-ones state."""
    state = 0x7F
    bits = []
    for _ in range(length * 8):
        out = (state >> 6) & 1
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
        bits.append(out)
    return bytes(int("".join(map(str, bits[k:k + 8])), 2) for k in range(0, len(bits), 8))


SCRAMBLED_BYTES = ROWS * ROW_BYTES - TOH_BYTES
KEYSTREAM = keystream(SCRAMBLED_BYTES)


def scramble(frame):
    """Scramble (or descramble) a frame in place: every byte after row 1's transport overhead."""
    for k in range(SCRAMBLED_BYTES):
        frame[TOH_BYTES + k] ^= KEYSTREAM[k]
    return frame


def bip8(data):
    parity = 0
    for byte in data:
        parity ^= byte
    return parity


def popcount8(value):
    return bin(value & 0xFF).count("1")


def path_of_sts1(sts1):
    return sts1 % PATHS


def byte_address(row, column):
    return row * ROW_BYTES + column


def payload_hash(group, sequence, position):
    """Payload byte of member SQ sequence of a group, at absolute C-4 position 2340 * MFI + i."""
    value = (group * 0x9E3779B1 + sequence * 0x85EBCA77 + position * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value & 0xFF


# POINTER WORDS
def pointer_bytes(value, ndf=False, invert_i=False, invert_d=False):
    """H1 and H2 for an AU-4 pointer, with the NDF set or with the I or D bits inverted."""
    flag = 0b1001 if ndf else 0b0110
    word = (flag << 12) | (0b10 << 10) | (value & 0x3FF)
    if invert_i:
        word ^= 0b1010101010
    if invert_d:
        word ^= 0b0101010101
    return (word >> 8) & 0xFF, word & 0xFF


def decode_pointer(h1, h2):
    word = (h1 << 8) | h2
    return (word >> 12) & 0xF, word & 0x3FF


def ndf_class(flag):
    """'enabled', 'disabled' or None, with a single bit error tolerated."""
    if bin(flag ^ 0b1001).count("1") <= 1:
        return "enabled"
    if bin(flag ^ 0b0110).count("1") <= 1:
        return "disabled"
    return None


# TRANSMITTER
@dataclass
class PathSource:
    """One STS-3c path as the far end sends it."""

    pointer: int = 0
    group: int = 0
    sequence: int = 0
    mfi: int = 0                                  # MFI of the next VC-4 to be built
    ais: bool = False
    events: dict = field(default_factory=dict)    # frame: "inc", "dec", ("ndf", value), "invalid", "conc_error"
    b3_error: dict = field(default_factory=dict)  # frame: mask XORed into the B3 byte sent in that frame
    vc4_index: int = 0
    vc4: list = field(default_factory=list)
    b3_previous: int = 0
    b3_running: int = 0
    pending: object = None


class Transmitter:
    """Builds scrambled frames with correct B1, B2 and B3, AU-4 pointers and H4 multiframes."""

    def __init__(self, paths):
        self.paths = paths
        self.frame_number = 0
        self.b1_previous = 0
        self.b2_previous = [0] * STS1
        for path in paths:
            # Row 1 of the first frame is offset 1566 of the pointer frame that started in the frame before.
            path.vc4_index = (1566 - 3 * path.pointer) % VC4_BYTES
            path.vc4 = self._vc4(path)

    def _vc4(self, path):
        """The next VC-4 of a path, POH included; B3 is filled in as it is sent."""
        mfi1 = path.mfi % 16
        mfi2 = path.mfi // 16
        nibble = {0: mfi2 >> 4, 1: mfi2 & 0xF, 14: path.sequence >> 4, 15: path.sequence & 0xF}.get(mfi1, 0)
        poh = [0x00, 0x00, 0x1B, 0x00, 0x00, (nibble << 4) | mfi1, 0x00, 0x00, 0x00]
        body = []
        for vc_row in range(9):
            body.append(poh[vc_row])
            for column in range(VC4_COLS - 1):
                index = vc_row * (VC4_COLS - 1) + column
                body.append(payload_hash(path.group, path.sequence, C4_BYTES * path.mfi + index))
        path.mfi = (path.mfi + 1) % MULTIFRAME
        return body

    def _next_byte(self, path):
        index = path.vc4_index
        if index == VC4_COLS:
            byte = path.b3_previous ^ path.b3_error.get(self.frame_number, 0)
        else:
            byte = path.vc4[index]
        if path.ais:
            byte = 0xFF
        path.b3_running ^= byte
        index += 1
        if index == VC4_BYTES:
            path.b3_previous = path.b3_running
            path.b3_running = 0
            index = 0
            path.vc4 = self._vc4(path)
        path.vc4_index = index
        return byte

    def _pointer_words(self, frame, number):
        for path_number, path in enumerate(self.paths):
            event = path.events.get(number)
            for position, sts1 in enumerate((path_number, path_number + PATHS, path_number + 2 * PATHS)):
                if path.ais:
                    h1, h2 = AIS
                elif position > 0:
                    h1, h2 = pointer_bytes(path.pointer) if event == "conc_error" else CONCATENATION
                elif event == "inc":
                    h1, h2 = pointer_bytes(path.pointer, invert_i=True)
                elif event == "dec":
                    h1, h2 = pointer_bytes(path.pointer, invert_d=True)
                elif isinstance(event, tuple):
                    h1, h2 = pointer_bytes(event[1], ndf=True)
                elif event == "invalid":
                    h1, h2 = 0x6B, 0xFF
                else:
                    h1, h2 = pointer_bytes(path.pointer)
                frame[byte_address(3, sts1)] = h1
                frame[byte_address(3, STS1 + sts1)] = h2
            path.pending = event

    def _payload(self, frame):
        """Path bytes in line order; a pointer frame runs from row 4 (G.707 numbering) after H3 to row 3 of the next."""
        for row in range(ROWS):
            for group in range(2 if row == 3 else 3, ROW_BYTES // STS1):
                for sts1 in range(STS1):
                    path = self.paths[path_of_sts1(sts1)]
                    if row == 3 and group == 2 and path.pending != "dec":
                        continue
                    if row == 3 and group == 3 and path.pending == "inc":
                        continue
                    if row == 3 and group == 3 and isinstance(path.pending, tuple) and sts1 < PATHS:
                        path.pointer = path.pending[1]
                        path.vc4_index = (VC4_BYTES - 3 * path.pointer) % VC4_BYTES
                        path.b3_running = 0
                        path.vc4 = self._vc4(path)
                    frame[byte_address(row, group * STS1 + sts1)] = self._next_byte(path)
            if row == 3:
                for path in self.paths:
                    if path.pending == "inc":
                        path.pointer = (path.pointer + 1) % (POINTER_MAX + 1)
                    elif path.pending == "dec":
                        path.pointer = (path.pointer - 1) % (POINTER_MAX + 1)

    def frame(self, b1_error=0, b2_error=None):
        """One scrambled frame as a bytearray of 155,520 bytes."""
        frame = bytearray(ROWS * ROW_BYTES)
        for column in range(STS1):
            frame[byte_address(0, column)] = A1
            frame[byte_address(0, STS1 + column)] = A2
            frame[byte_address(0, 2 * STS1 + column)] = column + 1
        frame[byte_address(1, 0)] = self.b1_previous ^ b1_error
        for sts1 in range(STS1):
            frame[byte_address(4, sts1)] = self.b2_previous[sts1] ^ (b2_error or {}).get(sts1, 0)
        self._pointer_words(frame, self.frame_number)
        self._payload(frame)
        self.frame_number += 1
        self.b2_previous = b2_parity(frame)
        scramble(frame)
        self.b1_previous = bip8(frame)
        return frame


def b2_parity(frame):
    """BIP-8 of each STS-1 over an unscrambled frame less the regenerator section overhead (rows 1 to 3 of the
    overhead columns in G.707 numbering)."""
    parity = [0] * STS1
    for row in range(ROWS):
        base = row * ROW_BYTES
        for column in range(TOH_BYTES if row < 3 else 0, ROW_BYTES):
            parity[column % STS1] ^= frame[base + column]
    return parity


def words(frame):
    """The frame as 96-bit line words, bit 95 first."""
    return [int.from_bytes(frame[k:k + WORD_BYTES], "big") for k in range(0, len(frame), WORD_BYTES)]


# RECEIVER
I_BITS = 0b1010101010
D_BITS = 0b0101010101


class PointerInterpreter:
    """ITU-T G.707 Annex C pointer interpreter of one AU-4 head."""

    def __init__(self):
        self.state = "LOP"
        self.active = None
        self.candidate = None
        self.candidate_count = 0
        self.invalid_count = 0
        self.ndf_count = 0
        self.ais_count = 0
        self.hold_off = 0

    def frame(self, h1, h2):
        """The event applied this frame: None, 'inc', 'dec' or 'ndf'."""
        flag, value = decode_pointer(h1, h2)
        kind = ndf_class(flag)
        hold = self.hold_off
        self.hold_off = max(0, self.hold_off - 1)

        # Any event other than a new_point ends the run of equal new pointers.
        counted = self.candidate_count
        self.candidate_count = 0

        if (h1, h2) == AIS:
            self.ais_count += 1
            self.invalid_count = 0
            self.ndf_count = 0
            if self.ais_count >= 3:
                self.state = "AIS"
                self.active = None
            return None
        self.ais_count = 0

        if kind == "enabled" and value <= POINTER_MAX:
            self.ndf_count += 1
            self.invalid_count = 0
            if self.ndf_count >= 8:
                self.state = "LOP"
                self.active = None
                return None
            if self.state in ("NORM", "AIS"):
                self.state = "NORM"
                self.active = value
                self.hold_off = 3
                return "ndf"
            self.invalid_count += 1
            return None
        self.ndf_count = 0

        if kind == "disabled" and self.state == "NORM" and value != self.active and hold == 0:
            difference = value ^ self.active
            i_votes = bin(difference & I_BITS).count("1")
            d_votes = bin(difference & D_BITS).count("1")
            if i_votes >= 3 and d_votes < 3:
                self.active = (self.active + 1) % (POINTER_MAX + 1)
                self.hold_off = 3
                self.invalid_count = 0
                return "inc"
            if d_votes >= 3 and i_votes < 3:
                self.active = (self.active - 1) % (POINTER_MAX + 1)
                self.hold_off = 3
                self.invalid_count = 0
                return "dec"

        if kind == "disabled" and value <= POINTER_MAX:
            self.invalid_count = 0
            if self.state == "NORM" and value == self.active:
                return None
            self.candidate_count = counted + 1 if value == self.candidate else 1
            self.candidate = value
            if self.candidate_count >= 3:
                self.state = "NORM"
                self.active = value
                self.candidate_count = 0
                return "new"
            return None

        self.invalid_count += 1
        if self.invalid_count >= 8:
            self.state = "LOP"
            self.active = None
        return None


@dataclass
class PathSink:
    interpreter: PointerInterpreter = field(default_factory=PointerInterpreter)
    vc4_index: object = None
    restart: bool = False
    event: object = None
    b3_running: int = 0
    b3_expected: object = None
    started: bool = False
    b3_errors: int = 0
    mfi: object = None
    mfi2_high: object = None
    sequence_high: object = None
    sequence: object = None
    mfi_errors: int = 0
    payload: list = field(default_factory=list)   # (mfi, i, byte)


class Receiver:
    """Receive model on aligned frames: descrambling, B1 and B2, pointers, SPE, B3, H4 and payload per path."""

    def __init__(self):
        self.b1_expected = None
        self.b2_expected = None
        self.b1_errors = 0
        self.b2_errors = 0
        self.paths = [PathSink() for _ in range(PATHS)]
        self.counts = {"inc": 0, "dec": 0, "ndf": 0, "new": 0}
        self.loopback = []

    def frame(self, scrambled):
        if self.b1_expected is not None:
            received = scrambled[byte_address(1, 0)] ^ KEYSTREAM[ROW_BYTES - TOH_BYTES]
            self.b1_errors += popcount8(self.b1_expected ^ received)
        self.b1_expected = bip8(scrambled)
        frame = scramble(bytearray(scrambled))
        self.loopback.extend(words(frame))
        if self.b2_expected is not None:
            for sts1 in range(STS1):
                self.b2_errors += popcount8(self.b2_expected[sts1] ^ frame[byte_address(4, sts1)])
        self.b2_expected = b2_parity(frame)

        for number, sink in enumerate(self.paths):
            before = sink.interpreter.active
            event = sink.interpreter.frame(frame[byte_address(3, number)], frame[byte_address(3, STS1 + number)])
            sink.event = event
            if event in self.counts:
                self.counts[event] += 1
            if sink.interpreter.state != "NORM":
                sink.vc4_index = None
            elif event in ("ndf", "new") or before is None:
                sink.restart = True
        self._walk(frame)

    def _walk(self, frame):
        for row in range(ROWS):
            for group in range(2 if row == 3 else 3, ROW_BYTES // STS1):
                for sts1 in range(STS1):
                    sink = self.paths[path_of_sts1(sts1)]
                    if row == 3 and group == 2 and sink.event != "dec":
                        continue
                    if row == 3 and group == 3 and sink.event == "inc":
                        continue
                    if row == 3 and group == 3 and sink.restart and sts1 < PATHS:
                        sink.restart = False
                        sink.vc4_index = (VC4_BYTES - 3 * sink.interpreter.active) % VC4_BYTES
                        sink.b3_expected = None
                        sink.started = False
                        sink.b3_running = 0
                        sink.mfi = None
                    self._take(sink, frame[byte_address(row, group * STS1 + sts1)])

    def _take(self, sink, byte):
        if sink.vc4_index is None:
            return
        index = sink.vc4_index
        vc_row, vc_column = divmod(index, VC4_COLS)
        if index == 0:
            sink.b3_expected = sink.b3_running if sink.started else None
            sink.started = True
            sink.b3_running = 0
            if sink.mfi is not None:
                sink.mfi = (sink.mfi + 1) % MULTIFRAME
        sink.b3_running ^= byte
        if vc_column == 0 and vc_row == 1 and sink.b3_expected is not None:
            sink.b3_errors += popcount8(sink.b3_expected ^ byte)
        if vc_column == 0 and vc_row == 5:
            self._h4(sink, byte)
        if vc_column > 0 and sink.mfi is not None:
            sink.payload.append((sink.mfi, vc_row * (VC4_COLS - 1) + vc_column - 1, byte))
        sink.vc4_index = (index + 1) % VC4_BYTES

    def _h4(self, sink, h4):
        mfi1 = h4 & 0xF
        nibble = h4 >> 4
        if sink.mfi is not None and sink.mfi % 16 != mfi1:
            sink.mfi_errors += 1
            sink.mfi = None
        if mfi1 == 0:
            sink.mfi2_high = nibble
        elif mfi1 == 1 and sink.mfi2_high is not None and sink.mfi is None:
            sink.mfi = 16 * ((sink.mfi2_high << 4) | nibble) + 1
        elif mfi1 == 14:
            sink.sequence_high = nibble
        elif mfi1 == 15 and sink.sequence_high is not None:
            sink.sequence = (sink.sequence_high << 4) | nibble


def east_stream(receiver, members):
    """Bytes of one group in east order: row n of each member in SQ order, for the rows that every member holds."""
    by_sequence = sorted(members, key=lambda member: receiver.paths[member].sequence)
    tables = []
    for member in by_sequence:
        tables.append({C4_BYTES * mfi + index: byte for mfi, index, byte in receiver.paths[member].payload})
    common = set(tables[0])
    for table in tables[1:]:
        common &= set(table)
    stream = []
    for position in sorted(common):
        for table in tables:
            stream.append(table[position])
    return sorted(common), stream


def ring_address(mfi, index):
    """Deskew ring word of C-4 byte index of the VC-4 with this MFI."""
    return (9 * (mfi % 16) + index // 4) % RING_WORDS


def ring_location(member, address):
    """(macro, macro address) of a member's ring word."""
    if member < 63:
        return member % 9, RING_WORDS * (member // 9) + address
    return address % 9, 1008 + address // 9


def loopback_latency():
    """Registers from rx_data to lb_data for the earliest bit of a line word."""
    return 6
