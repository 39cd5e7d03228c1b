import math
from dataclasses import dataclass, field

# BEAT KINDS
KIND_HEADER = 0
KIND_DATA = 1
KIND_COMMAND = 2
KIND_RESERVED = 3

# LINK COMMAND CODES
LGOOD = 1
LBAD = 2
LCRD = 3
LRTY = 4

# HEADER TYPES
TYPE_LMP = 0x00
TYPE_TP = 0x04
TYPE_DP = 0x08
TYPE_ITP = 0x0C

# TLP PDF CODES
PDF_HEADER = 1
PDF_DATA = 2
PDF_LAST_GOOD = 3
PDF_LAST_BAD = 4

# SIZES
BEAT_BYTES = 16
MAX_PAYLOAD = 1024
TLP_PAYLOAD = 256
CREDIT_BYTES = 64
INITIAL_PATH_CREDITS = 64
INITIAL_HEADER_CREDITS = 4
ENGINES = 5
MAX_ENGINES = 8
RING_NODE = 1

# LATENCY IN CORE CYCLES
HEADER_LATENCY = 7
LGOOD_LATENCY = 4
HEADER_LATENCY_LIMIT = 9
LGOOD_LATENCY_LIMIT = 7
LONGEST_TLP_BEATS = 17
HEADER_LATENCY_LOADED_LIMIT = HEADER_LATENCY + LONGEST_TLP_BEATS + (MAX_ENGINES - 1)

CORE_PERIOD_NS = 0.709
RING_PERIOD_NS = 5.0
ENGINE_GBPS = 20.0


# CRC FUNCTIONS

def crc(bits, width, poly, init, xorout):
    reg = init
    for bit in bits:
        feedback = ((reg >> (width - 1)) & 1) ^ bit
        reg = (reg << 1) & ((1 << width) - 1)
        if feedback:
            reg ^= poly
    return reg ^ xorout


def bits_of(value, count):
    return [(value >> i) & 1 for i in range(count)]


def crc16_header(header):
    return crc(bits_of(header, 96), 16, 0x100B, 0xFFFF, 0xFFFF)


def crc5_word(body):
    return crc(bits_of(body, 11), 5, 0x05, 0x1F, 0x1F)


def crc32_beats(beats):
    bits = []
    for beat in beats:
        bits += bits_of(beat, 128)
    return crc(bits, 32, 0x04C11DB7, 0xFFFFFFFF, 0xFFFFFFFF)


def hec(body):
    return crc(bits_of(body, 24), 8, 0x07, 0x00, 0x00)


# HUB SIDE ENCODING

@dataclass
class HubBeat:
    data: int
    kind: int
    sop: int = 1
    eop: int = 1
    bytes: int = 15
    adapter: int = 0


def make_header(packet_type, length=0, fill=0):
    header = fill & ((1 << 96) - 1)
    header &= ~0x1F
    header |= packet_type & 0x1F
    if packet_type == TYPE_DP:
        header &= ~(0xFFFF << 32)
        header |= (length & 0xFFFF) << 32
    return header


def header_type(header):
    return header & 0x1F


def header_length(header):
    if header_type(header) != TYPE_DP:
        return 0
    return (header >> 32) & 0xFFFF


def credit_type(header):
    return 1 if header_type(header) == TYPE_DP else 2


def oversize(header):
    return header_length(header) > MAX_PAYLOAD


def link_control_word(hseq):
    body = hseq & 0xF
    return (crc5_word(body) << 11) | body


def header_beat_data(header, hseq):
    header &= (1 << 96) - 1
    return header | (crc16_header(header) << 96) | (link_control_word(hseq) << 112)


def header_beat(header, hseq, adapter=0):
    return HubBeat(header_beat_data(header, hseq), KIND_HEADER, 1, 1, 15, adapter)


def command_word(code, argument):
    body = ((code & 0xF) << 4) | (argument & 0xF)
    return (crc5_word(body) << 11) | body


def command_beat(words, adapter=0):
    data = words[0]
    if len(words) == 2:
        data |= words[1] << 64
    return HubBeat(data, KIND_COMMAND, 1, 1, 15 if len(words) == 2 else 7, adapter)


