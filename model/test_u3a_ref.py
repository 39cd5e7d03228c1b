import math
import random
import zlib

import pytest

import u3a_ref as ref


def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def polynomial_crc(bits, width, poly, init, xorout):
    # Long division of M(x) * x^width + init * x^n by the generator, bits taken lowest index first.
    count = len(bits)
    dividend = 0
    for index, bit in enumerate(bits):
        dividend ^= bit << (count - 1 - index)
    dividend = (dividend << width) ^ (init << count)
    generator = (1 << width) | poly
    for degree in range(count + 2 * width, width - 1, -1):
        if dividend >> degree & 1:
            dividend ^= generator << (degree - width)
    return dividend ^ xorout


# CRC VALUES WORKED BY HAND

def test_crc5_of_zero_word_by_hand():
    # Register after each of the 11 zero bits, starting from 0x1F.
    states = [0x1B, 0x13, 0x03, 0x06, 0x0C, 0x18, 0x15, 0x0F, 0x1E, 0x19, 0x17]
    reg = 0x1F
    for expected in states:
        feedback = reg >> 4 & 1
        reg = (reg << 1) & 0x1F
        if feedback:
            reg ^= 0x05
        assert reg == expected
    assert ref.crc5_word(0) == 0x17 ^ 0x1F == 0x08


def test_hec_single_bits_by_hand():
    assert ref.hec(0) == 0x00
    assert ref.hec(1 << 23) == 0x07
    assert ref.hec(1 << 22) == 0x0E
    assert ref.hec(1 << 21) == 0x1C


def test_crc16_single_bit_header():
    # With init and xorout at all ones, the CRC of zeros differs from that of one set bit by
    # the CRC of that bit alone with zero init and xorout.
    zero = ref.crc16_header(0)
    last_bit = ref.crc16_header(1 << 95)
    assert zero ^ last_bit == 0x100B


def test_crc32_matches_reflected_library():
    payload = bytes(range(64))
    beats = ref.payload_beats(payload)
    assert ref.crc32_beats(beats) == reverse_bits(zlib.crc32(payload), 32) == 0x31737008


@pytest.mark.parametrize("width,poly,init,xorout,count", [
    (16, 0x100B, 0xFFFF, 0xFFFF, 96),
    (5, 0x05, 0x1F, 0x1F, 11),
    (32, 0x04C11DB7, 0xFFFFFFFF, 0xFFFFFFFF, 256),
    (8, 0x07, 0x00, 0x00, 24),
])
def test_serial_rule_equals_division(width, poly, init, xorout, count):
    rng = random.Random(width)
    for _ in range(20):
        bits = [rng.randrange(2) for _ in range(count)]
        assert ref.crc(bits, width, poly, init, xorout) == polynomial_crc(bits, width, poly, init, xorout)


# ENCODING

def test_header_beat_fields():
    header = ref.make_header(ref.TYPE_DP, 1024, fill=0x123456789ABCDEF012345678)
    data = ref.header_beat_data(header, 11)
    assert data & 0x1F == ref.TYPE_DP
    assert (data >> 32) & 0xFFFF == 1024
    assert (data >> 96) & 0xFFFF == ref.crc16_header(header)
    assert (data >> 112) & 0xF == 11
    assert (data >> 116) & 0x7F == 0
    assert (data >> 123) == ref.crc5_word(11)
    assert ref.credit_type(header) == 1
    assert ref.credit_type(ref.make_header(ref.TYPE_TP)) == 2


def test_command_words():
    for code in (ref.LGOOD, ref.LBAD, ref.LCRD, ref.LRTY):
        for argument in range(16):
            word = ref.command_word(code, argument)
            good, decoded_code, decoded_argument = ref.decode_command(word)
            assert (decoded_code, decoded_argument) == (code, argument)
            assert good == (code != ref.LCRD or argument in (1, 2))
            assert not ref.decode_command(word ^ 0x0800)[0]
    assert not ref.decode_command(ref.command_word(5, 0))[0]
    beat = ref.command_beat([ref.command_word(ref.LGOOD, 3), ref.command_word(ref.LCRD, 1)])
    assert beat.bytes == 15 and beat.data >> 80 == 0


def test_dpp_layout():
    payload = bytes(range(1, 21))
    beats = ref.dpp_beats(payload)
    assert len(beats) == 3
    assert beats[0].sop == 1 and beats[1].sop == 0
    assert beats[1].data == int.from_bytes(payload[16:] + bytes(12), "little")
    assert beats[2].eop == 1 and beats[2].bytes == 3
    assert beats[2].data == ref.crc32_beats([beats[0].data, beats[1].data])
    assert ref.dpp_beats(payload, bad=True)[2].data == beats[2].data ^ 0xFFFFFFFF


# SEGMENTATION

@pytest.mark.parametrize("length,tlps,beats,credits", [
    (64, 2, 1 + 5, 2),
    (256, 2, 1 + 17, 5),
    (512, 3, 1 + 2 * 17, 9),
    (1024, 5, 1 + 4 * 17, 17),
])
def test_segmentation(length, tlps, beats, credits):
    payload = bytes((7 * i + length) & 0xFF for i in range(length))
    header = ref.make_header(ref.TYPE_DP, length)
    out = ref.packet_tlps(header, payload, 0x123)
    assert len(out) == tlps
    assert sum(len(tlp.beats) for tlp in out) == beats
    assert sum(tlp.credits for tlp in out) == credits
    assert out[0].pdf == ref.PDF_HEADER and out[0].beats[0] >> 32 == header
    assert [tlp.pdf for tlp in out[1:-1]] == [ref.PDF_DATA] * (tlps - 2)
    assert out[-1].pdf == ref.PDF_LAST_GOOD
    for tlp in out:
        fields = ref.decode_tlp_header(tlp.beats[0] & 0xFFFFFFFF)
        assert fields["hec_good"] and fields["hopid"] == 0x123 and fields["zero"] == 0
        assert tlp.last_bytes == 15
    for tlp in out[1:]:
        assert tlp.beats[0] >> 32 == 0
        assert ref.decode_tlp_header(tlp.beats[0])["length"] == tlp.length
    assert ref.reassemble(out) == (header, payload, True)


def test_odd_lengths_and_bad_verdict():
    for length in (1, 15, 16, 17, 100, 255, 257, 1000, 1023):
        payload = bytes(i & 0xFF for i in range(length))
        out = ref.data_tlps(payload, 5, good=False)
        assert len(out) == math.ceil(length / 256)
        assert out[-1].pdf == ref.PDF_LAST_BAD
        assert out[-1].last_bytes == (out[-1].length - 1) % 16
        assert len(out[-1].beats) == 1 + math.ceil(out[-1].length / 16)
        assert ref.reassemble([ref.header_tlp(0, 5)] + out)[1:] == (payload, False)


def test_credit_costs():
    costs = {1: 1, 12: 1, 64: 1, 65: 2, 128: 2, 129: 3, 192: 3, 193: 4, 256: 4}
    for length, cost in costs.items():
        assert ref.data_tlp_credits(length) == cost
    assert ref.header_tlp(0, 0).credits == 1
    assert ref.packet_credits(1024) == 17
    credits = ref.PathCredits()
    tlp = ref.data_tlps(bytes(200), 0)[0]
    with pytest.raises(ValueError):
        credits.spend(tlp)
    credits.add(4)
    credits.spend(tlp)
    assert credits.count == 0


# ENGINE RECEIVE RULES

def hub_packet(hseq, length=0, fill=0, adapter=0):
    if length:
        header = ref.make_header(ref.TYPE_DP, length, fill)
        payload = bytes((fill + i) & 0xFF for i in range(length))
        return [ref.header_beat(header, hseq, adapter)] + ref.dpp_beats(payload, adapter=adapter)
    return [ref.header_beat(ref.make_header(ref.TYPE_TP, fill=fill), hseq, adapter)]


def replies(receiver, beats):
    out = []
    for beat in beats:
        out += [event for event in receiver.receive(beat) if event[0] == "reply"]
    return out


def test_receiver_good_headers_and_wrap():
    receiver = ref.LinkReceiver()
    for index in range(20):
        assert replies(receiver, hub_packet(index % 16, 48 * (index % 3), index)) == [("reply", ref.LGOOD, index % 16)]
    assert receiver.expected_seq == 20 % 16
    assert receiver.header_errors == receiver.link_errors == receiver.bad_payloads == 0


@pytest.mark.parametrize("damage", ["crc16", "crc5", "hseq"])
def test_receiver_header_error_waits_for_retry(damage):
    receiver = ref.LinkReceiver()
    assert replies(receiver, hub_packet(0)) == [("reply", ref.LGOOD, 0)]
    bad = hub_packet(1, 64, 3)
    if damage == "crc16":
        bad[0].data ^= 1 << 100
    elif damage == "crc5":
        bad[0].data ^= 1 << 125
    else:
        bad = hub_packet(5, 64, 3)
    assert replies(receiver, bad) == [("reply", ref.LBAD, 0)]
    events = []
    for beat in hub_packet(1, 32, 4) + hub_packet(2):
        events += receiver.receive(beat)
    assert all(event[0] == "discard" for event in events)
    assert receiver.link_errors == 0 and receiver.header_errors == 1
    receiver.receive(ref.command_beat([ref.command_word(ref.LRTY, 0)]))
    assert replies(receiver, hub_packet(1, 64, 3)) == [("reply", ref.LGOOD, 1)]