def decode_command(word):
    body = word & 0x7FF
    code = (body >> 4) & 0xF
    argument = body & 0xF
    good = crc5_word(body) == (word >> 11) and (body >> 8) == 0
    if code not in (LGOOD, LBAD, LCRD, LRTY):
        good = False
    if code == LCRD and argument not in (1, 2):
        good = False
    return good, code, argument


def payload_beats(payload):
    beats = []
    for start in range(0, len(payload), BEAT_BYTES):
        chunk = payload[start:start + BEAT_BYTES]
        beats.append(int.from_bytes(chunk, "little"))
    return beats


def dpp_beats(payload, bad=False, adapter=0):
    beats = payload_beats(payload)
    checksum = crc32_beats(beats)
    if bad:
        checksum ^= 0xFFFFFFFF
    out = []
    for index, beat in enumerate(beats):
        out.append(HubBeat(beat, KIND_DATA, int(index == 0), 0, 15, adapter))
    out.append(HubBeat(checksum, KIND_DATA, 0, 1, 3, adapter))
    return out


# TUNNEL SIDE ENCODING

def tlp_header(pdf, hopid, length):
    body = ((pdf & 0xF) << 20) | ((hopid & 0x7FF) << 8) | (length & 0xFF)
    return (body << 8) | hec(body)


@dataclass
class Tlp:
    pdf: int
    hopid: int
    length: int
    beats: list = field(default_factory=list)
    last_bytes: int = 15

    @property
    def credits(self):
        if self.pdf == PDF_HEADER:
            return 1
        return data_tlp_credits(self.length)


def data_tlp_credits(length):
    return max(1, math.ceil(length / CREDIT_BYTES))


def header_tlp(header, hopid):
    beat = tlp_header(PDF_HEADER, hopid, 12) | ((header & ((1 << 96) - 1)) << 32)
    return Tlp(PDF_HEADER, hopid, 12, [beat], 15)


def data_tlps(payload, hopid, good=True):
    tlps = []
    for start in range(0, len(payload), TLP_PAYLOAD):
        chunk = payload[start:start + TLP_PAYLOAD]
        last = start + TLP_PAYLOAD >= len(payload)
        if not last:
            pdf = PDF_DATA
        elif good:
            pdf = PDF_LAST_GOOD
        else:
            pdf = PDF_LAST_BAD
        beats = [tlp_header(pdf, hopid, len(chunk) & 0xFF)] + payload_beats(chunk)
        tlps.append(Tlp(pdf, hopid, len(chunk), beats, (len(chunk) - 1) % BEAT_BYTES))
    return tlps


def packet_tlps(header, payload, hopid, good=True):
    return [header_tlp(header, hopid)] + data_tlps(payload, hopid, good)


def data_units(length):
    full, rest = divmod(length, TLP_PAYLOAD)
    return full * data_tlp_credits(TLP_PAYLOAD) + (data_tlp_credits(rest) if rest else 0)


def lost_tlp_credits(beats):
    """Credits of a TLP whose HEC failed, counted from its beats."""
    if beats == 1:
        return 1
    return max(1, math.ceil((beats - 1) / 4))


def packet_credits(length):
    return sum(tlp.credits for tlp in packet_tlps(make_header(TYPE_DP, length), bytes(length), 0))


def hec_syndrome(word):
    return hec((word >> 8) & 0xFFFFFF) ^ (word & 0xFF)


# Over the 32 header bits every single-bit error has its own syndrome, and no
# two-bit error gives zero or one of these.
SINGLE_BIT_SYNDROMES = {hec_syndrome(1 << bit): bit for bit in range(32)}


def locate_header_error(word):
    """The header word with a single-bit error flipped back, or None when the syndrome locates none."""
    syndrome = hec_syndrome(word)
    if syndrome == 0:
        return word
    bit = SINGLE_BIT_SYNDROMES.get(syndrome)
    return None if bit is None else word ^ (1 << bit)