def test_receiver_answers_resent_copies():
    receiver = ref.LinkReceiver()
    for index in range(10):
        receiver.receive(hub_packet(index, 0, index)[0])
    events = []
    for beat in hub_packet(3, 40, 3):
        events += receiver.receive(beat)
    assert events[:2] == [("reply", ref.LGOOD, 3), ("copy", 3)] and len(events) == 2
    assert replies(receiver, hub_packet(2, 0, 2)) == [("reply", ref.LGOOD, 2)]
    assert replies(receiver, hub_packet(1, 0, 1)) == [("reply", ref.LBAD, 0)]
    assert receiver.header_errors == 1 and receiver.link_errors == 0


def test_receiver_commands():
    receiver = ref.LinkReceiver()
    assert receiver.receive(ref.command_beat([ref.command_word(ref.LRTY, 0)])) == []
    odd = (ref.command_word(ref.LCRD, 1) & 0x7FF) | 0x100
    receiver.receive(ref.command_beat([(ref.crc5_word(odd) << 11) | odd]))
    assert receiver.link_errors == 1
    beat = ref.command_beat([ref.command_word(ref.LCRD, 2)])
    beat.data |= 0xFFFF << 64
    assert receiver.receive(beat) == [("command", ref.LCRD, 2)] and receiver.link_errors == 1


def test_receiver_stray_data_and_bad_payload():
    receiver = ref.LinkReceiver()
    receiver.receive(ref.HubBeat(0, ref.KIND_DATA, 1, 0, 15))
    assert receiver.link_errors == 1
    beats = hub_packet(0, 100, 9)
    beats[-1].data ^= 1
    events = []
    for beat in beats:
        events += receiver.receive(beat)
    assert events[-1] == ("verdict", False)
    assert receiver.bad_payloads == 1 and receiver.expected_seq == 1
    receiver.receive(ref.command_beat([ref.command_word(ref.LCRD, 3)]))
    assert receiver.link_errors == 2


# ANSWER QUEUE

def test_answers_leave_in_verdict_order():
    receiver = ref.LinkReceiver()
    queue = ref.AnswerQueue()
    beats = hub_packet(0) + hub_packet(1, 32, 1) + hub_packet(7)
    for beat in beats:
        queue.take(receiver.receive(beat))
    sent = [queue.send() for _ in range(4)]
    assert sent == [ref.command_word(ref.LGOOD, 0), ref.command_word(ref.LGOOD, 1),
                    ref.command_word(ref.LBAD, 0), None]


def test_copy_answer_only_into_an_empty_queue():
    receiver = ref.LinkReceiver()
    queue = ref.AnswerQueue()
    for hseq in range(3):
        assert queue.take(receiver.receive(hub_packet(hseq)[0]))
    assert not queue.take(receiver.receive(hub_packet(1)[0]))
    assert len(queue.waiting) == 3
    for _ in range(3):
        queue.send()
    assert queue.take(receiver.receive(hub_packet(1)[0]))
    assert queue.send() == ref.command_word(ref.LGOOD, 1)


def test_second_lbad_dropped_while_one_waits():
    receiver = ref.LinkReceiver()
    queue = ref.AnswerQueue()
    assert queue.take(receiver.receive(hub_packet(3)[0]))
    receiver.receive(ref.command_beat([ref.command_word(ref.LRTY, 0)]))
    assert not queue.take(receiver.receive(hub_packet(2)[0]))
    assert queue.waiting == [(ref.LBAD, 0)]
    queue.send()
    receiver.receive(ref.command_beat([ref.command_word(ref.LRTY, 0)]))
    assert queue.take(receiver.receive(hub_packet(2)[0]))
    assert receiver.header_errors == 3


def test_answer_queue_through_stalled_hub_out():
    # The hub keeps eight headers unacknowledged and its timer resends them all while
    # hub_out takes no answer.
    hub = ref.LinkTransmitter(retry_timeout=16)
    receiver = ref.LinkReceiver()
    queue = ref.AnswerQueue()
    for _ in range(8):
        hub.credit(2)
    beats = []
    for fill in range(8):
        beats += hub.send(ref.make_header(ref.TYPE_TP, fill=fill))
    for _ in range(5):
        for beat in beats:
            queue.take(receiver.receive(beat))
        assert len(queue.waiting) == 8
        beats = hub.tick(16)
    assert receiver.expected_seq == 8 and receiver.header_errors == 0

    # Once hub_out moves, every header is acknowledged in order
    while queue.waiting:
        hub.command(*ref.decode_command(queue.send())[1:])
    assert hub.unacked == [] and hub.link_errors == 0