def decode_tlp_header(word):
    body = (word >> 8) & 0xFFFFFF
    length = body & 0xFF
    return {
        "hec_good": hec(body) == (word & 0xFF),
        "length": 256 if length == 0 else length,
        "hopid": (body >> 8) & 0x7FF,
        "zero": (body >> 19) & 1,
        "pdf": (body >> 20) & 0xF,
    }


def reassemble(tlps):
    """Header, payload and verdict that the far adapter takes from one packet's TLPs."""
    header = tlps[0].beats[0] >> 32
    payload = b""
    good = True
    for tlp in tlps[1:]:
        data = b"".join(beat.to_bytes(16, "little") for beat in tlp.beats[1:])
        payload += data[:tlp.length]
        good = tlp.pdf != PDF_LAST_BAD
    return header, payload, good


# ENGINE RECEIVE RULES

DATA_NONE = 0
DATA_FORWARD = 1
DATA_DISCARD = 2


class LinkReceiver:
    """Header check, acknowledge and discard rules of one engine."""

    def __init__(self):
        self.expected_seq = 0
        self.waiting_retry = False
        self.data_mode = DATA_NONE
        self.payload = []
        self.header_errors = 0
        self.link_errors = 0
        self.bad_payloads = 0

    def receive(self, beat):
        events = []
        if beat.kind == KIND_HEADER:
            events += self._header(beat.data)
        elif beat.kind == KIND_DATA:
            events += self._data(beat)
        elif beat.kind == KIND_COMMAND:
            words = [beat.data & 0xFFFF]
            if beat.bytes == 15:
                words.append((beat.data >> 64) & 0xFFFF)
            for word in words:
                good, code, argument = decode_command(word)
                if not good:
                    self.link_errors = min(255, self.link_errors + 1)
                    continue
                if code == LRTY:
                    if not self.waiting_retry:
                        continue
                    self.waiting_retry = False
                events.append(("command", code, argument))
        return events

    def _header(self, data):
        header = data & ((1 << 96) - 1)
        hseq = (data >> 112) & 0xF
        lcw = (data >> 112) & 0x7FF
        crc16_good = crc16_header(header) == (data >> 96) & 0xFFFF
        crc_good = crc16_good and crc5_word(lcw) == (data >> 123) & 0x1F
        has_payload = header_length(header) > 0

        # Dropped headers
        # A header with a bad CRC-16 may be a DP header of any length, so the beats up to the
        # next eop are discarded as its DPP.
        self.data_mode = DATA_DISCARD if has_payload or not crc16_good else DATA_NONE
        if self.waiting_retry:
            return [("discard", hseq)]
        behind = (self.expected_seq - hseq) % 16
        if crc_good and 1 <= behind <= 8:
            return [("reply", LGOOD, hseq), ("copy", hseq)]
        if not crc_good or hseq != self.expected_seq:
            self.header_errors = min(255, self.header_errors + 1)
            self.waiting_retry = True
            return [("reply", LBAD, 0)]

        # Accepted headers
        self.expected_seq = (self.expected_seq + 1) % 16
        if oversize(header):
            self.header_errors = min(255, self.header_errors + 1)
            return [("reply", LGOOD, hseq), ("drop", header), ("credit", 1)]
        self.data_mode = DATA_FORWARD if has_payload else DATA_NONE
        self.payload = []
        return [("reply", LGOOD, hseq), ("forward", header)]

    def _data(self, beat):
        mode = self.data_mode
        if beat.eop:
            self.data_mode = DATA_NONE
        if mode == DATA_NONE:
            self.link_errors = min(255, self.link_errors + 1)
            return [("stray",)]
        if mode == DATA_DISCARD:
            return []
        if not beat.eop:
            self.payload.append(beat.data)
            return [("payload", beat.data)]
        good = crc32_beats(self.payload) == beat.data & 0xFFFFFFFF
        if not good:
            self.bad_payloads = min(255, self.bad_payloads + 1)
        return [("verdict", good)]