def test_answer_queue_bound():
    queue = ref.AnswerQueue()
    assert queue.offer(ref.LGOOD, 5, copy=True)
    for hseq in range(8):
        assert queue.offer(ref.LGOOD, hseq)
    assert queue.offer(ref.LBAD, 0)
    assert not queue.offer(ref.LBAD, 0) and not queue.offer(ref.LGOOD, 3, copy=True)
    assert len(queue.waiting) == 10 < ref.AnswerQueue.DEPTH
    for hseq in range(6):
        queue.offer(ref.LGOOD, hseq)
    with pytest.raises(ValueError):
        queue.offer(ref.LGOOD, 6)


# ENGINE TRANSMIT SIDE

def test_transmit_needs_credits_and_numbers_headers():
    tx = ref.LinkTransmitter()
    header = ref.make_header(ref.TYPE_TP)
    assert tx.send(header) is None
    for word in ref.initial_header_credits():
        tx.command(*ref.decode_command(word)[1:])
    sent = [tx.send(header) for _ in range(4)]
    assert [(beats[0].data >> 112) & 0xF for beats in sent] == [0, 1, 2, 3]
    assert tx.send(header) is None
    assert tx.credits[1] == 4


def test_retry_order():
    tx = ref.LinkTransmitter()
    for word in ref.initial_header_credits():
        tx.command(*ref.decode_command(word)[1:])
    first = tx.send(ref.make_header(ref.TYPE_DP, 64, 1), bytes(64))
    second = tx.send(ref.make_header(ref.TYPE_TP, fill=2))
    third = tx.send(ref.make_header(ref.TYPE_DP, 1024, 3), bytes(range(256)) * 4, bad=True)
    assert tx.command(ref.LGOOD, 0) == []
    retry = tx.command(ref.LBAD, 0)
    assert retry[0].kind == ref.KIND_COMMAND
    assert ref.decode_command(retry[0].data)[1] == ref.LRTY
    assert [beat.data for beat in retry[1:]] == [beat.data for beat in second + third]
    assert third[-1].data == ref.crc32_beats([beat.data for beat in third[1:-1]]) ^ 0xFFFFFFFF
    assert first[0].data >> 112 & 0xF == 0
    assert tx.command(ref.LGOOD, 2) == [] and tx.link_errors == 1
    tx.command(ref.LGOOD, 1)
    tx.command(ref.LGOOD, 2)
    assert tx.unacked == [] and tx.command(ref.LBAD, 0) == [] and tx.link_errors == 2


def test_at_most_eight_unacknowledged():
    tx = ref.LinkTransmitter()
    for _ in range(10):
        tx.command(ref.LCRD, 2)
    sent = [tx.send(ref.make_header(ref.TYPE_TP, fill=i)) for i in range(10)]
    assert sum(beats is not None for beats in sent) == 8
    tx.command(ref.LGOOD, 0)
    assert (tx.send(ref.make_header(ref.TYPE_TP))[0].data >> 112) & 0xF == 8


def test_retry_timer():
    tx = ref.LinkTransmitter(retry_timeout=5)
    assert tx.retry_timeout == 16
    tx.command(ref.LCRD, 2)
    tx.send(ref.make_header(ref.TYPE_TP))
    assert tx.tick(15) == []
    retry = tx.tick(1)
    assert len(retry) == 2 and retry[1].data >> 112 & 0xF == 0
    tx.command(ref.LGOOD, 0)
    assert tx.tick(100) == []


# FIGURES AND REGISTERS

def maximum_packet():
    return ref.packet_tlps(ref.make_header(ref.TYPE_DP, 1024), bytes(1024), 5)


def test_units_return_after_read_and_acknowledge():
    units = ref.TransmitUnits()
    assert units.header_fits(17)
    first = units.arrive(maximum_packet())
    units.read(first, 9)
    assert units.take_returns() == 0
    units.acknowledge(first)
    assert units.take_returns() == 9
    units.read(first, 17)
    assert units.take_returns() == 8


def test_resend_holds_units_until_read_again():
    units = ref.TransmitUnits()
    first = units.arrive(maximum_packet())
    units.read(first, 17)
    units.resend(first)
    units.acknowledge(first)
    assert units.take_returns() == 0
    units.read(first, 5)
    assert units.take_returns() == 5