class AnswerQueue:
    """LGOOD and LBAD of one engine waiting for hub_out, sent in the order of their verdicts."""

    DEPTH = 16

    def __init__(self):
        self.waiting = []

    def offer(self, code, hseq, copy=False):
        # Answers to copies and repeated LBADs are dropped while others wait, so the copies
        # that a hub's timer sends during a hub_out stall cannot fill the queue.
        if copy and self.waiting:
            return False
        if code == LBAD and any(waiting == LBAD for waiting, _ in self.waiting):
            return False
        if len(self.waiting) == self.DEPTH:
            raise ValueError("answer queue overflow")
        self.waiting.append((code, hseq))
        return True

    def take(self, events):
        """Queues the reply among a LinkReceiver's events. Returns whether it was queued."""
        copy = any(event[0] == "copy" for event in events)
        for event in events:
            if event[0] == "reply":
                return self.offer(event[1], event[2], copy)
        return False

    def send(self):
        if not self.waiting:
            return None
        code, hseq = self.waiting.pop(0)
        return command_word(code, hseq)


# ENGINE TRANSMIT SIDE

class LinkTransmitter:
    """Header credits, sequence numbers, retry buffer and retry timer of one engine."""

    MAX_UNACKED = 8

    def __init__(self, retry_timeout=4096):
        self.credits = {1: 0, 2: 0}
        self.next_seq = 0
        self.unacked = []
        self.retry_timeout = max(16, retry_timeout)
        self.timer = 0
        self.link_errors = 0

    def credit(self, kind):
        self.credits[kind] += 1

    def send(self, header, payload=b"", bad=False, adapter=0):
        kind = credit_type(header)
        if self.credits[kind] == 0 or len(self.unacked) == self.MAX_UNACKED:
            return None
        self.credits[kind] -= 1
        beats = [header_beat(header, self.next_seq, adapter)]
        if header_length(header) > 0:
            beats += dpp_beats(payload, bad, adapter)
        if not self.unacked:
            self.timer = 0
        self.unacked.append((self.next_seq, beats))
        self.next_seq = (self.next_seq + 1) % 16
        return beats

    def command(self, code, argument):
        if code == LCRD:
            self.credit(argument)
            return []
        if code == LGOOD:
            if self.unacked and self.unacked[0][0] == argument:
                self.unacked.pop(0)
                self.timer = 0
            else:
                self.link_errors = min(255, self.link_errors + 1)
            return []
        if code == LBAD:
            if not self.unacked:
                self.link_errors = min(255, self.link_errors + 1)
                return []
            return self.retry()
        return []

    def tick(self, cycles=1):
        if not self.unacked:
            self.timer = 0
            return []
        self.timer += cycles
        if self.timer >= self.retry_timeout:
            return self.retry()
        return []

    def retry(self):
        self.timer = 0
        out = [command_beat([command_word(LRTY, 0)])]
        for _, beats in self.unacked:
            out += beats
        return out


class TransmitUnits:
    """Transmit buffer units of one path: taken per TLP, freed in ring order once read and acknowledged."""

    UNITS = 64

    def __init__(self):
        self.packets = []
        self.written = 0
        self.freed = 0
        self.returned = 0

    def arrive(self, tlps):
        """Takes the units of a packet's TLPs as they arrive. Returns its index."""
        start = self.written
        for tlp in tlps:
            if self.written - self.freed + tlp.credits > self.UNITS:
                raise ValueError("TLP arrived without a free unit")
            self.written += tlp.credits
        self.packets.append({"start": start, "end": self.written, "read": start, "acked": False})
        return len(self.packets) - 1

    def header_fits(self, packet_credits):
        """Whether the next packet's header may leave once its header TLP is in: its whole packet
        must lie within 64 units of the oldest unit not freed."""
        return self.written + packet_credits - self.freed <= self.UNITS

    def read(self, index, units):
        """The send of packet index has read its first units units."""
        packet = self.packets[index]
        packet["read"] = max(packet["read"], packet["start"] + units)
        self._free()

    def resend(self, index):
        packet = self.packets[index]
        packet["read"] = packet["start"]

    def acknowledge(self, index):
        self.packets[index]["acked"] = True
        self._free()

    def _free(self):
        for packet in self.packets:
            if packet["end"] <= self.freed:
                continue
            if not packet["acked"]:
                return
            self.freed = max(self.freed, packet["read"])
            if packet["read"] < packet["end"]:
                return

    def take_returns(self):
        count = self.freed - self.returned
        self.returned = self.freed
        return count


# TUNNEL-IN HANDLING

class TunnelReceiver:
    """HopID routing, TLP drops and packet tracking of the tunnel input, one open packet per path."""

    def __init__(self, hopids=None, enabled=None):
        self.hopids = hopids if hopids is not None else [16 + engine for engine in range(ENGINES)]
        self.enabled = list(enabled) if enabled is not None else [True] * len(self.hopids)
        self.units_due = [None] * len(self.hopids)  # data units the open packet still expects
        self.damaged = [False] * len(self.hopids)
        self.tunnel_drops = 0

    @property
    def packet_open(self):
        return [units is not None for units in self.units_due]

    def set_enabled(self, engine, enabled):
        self.enabled[engine] = enabled
        self.units_due[engine] = None
        self.damaged[engine] = False

    def receive(self, tlp):
        word = tlp.beats[0]
        header = (word >> 32) & ((1 << 96) - 1)
        fields = decode_tlp_header(word & 0xFFFFFFFF)
        hec_good = fields["hec_good"]

        # A bad HEC with a located error is charged by its corrected fields, and one
        # whose error is not located is charged to no path.
        if not hec_good:
            located = locate_header_error(word & 0xFFFFFFFF)
            if located is None:
                self._count_drop()
                return [("drop", None)]
            fields = decode_tlp_header(located)
        pdf = fields["pdf"]
        engine = self.hopids.index(fields["hopid"]) if fields["hopid"] in self.hopids else None
        usable = PDF_HEADER <= pdf <= PDF_LAST_BAD and not (pdf == PDF_HEADER and oversize(header))

        # Bad HEC
        # A disabled engine returns the credits of every TLP from its length field.
        credits = 1 if pdf == PDF_HEADER else data_tlp_credits(fields["length"])
        if not hec_good:
            self._count_drop()
            if engine is None:
                return [("drop", engine)]
            if not self.enabled[engine]:
                return [("drop", engine), ("credit", engine, credits)]
            return [("drop", engine)] + self._lose(engine, len(tlp.beats))

        # Counted drops
        if engine is None or not usable or not self.enabled[engine]:
            self._count_drop()
            if engine is not None:
                return [("drop", engine), ("credit", engine, credits)]
            return [("drop", engine)]

        # Header and data TLPs
        if pdf == PDF_HEADER:
            events = self._end(engine)
            if header_length(header) > 0:
                self.units_due[engine] = data_units(header_length(header))
                self.damaged[engine] = False
            return events + [("header", engine, header)]
        if self.units_due[engine] is None:
            return [("skip", engine), ("credit", engine, credits)]
        self.units_due[engine] -= credits
        if pdf == PDF_DATA:
            return [("data", engine, tlp)]
        # A last TLP out of place shows a data TLP that went astray without a trace
        good = pdf == PDF_LAST_GOOD and not self.damaged[engine] and self.units_due[engine] == 0
        self.units_due[engine] = None
        return [("data", engine, tlp), ("end", engine, good)]

    def _count_drop(self):
        self.tunnel_drops = min(0xFFFF, self.tunnel_drops + 1)

    def _lose(self, engine, beats):
        # A lost data TLP keeps its place in the open packet, and its units go back with the
        # packet's once read and acknowledged.
        # A lost header TLP meeting an open packet shows that the packet's last data TLP was
        # lost too, so it ends that packet.
        units = lost_tlp_credits(beats)
        if beats == 1:
            return [("credit", engine, units)] + self._end(engine)
        if self.units_due[engine] is None:
            return [("credit", engine, units)]
        self.damaged[engine] = True
        self.units_due[engine] -= units
        events = [("lost", engine, units)]
        if self.units_due[engine] <= 0:
            events += self._end(engine)
        return events

    def _end(self, engine):
        if self.units_due[engine] is None:
            return []
        self.units_due[engine] = None
        return [("end", engine, False)]


def initial_header_credits():
    return [command_word(LCRD, 1)] * INITIAL_HEADER_CREDITS + [command_word(LCRD, 2)] * INITIAL_HEADER_CREDITS