def test_lost_acknowledge_holds_later_packets_and_the_fit_rule():
    units = ref.TransmitUnits()
    packets = [units.arrive(maximum_packet()) for _ in range(3)]
    for index in packets:
        units.read(index, 17)
    units.acknowledge(packets[1])
    assert units.take_returns() == 0
    assert not units.header_fits(17)
    assert units.header_fits(13)
    units.acknowledge(packets[0])
    assert units.take_returns() == 34
    assert units.header_fits(17)


def test_unit_overrun_is_refused():
    units = ref.TransmitUnits()
    for _ in range(3):
        units.arrive(maximum_packet())
    with pytest.raises(ValueError):
        units.arrive(maximum_packet())


def test_latency_figures():
    assert ref.HEADER_LATENCY <= ref.HEADER_LATENCY_LIMIT
    assert ref.LGOOD_LATENCY <= ref.LGOOD_LATENCY_LIMIT
    assert ref.HEADER_LATENCY_LOADED_LIMIT == 31


def test_rates():
    assert ref.offer_interval_ns(1024) == pytest.approx(409.6)
    assert ref.bus_limited_gbps(1024, engines=8) > ref.ENGINE_GBPS
    assert ref.bus_limited_gbps(64, engines=8) < ref.ENGINE_GBPS
    assert ref.expected_gbps(1024, engines=8) == ref.ENGINE_GBPS
    assert ref.expected_gbps(64) == pytest.approx(18.05, abs=0.01)
    assert ref.expected_gbps(64, engines=8) == pytest.approx(11.28, abs=0.01)
    assert ref.expected_gbps(256, engines=8) == pytest.approx(18.05, abs=0.01)
    assert ref.tunnel_beats(1024) == 69 and ref.hub_beats(1024) == 66


def test_registers():
    five = ref.register_map()
    assert five[0x000][2] == 0x55330005 and five[0x004][2] == 0x1F
    assert five[0x044][2] == 0x00110011
    assert 0x054 not in five and 0x0D4 not in five
    assert ref.register_map(8)[0x000][2] == 0x55330008
    assert ref.register_write_value(0x010, 5) == 16
    assert ref.register_write_value(0x008, 0xFFFFFFFF) == 1
    assert ref.register_write_value(0x004, 0xFFFFFFFF, engines=8) == 0xFF
    packet = ref.ring_packet(2, 1, 0x5A, 0x0C4, 0x1234, status=1)
    assert ref.decode_ring_packet(packet) == {
        "op": 2, "node": 1, "status": 1, "tag": 0x5A, "address": 0x0C4, "data": 0x1234}


# OVERSIZE DP HEADERS

LENGTHS = [0, 1024, 1025, 2047, 65535]


def dp_packet(hseq, length, fill=0):
    header = ref.make_header(ref.TYPE_DP, length, fill)
    beats = [ref.header_beat(header, hseq)]
    if length:
        beats += ref.dpp_beats(bytes((fill + i) & 0xFF for i in range(length)))
    return header, beats


def events_of(receiver, beats):
    events = []
    for beat in beats:
        events += receiver.receive(beat)
    return events