# PATH CREDITS

class PathCredits:
    def __init__(self, initial=0):
        self.count = initial

    def add(self, count=1):
        self.count += count

    def can_send(self, tlp):
        return self.count >= tlp.credits

    def spend(self, tlp):
        if not self.can_send(tlp):
            raise ValueError("TLP sent without path credits")
        self.count -= tlp.credits


# REGISTERS

def register_map(engines=ENGINES):
    """Address to (name, access, reset value) for a block of the given engine count."""
    registers = {
        0x000: ("ID", "RO", 0x55330000 + engines),
        0x004: ("ENABLE", "RW", (1 << engines) - 1),
        0x008: ("BIST_CONTROL", "RW", 0),
        0x00C: ("BIST_STATUS", "RO", 0),
        0x010: ("RETRY_TIMEOUT", "RW", 4096),
        0x014: ("TUNNEL_DROPS", "RW", 0),
    }
    for engine in range(engines):
        registers[0x040 + 4 * engine] = (f"HOPID{engine}", "RW", ((16 + engine) << 16) | (16 + engine))
        registers[0x080 + 4 * engine] = (f"BIST_RESULT{engine}", "RO", 0)
        registers[0x0C0 + 4 * engine] = (f"ERRORS{engine}", "RW", 0)
    return registers


def write_mask(address, engines=ENGINES):
    if address == 0x004:
        return (1 << engines) - 1
    if 0x040 <= address < 0x040 + 4 * engines:
        return 0x07FF07FF
    if 0x0C0 <= address < 0x0C0 + 4 * engines:
        return 0x00FFFFFF
    return {0x008: 0x1, 0x010: 0xFFFF, 0x014: 0xFFFF}[address]


def register_write_value(address, data, engines=ENGINES):
    value = data & write_mask(address, engines)
    if address == 0x010 and value < 16:
        value = 16
    return value


def ring_packet(op, node, tag, address, data=0, status=0):
    return (op << 62) | (node << 57) | (status << 56) | (tag << 48) | (address << 32) | (data & 0xFFFFFFFF)


def decode_ring_packet(packet):
    return {
        "op": (packet >> 62) & 3,
        "node": (packet >> 57) & 0x1F,
        "status": (packet >> 56) & 1,
        "tag": (packet >> 48) & 0xFF,
        "address": (packet >> 32) & 0xFFFF,
        "data": packet & 0xFFFFFFFF,
    }


# RATES

def offer_interval_ns(payload_bytes, gbps=ENGINE_GBPS):
    return payload_bytes * 8 / gbps


def tunnel_beats(payload_bytes):
    return sum(len(tlp.beats) for tlp in packet_tlps(make_header(TYPE_DP, payload_bytes), bytes(payload_bytes), 0))


def hub_beats(payload_bytes):
    return 1 + math.ceil(payload_bytes / BEAT_BYTES) + 1


def bus_limited_gbps(payload_bytes, period_ns=CORE_PERIOD_NS, engines=ENGINES):
    """Per-engine rate when the tunnel_out bus is the bottleneck."""
    bus_gbps = BEAT_BYTES * 8 / period_ns
    return bus_gbps * payload_bytes / (tunnel_beats(payload_bytes) * BEAT_BYTES) / engines


def hub_out_limited_gbps(payload_bytes, period_ns=CORE_PERIOD_NS, engines=ENGINES):
    """Per-engine rate when hub_out is the bottleneck with traffic both ways.

    Each packet toward the hub takes its own beats, and the LGOOD and LCRD for a packet from
    the hub take one beat each, because the block sends one command per beat.
    """
    bus_gbps = BEAT_BYTES * 8 / period_ns
    beats = hub_beats(payload_bytes) + 2
    return bus_gbps * payload_bytes / (beats * BEAT_BYTES) / engines


def expected_gbps(payload_bytes, period_ns=CORE_PERIOD_NS, engines=ENGINES, offered=ENGINE_GBPS):
    return min(offered, bus_limited_gbps(payload_bytes, period_ns, engines),
               hub_out_limited_gbps(payload_bytes, period_ns, engines))