@pytest.mark.parametrize("length", LENGTHS)
def test_hub_oversize_header_is_acknowledged_and_dropped(length):
    receiver = ref.LinkReceiver()
    header, beats = dp_packet(0, length, 1)
    events = events_of(receiver, beats)
    if length > 1024:
        assert events == [("reply", ref.LGOOD, 0), ("drop", header), ("credit", 1)]
        assert receiver.header_errors == 1
    else:
        assert events[:2] == [("reply", ref.LGOOD, 0), ("forward", header)]
        assert len(events) == 2 + (-(-length // 16) + 1 if length else 0)
        assert receiver.header_errors == 0
    assert receiver.expected_seq == 1 and not receiver.waiting_retry
    assert receiver.link_errors == receiver.bad_payloads == 0

    # The packet behind it is handled as usual
    next_header, next_beats = dp_packet(1, 64, 2)
    events = events_of(receiver, next_beats)
    assert events[:2] == [("reply", ref.LGOOD, 1), ("forward", next_header)]
    assert events[-1] == ("verdict", True)
    assert receiver.link_errors == 0


def test_hub_oversize_headers_back_to_back():
    receiver = ref.LinkReceiver()
    events = []
    for hseq, length in enumerate(LENGTHS):
        events += events_of(receiver, dp_packet(hseq, length, hseq)[1])
    assert [event for event in events if event[0] == "reply"] == [
        ("reply", ref.LGOOD, hseq) for hseq in range(len(LENGTHS))]
    assert [event[1] for event in events if event[0] == "forward"] == [
        ref.make_header(ref.TYPE_DP, length, hseq) for hseq, length in enumerate(LENGTHS) if length <= 1024]
    assert events.count(("credit", 1)) == 3
    assert events.count(("verdict", True)) == 1
    assert receiver.header_errors == 3 and receiver.link_errors == 0


def test_hub_oversize_payload_discarded_up_to_eop():
    # The DPP is discarded by its eop, so a DPP shorter than its header says ends the drop.
    receiver = ref.LinkReceiver()
    header = ref.make_header(ref.TYPE_DP, 65535)
    beats = [ref.header_beat(header, 0)] + ref.dpp_beats(bytes(40))
    assert events_of(receiver, beats)[-1] == ("credit", 1)
    assert events_of(receiver, dp_packet(1, 16, 5)[1])[-1] == ("verdict", True)
    assert receiver.link_errors == 0


def test_hub_resent_oversize_copy_returns_no_credit():
    receiver = ref.LinkReceiver()
    header, beats = dp_packet(0, 2047, 7)
    assert events_of(receiver, beats)[-1] == ("credit", 1)
    assert events_of(receiver, beats) == [("reply", ref.LGOOD, 0), ("copy", 0)]
    assert receiver.header_errors == 1

    # A retry after an LBAD resends the oversize header as a copy
    bad = hub_packet(1, 32, 8)
    bad[0].data ^= 1 << 100
    assert replies(receiver, bad) == [("reply", ref.LBAD, 0)]
    receiver.receive(ref.command_beat([ref.command_word(ref.LRTY, 0)]))
    events = events_of(receiver, beats + hub_packet(1, 32, 8))
    assert events[:2] == [("reply", ref.LGOOD, 0), ("copy", 0)]
    assert events[2:4] == [("reply", ref.LGOOD, 1), ("forward", ref.make_header(ref.TYPE_DP, 32, 8))]
    assert ("credit", 1) not in events
    assert receiver.header_errors == 2 and receiver.link_errors == 0


def test_length_field_only_in_dp_headers():
    header = ref.make_header(ref.TYPE_TP, fill=0xFFFF << 32)
    assert not ref.oversize(header)
    receiver = ref.LinkReceiver()
    assert events_of(receiver, [ref.header_beat(header, 0)]) == [("reply", ref.LGOOD, 0), ("forward", header)]
    tunnel = ref.TunnelReceiver()
    assert tunnel.receive(ref.header_tlp(header, 16)) == [("header", 0, header)]


def tunnel_packet(length, hopid, fill=0):
    header = ref.make_header(ref.TYPE_DP, length, fill)
    payload = bytes((fill + i) & 0xFF for i in range(length))
    return header, ref.packet_tlps(header, payload, hopid)


@pytest.mark.parametrize("length", LENGTHS)
def test_tunnel_oversize_header_is_dropped_with_its_data(length):
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(length, 17, 3)
    events = []
    for tlp in tlps:
        events += tunnel.receive(tlp)
    if length > 1024:
        assert events[:2] == [("drop", 1), ("credit", 1, 1)]
        skipped = events[2:]
        assert skipped == [event for tlp in tlps[1:] for event in (("skip", 1), ("credit", 1, tlp.credits))]
        assert tunnel.tunnel_drops == 1
    else:
        ends = [("end", 1, True)] if length else []
        assert events == [("header", 1, header)] + [("data", 1, tlp) for tlp in tlps[1:]] + ends
        assert tunnel.tunnel_drops == 0
    assert not tunnel.packet_open[1]

    # The packet behind it is forwarded whole
    next_header, next_tlps = tunnel_packet(300, 17, 4)
    events = []
    for tlp in next_tlps:
        events += tunnel.receive(tlp)
    assert events == [("header", 1, next_header)] + [("data", 1, tlp) for tlp in next_tlps[1:]] + [("end", 1, True)]


def test_tunnel_oversize_headers_back_to_back():
    tunnel = ref.TunnelReceiver()
    returned = 0
    forwarded = []
    for fill, length in enumerate(LENGTHS):
        _, tlps = tunnel_packet(length, 20, fill)
        for tlp in tlps:
            for event in tunnel.receive(tlp):
                if event[0] == "credit":
                    returned += event[2]
                elif event[0] == "header":
                    forwarded.append(ref.header_length(event[2]))
    assert forwarded == [0, 1024]
    assert tunnel.tunnel_drops == 3
    assert returned == sum(tlp.credits for length in (1025, 2047, 65535) for tlp in tunnel_packet(length, 20)[1])


def test_tunnel_oversize_like_reserved_pdf():
    tunnel = ref.TunnelReceiver()
    header = ref.make_header(ref.TYPE_DP, 1025)
    reserved = ref.header_tlp(header, 18)
    reserved.beats[0] = (reserved.beats[0] & ~0xFFFFFFFF) | ref.tlp_header(5, 18, 12)
    assert tunnel.receive(ref.header_tlp(header, 18)) == tunnel.receive(reserved) == [("drop", 2), ("credit", 2, 1)]
    assert tunnel.tunnel_drops == 2

    # A bad HEC returns the credit of a header TLP, an unknown HopID none
    damaged = ref.header_tlp(header, 18)
    damaged.beats[0] ^= 1
    assert tunnel.receive(damaged) == [("drop", 2), ("credit", 2, 1)]
    assert tunnel.receive(ref.header_tlp(header, 99)) == [("drop", None)]
    assert tunnel.tunnel_drops == 4


# TUNNEL TLPS WITH A BAD HEC

def damage(tlp, hopid=None):
    # Flips a HEC bit, and with hopid also rewrites the HopID as a corrupted header would show it.
    word = tlp.beats[0] & 0xFFFFFFFF
    if hopid is not None:
        word = ref.tlp_header((word >> 28) & 0xF, hopid, (word >> 8) & 0xFF)
    tlp.beats[0] = (tlp.beats[0] & ~0xFFFFFFFF) | (word ^ 1)
    return tlp


def receive_all(tunnel, tlps):
    events = []
    for tlp in tlps:
        events += tunnel.receive(tlp)
    return events


def credits_of(events):
    return sum(event[2] for event in events if event[0] == "credit")


@pytest.mark.parametrize("length,credits", [(1, 1), (16, 1), (17, 1), (64, 1), (65, 2), (200, 4), (256, 4)])
def test_lost_data_tlp_credits_from_its_beats(length, credits):
    tlp = ref.data_tlps(bytes(length), 19)[0]
    assert ref.lost_tlp_credits(len(tlp.beats)) == tlp.credits == credits
    damaged = ref.data_tlps(bytes(length), 19)[0]
    damaged.beats[0] ^= 1 << 15
    tunnel = ref.TunnelReceiver()
    assert tunnel.receive(damaged) == [("drop", 3), ("credit", 3, credits)]
    assert tunnel.tunnel_drops == 1


def test_lost_tlp_of_unknown_or_disabled_engine():
    # An unknown HopID returns nothing, a disabled engine the credits of the length field
    tunnel = ref.TunnelReceiver(enabled=[True, True, False, True, True])
    assert tunnel.receive(damage(ref.header_tlp(0, 99))) == [("drop", None)]
    assert tunnel.receive(damage(ref.header_tlp(0, 18))) == [("drop", 2), ("credit", 2, 1)]
    assert tunnel.receive(damage(ref.data_tlps(bytes(256), 18)[0])) == [("drop", 2), ("credit", 2, 4)]
    assert tunnel.tunnel_drops == 3


def test_every_single_bit_error_is_located():
    word = ref.tlp_header(ref.PDF_HEADER, 17, 12)
    for bit in range(32):
        assert ref.locate_header_error(word ^ (1 << bit)) == word


def test_no_two_bit_error_is_located():
    word = ref.tlp_header(ref.PDF_DATA, 18, 0)
    for first in range(32):
        for second in range(first + 1, 32):
            assert ref.locate_header_error(word ^ (1 << first) ^ (1 << second)) is None


def test_hopid_bit_error_charges_its_own_path():
    # HopID 17 read as 19 must not give path 3 a credit
    tunnel = ref.TunnelReceiver()
    tlp = ref.header_tlp(ref.make_header(ref.TYPE_TP), 17)
    tlp.beats[0] ^= 1 << 17
    assert tunnel.receive(tlp) == [("drop", 1), ("credit", 1, 1)]

    # Engine 0's name on a data TLP of engine 2 leaves engine 0 alone
    header, tlps = tunnel_packet(1024, 18, 12)
    tlps[2].beats[0] ^= 1 << 17
    events = receive_all(tunnel, tlps)
    assert ("lost", 2, 4) in events and events[-1] == ("end", 2, False)
    assert all(event[1] == 2 for event in events)


def test_two_bit_error_is_charged_to_no_path():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(600, 16, 13)
    tlps[0].beats[0] ^= (1 << 17) | (1 << 18)
    events = receive_all(tunnel, tlps)
    assert events[0] == ("drop", None)
    assert [event[0] for event in events[1:]] == ["skip", "credit"] * 3
    assert credits_of(events) == ref.packet_credits(600) - 1

    # Inside an open packet the packet keeps its place and ends bad
    header, tlps = tunnel_packet(1024, 16, 14)
    tlps[1].beats[0] ^= (1 << 16) | (1 << 3)
    events = receive_all(tunnel, tlps)
    assert events[1] == ("drop", None) and events[-1] == ("end", 0, False)
    assert tunnel.tunnel_drops == 2


def test_disabled_engine_returns_the_corrected_length():
    tunnel = ref.TunnelReceiver(enabled=[True, True, False, True, True])
    tlp = ref.data_tlps(bytes(40), 18)[0]
    tlp.beats[0] ^= 1 << 15
    assert tunnel.receive(tlp) == [("drop", 2), ("credit", 2, 1)]


def test_lost_header_tlp_ends_an_open_packet():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(600, 16, 5)
    events = receive_all(tunnel, tlps[:-1])
    assert tunnel.packet_open[0]
    following = ref.header_tlp(ref.make_header(ref.TYPE_TP), 16)
    assert tunnel.receive(damage(following)) == [("drop", 0), ("credit", 0, 1), ("end", 0, False)]
    assert not tunnel.packet_open[0]


def test_last_tlp_out_of_place_ends_its_packet_bad():
    # A data TLP that vanished without a trace, such as one with a HopID error
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(1024, 16, 7)
    events = receive_all(tunnel, tlps[:2] + tlps[3:])
    assert events[-1] == ("end", 0, False)


def test_lost_header_tlp():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(600, 16, 5)
    damage(tlps[0])
    events = receive_all(tunnel, tlps)
    assert events[:2] == [("drop", 0), ("credit", 0, 1)]
    assert [event[0] for event in events[2:]] == ["skip", "credit"] * 3
    assert credits_of(events) == ref.packet_credits(600)
    assert tunnel.tunnel_drops == 1 and not tunnel.packet_open[0]


def test_lost_data_tlp_inside_its_packet():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(1024, 20, 6)
    damage(tlps[2])
    events = receive_all(tunnel, tlps)
    assert events == [("header", 4, header), ("data", 4, tlps[1]), ("drop", 4), ("lost", 4, 4),
                      ("data", 4, tlps[3]), ("data", 4, tlps[4]), ("end", 4, False)]
    assert credits_of(events) == 0 and tunnel.tunnel_drops == 1

    # Its units go back with the packet once read and acknowledged
    units = ref.TransmitUnits()
    index = units.arrive(tlps)
    units.read(index, 17)
    assert units.take_returns() == 0
    units.acknowledge(index)
    assert units.take_returns() == 17

    # The next packet is not touched by the loss
    next_header, next_tlps = tunnel_packet(64, 20, 7)
    assert receive_all(tunnel, next_tlps) == [("header", 4, next_header), ("data", 4, next_tlps[1]),
                                              ("end", 4, True)]


def test_lost_last_data_tlp_ends_its_packet():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(300, 17, 8)
    damage(tlps[-1])
    events = receive_all(tunnel, tlps)
    assert events == [("header", 1, header), ("data", 1, tlps[1]), ("drop", 1), ("lost", 1, 1), ("end", 1, False)]
    assert not tunnel.packet_open[1]
    next_header, next_tlps = tunnel_packet(0, 17)
    assert receive_all(tunnel, next_tlps) == [("header", 1, next_header)]


def test_header_ends_packet_whose_last_tlp_went_astray():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(512, 18, 9)
    damage(tlps[-1], hopid=99)
    events = receive_all(tunnel, tlps)
    assert events[-1] == ("drop", None) and tunnel.packet_open[2]
    next_header, next_tlps = tunnel_packet(16, 18, 10)
    assert receive_all(tunnel, next_tlps) == [("end", 2, False), ("header", 2, next_header),
                                              ("data", 2, next_tlps[1]), ("end", 2, True)]


# ENGINE ENABLE

def test_disabled_engine_drops_tunnel_tlps_with_their_credits():
    tunnel = ref.TunnelReceiver()
    header, tlps = tunnel_packet(700, 19, 11)
    assert receive_all(tunnel, tlps[:2]) == [("header", 3, header), ("data", 3, tlps[1])]
    tunnel.set_enabled(3, False)
    assert not tunnel.packet_open[3]
    events = receive_all(tunnel, tlps[2:])
    assert events == [("drop", 3), ("credit", 3, 4), ("drop", 3), ("credit", 3, 3)]
    assert tunnel.tunnel_drops == 2

    # Enabled again, the path starts with no open packet
    tunnel.set_enabled(3, True)
    assert receive_all(tunnel, tlps[2:]) == [("skip", 3), ("credit", 3, 4), ("skip", 3), ("credit", 3, 3)]
    next_header, next_tlps = tunnel_packet(32, 19, 12)
    assert receive_all(tunnel, next_tlps)[-1] == ("end", 3, True)
