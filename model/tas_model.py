#!/usr/bin/env python3
"""Davao-TAS reference model: framing, 802.3br preemption, reassembly and gate schedule."""

import argparse
import os
import random
import sys

NUM_PORTS = 4
NUM_CLASSES = 4
EXPRESS_CLASS = NUM_CLASSES - 1
MAX_FRAME_TRANSACTIONS = 125
PREEMPTABLE_WORDS = 512
EXPRESS_WORDS = 512
MIN_REGION_WORDS = 28
CASE_REGIONS = 7

PREAMBLE = 0x55
SMD_E = 0xD5
SMD_V = 0x07
SMD_R = 0x19
SMD_S = [0xE6, 0x4C, 0x7F, 0xB3]
SMD_C = [0x61, 0x52, 0x9E, 0x2A]
FRAG_COUNT = [0xE6, 0x4C, 0x7F, 0xB3]

MIN_ENTRY_INTERVAL = 160
WINDOW_SATURATION = 4095

# Bytes of slack either side of the express arrival, for the pipeline
ARRIVAL_SLACK = 16


# CRC-32 as IEEE 802.3 computes it, bit by bit
def crc32(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def fcs_bytes(data):
    return list(crc32(data).to_bytes(4, "little"))


# The mCRC sends the first two FCS bytes and complements the last two
def mcrc_bytes(data):
    fcs = fcs_bytes(data)
    return [fcs[0], fcs[1], fcs[2] ^ 0xFF, fcs[3] ^ 0xFF]


def set_classes(classes):
    global NUM_CLASSES, EXPRESS_CLASS
    assert 2 <= classes <= 8, "NUM_CLASSES must lie between 2 and 8"
    NUM_CLASSES = classes
    EXPRESS_CLASS = classes - 1


def template_words(port, klass):
    return [
        0x0A1B0000 | (port << 8) | klass,
        0x2C3D4E00 | (port << 4) | klass,
        0x5F600000 | (klass << 8) | port,
        0x88F70000,
    ]


def template_bytes(words):
    data = []
    for word in words:
        data += list(word.to_bytes(4, "big"))
    return data[:14]


def sub_header(sequence, index, last, klass):
    return [(sequence >> 8) & 0xFF, sequence & 0xFF, index & 0xFF, (0x80 if last else 0) | klass]


def build_frame(words, klass, first_sequence, payloads):
    """Frame bytes without FCS: template, transactions with sub-headers, pad."""
    frame = template_bytes(words)
    for index, payload in enumerate(payloads):
        frame += sub_header(first_sequence + index, index, index == len(payloads) - 1, klass)
        frame += list(payload.to_bytes(8, "big"))
    if len(frame) < 60:
        frame += [0] * (60 - len(frame))
    return frame


def line_time(transactions):
    frame = max(60, 14 + 12 * transactions)
    return 8 + frame + 4


def first_split(frame_length, position, frag_size):
    """First legal split at or after a frame byte, or None.

    A split after frame byte s leaves a fragment of s - start + 4 bytes and a
    final fragment of frame_length - s + 4 bytes.
    """
    minimum = 64 * (1 + frag_size)
    return position_split(frame_length, 0, position, minimum)


def position_split(frame_length, fragment_start, position, minimum):
    split = max(position, fragment_start + minimum - 4)
    if frame_length - split + 4 < 64:
        return None
    return split


def start_fragment(frame, end, count):
    return [PREAMBLE] * 7 + [SMD_S[count % 4]] + frame[:end] + mcrc_bytes(frame[:end])


def continuation(frame, start, end, count, fragment):
    body = frame[start:end]
    tail = fcs_bytes(frame) if end == len(frame) else mcrc_bytes(frame[:end])
    return [PREAMBLE] * 6 + [SMD_C[count % 4], FRAG_COUNT[fragment % 4]] + body + tail


def whole_frame(frame, smd):
    return [PREAMBLE] * 7 + [smd] + frame + fcs_bytes(frame)


def verify_mpacket(smd):
    body = [0] * 60
    return [PREAMBLE] * 7 + [smd] + body + mcrc_bytes(body)


def reassemble(mpackets, frag_size):
    """Rebuild frames from mPackets as a receiver would; raise on any fault."""
    frames = []
    open_frame = None
    open_count = 0
    next_fragment = 0
    minimum = 64 * (1 + frag_size)
    for packet in mpackets:
        preamble = 0
        while packet[preamble] == PREAMBLE:
            preamble += 1
        smd = packet[preamble]
        body = packet[preamble + 1:]
        if smd == SMD_E:
            assert preamble == 7 and body[-4:] == fcs_bytes(body[:-4]), "express frame"
            frames.append(("express", body[:-4]))
        elif smd in SMD_S:
            assert preamble == 7 and open_frame is None, "start fragment"
            data = body[:-4]
            if body[-4:] == fcs_bytes(data):
                frames.append(("preemptable", data))
            else:
                assert body[-4:] == mcrc_bytes(data) and len(body) >= minimum, "start mCRC"
                open_frame = data
                open_count = SMD_S.index(smd)
                next_fragment = 0
        elif smd in SMD_C:
            assert preamble == 6 and open_frame is not None, "continuation"
            assert SMD_C.index(smd) == open_count, "continuation frame count"
            assert body[0] == FRAG_COUNT[next_fragment % 4], "fragment count"
            next_fragment += 1
            data = open_frame + body[1:-4]
            if body[-4:] == fcs_bytes(data):
                assert len(body) - 1 >= 64, "final fragment minimum"
                frames.append(("preemptable", data))
                open_frame = None
            else:
                assert body[-4:] == mcrc_bytes(data) and len(body) - 1 >= minimum, "continuation mCRC"
                open_frame = data
        else:
            raise AssertionError("unknown delimiter %02x" % smd)
    assert open_frame is None, "frame left open"
    return frames


def entry_interval(entry):
    return max(MIN_ENTRY_INTERVAL, entry & 0xFFFFFF)


def gate_edges(base_ns, entries, until_ns):
    """(instant in ns, gate bits) at each entry start from the base time up to a limit."""
    edges = []
    instant = base_ns
    while instant < until_ns:
        for entry in entries:
            if instant >= until_ns:
                break
            edges.append((instant, entry >> 24))
            instant += 8 * entry_interval(entry)
    return edges


def time_until_close(base_ns, entries, instant_ns, klass):
    """Line cycles until the class's gate closes, looked ahead across entries and the cycle end."""
    cycle_ns = 8 * sum(entry_interval(entry) for entry in entries)
    offset = (instant_ns - base_ns) % cycle_ns
    position = 0
    for index, entry in enumerate(entries):
        length = 8 * entry_interval(entry)
        if offset < position + length:
            break
        position += length
    if not (entries[index] >> (24 + klass)) & 1:
        return 0
    remaining = position + length - offset
    for step in range(1, len(entries) + 1):
        following = entries[(index + step) % len(entries)]
        if not (following >> (24 + klass)) & 1:
            break
        remaining += 8 * entry_interval(following)
        if remaining // 8 >= WINDOW_SATURATION:
            break
    return min(WINDOW_SATURATION, remaining // 8)


def longest_window(entries, klass):
    best = 0
    run = 0
    for entry in entries + entries:
        if (entry >> (24 + klass)) & 1:
            run += entry_interval(entry)
            best = max(best, run)
        else:
            run = 0
    return min(WINDOW_SATURATION, best)


class Case:
    """One preemption case: frames queued before the gates open, and the expected wire."""

    def __init__(self, port, frag_size, open_units, first_gates, second_gates, frames, regions):
        self.port = port
        self.frag_size = frag_size
        self.open_units = open_units
        self.first_gates = first_gates
        self.second_gates = second_gates
        self.frames = frames
        self.regions = regions
        self.payloads = []
        self.bursts = []

    def frame_limit(self, klass):
        words = EXPRESS_WORDS if klass == EXPRESS_CLASS else self.regions[klass] >> 16
        return frame_limit(words)

    def build(self, generator):
        # Refuse a frame that the block would close early at its region's frame limit
        for klass, count in self.frames:
            assert count <= self.frame_limit(klass), \
                "port %d: class %d frame of %d transactions above its frame limit of %d" % (
                    self.port, klass, count, self.frame_limit(klass))

        sequence = [0] * NUM_CLASSES
        queued = {klass: [] for klass in range(NUM_CLASSES)}
        for klass, count in self.frames:
            payloads = [generator.getrandbits(64) for _ in range(count)]
            self.payloads += payloads
            frame = build_frame(template_words(self.port, klass), klass, sequence[klass], payloads)
            sequence[klass] += count
            queued[klass].append(frame)

        # The first preemptable frame starts when the first gates open
        frame_count = 0
        candidates = [k for k in range(EXPRESS_CLASS) if (self.first_gates >> k) & 1 and queued[k]]
        first_class = max(candidates)
        frame = queued[first_class].pop(0)

        # The express gate opens this many frame bytes into it
        arrival = self.open_units - 8
        split = first_split(len(frame), arrival, self.frag_size)
        express = queued[EXPRESS_CLASS]
        if split is not None and express:
            assert split >= arrival + ARRIVAL_SLACK, "split too close to the arrival"
            self.bursts.append(start_fragment(frame, split, frame_count))
            for item in express:
                self.bursts.append(whole_frame(item, SMD_E))
            self.bursts.append(continuation(frame, split, len(frame), frame_count, 0))
        else:
            last = len(frame) - 60
            assert last < arrival - ARRIVAL_SLACK, "a late split would depend on timing"
            self.bursts.append(whole_frame(frame, SMD_S[frame_count % 4]))
            for item in express:
                self.bursts.append(whole_frame(item, SMD_E))
        queued[EXPRESS_CLASS] = []
        frame_count += 1

        # Remaining preemptable frames by priority
        for klass in reversed(range(EXPRESS_CLASS)):
            for item in queued[klass]:
                self.bursts.append(whole_frame(item, SMD_S[frame_count % 4]))
                frame_count += 1

        frames = reassemble(self.bursts, self.frag_size)
        assert len(frames) == len(self.frames), "reassembly lost a frame"


def region(base, words):
    return (words << 16) | base


def frame_limit(words):
    return min(MAX_FRAME_TRANSACTIONS, (words // 2 - 4) // 2)


def even_regions():
    size = (PREEMPTABLE_WORDS // EXPRESS_CLASS) & ~1
    return [region(klass * size, size) for klass in range(EXPRESS_CLASS)]


def wide_regions():
    """Class 0 takes the buffer, every other preemptable class the smallest legal region."""
    first = PREEMPTABLE_WORDS - MIN_REGION_WORDS * (EXPRESS_CLASS - 1)
    regions = [region(0, first)]
    for klass in range(1, EXPRESS_CLASS):
        regions.append(region(first + MIN_REGION_WORDS * (klass - 1), MIN_REGION_WORDS))
    return regions


def pair_regions(low, high):
    """Two classes share the buffer, every other preemptable class the smallest legal region."""
    size = ((PREEMPTABLE_WORDS - MIN_REGION_WORDS * (EXPRESS_CLASS - 2)) // 2) & ~1
    regions = []
    base = 0
    for klass in range(EXPRESS_CLASS):
        words = size if klass in (low, high) else MIN_REGION_WORDS
        regions.append(region(base, words))
        base += words
    return regions


def r7_case(express):
    """The preempted frame's own continuation goes before any other preemptable frame.

    With one preemptable class the other frame is a second frame of that class,
    queued behind the first. With more, it belongs to a higher class whose gate
    opens with the express gate.
    """
    if EXPRESS_CLASS == 1:
        regions = wide_regions()
        first = min(50, frame_limit(regions[0] >> 16))
        return Case(1, 2, 160, 0b1, 0b1 | express, [(0, first), (0, 10), (EXPRESS_CLASS, 5)], regions)
    low = EXPRESS_CLASS - 2
    high = EXPRESS_CLASS - 1
    regions = pair_regions(low, high)
    first = min(50, frame_limit(regions[low] >> 16))
    return Case(1, 2, 160, 1 << low, (1 << low) | (1 << high) | express,
                [(low, first), (high, 10), (EXPRESS_CLASS, 5)], regions)


def cases():
    wide = wide_regions()
    longest = frame_limit(PREEMPTABLE_WORDS - MIN_REGION_WORDS * (EXPRESS_CLASS - 1))
    express = 1 << EXPRESS_CLASS
    return [
        Case(0, 3, 160, 0b1, 0b1 | express, [(0, longest), (EXPRESS_CLASS, 1), (EXPRESS_CLASS, 20), (0, 4)], wide),
        r7_case(express),
        Case(2, 0, 200, 0b1, 0b1 | express, [(0, 16), (EXPRESS_CLASS, 3)], even_regions()),
        Case(3, 3, 160, 0b1, 0b1 | express, [(0, 25), (EXPRESS_CLASS, 2), (0, 24)], wide),
    ]


def header(name, command):
    return ["// Generated by model/tas_model.py with: %s" % command, "// %s" % name]


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)
    command = "python3 model/tas_model.py --classes %d --out tb/vectors" % NUM_CLASSES
    generator = random.Random(0x0DA7A)
    all_cases = cases()
    for case in all_cases:
        case.build(generator)

    # Case table, 28 words each
    table = [len(all_cases), NUM_CLASSES]
    payloads = []
    wire = []
    for case in all_cases:
        words = [case.port, case.frag_size, case.open_units, case.first_gates, case.second_gates, len(case.frames)]
        for index in range(6):
            klass, count = case.frames[index] if index < len(case.frames) else (0, 0)
            words += [klass, count]
        words += case.regions + [0] * (CASE_REGIONS - len(case.regions))
        words += [len(case.bursts), len(payloads), len(wire)]
        table += words
        payloads += case.payloads
        for burst in case.bursts:
            wire += [len(burst)] + burst

    lines = header("Preemption cases after the case count and NUM_CLASSES: port, addFragSize, E1 units, E1 gates, "
                   "E2 gates, frame count, six (class, transactions), seven REGION values, bursts, payload offset, "
                   "wire offset", command)
    lines += ["%08x" % word for word in table]
    write_file(directory, "preempt_cases.hex", lines)

    lines = header("Transaction payloads of the preemption cases, in sending order", command)
    lines += ["%016x" % payload for payload in payloads]
    write_file(directory, "preempt_tx.hex", lines)

    lines = header("Expected bursts of the preemption cases: a length word, then one byte a word", command)
    lines += ["%08x" % word for word in wire]
    write_file(directory, "preempt_wire.hex", lines)

    lines = header("Header templates: port, class, word 0 to 3", command)
    for port in range(NUM_PORTS):
        for klass in range(NUM_CLASSES):
            lines += ["%08x" % word for word in template_words(port, klass)]
    write_file(directory, "preempt_templates.hex", lines)

    lines = header("Verify mPacket, then respond mPacket: a length word, then one byte a word", command)
    for smd in (SMD_V, SMD_R):
        packet = verify_mpacket(smd)
        lines += ["%08x" % len(packet)] + ["%08x" % value for value in packet]
    write_file(directory, "verify.hex", lines)
    print("tas_model: %d cases, %d payloads, %d wire words written to %s" % (len(all_cases), len(payloads), len(wire), directory))


def write_file(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    failures = 0

    def expect(condition, name):
        nonlocal failures
        print("tas_model self-test: %-44s %s" % (name, "ok" if condition else "FAILED"))
        if not condition:
            failures += 1

    # CRC against the catalogue check value
    expect(crc32(b"123456789") == 0xCBF43926, "CRC-32 of 123456789 is CBF43926")
    frame = list(range(60))
    expect(crc32(frame + fcs_bytes(frame)) == 0x2144DF1C, "frame with its FCS leaves the residue")
    expect(mcrc_bytes(frame)[:2] == fcs_bytes(frame)[:2], "mCRC shares the first two FCS bytes")
    expect(mcrc_bytes(frame)[2:] != fcs_bytes(frame)[2:], "mCRC differs in the last two bytes")

    # Frame sizes
    payloads = list(range(MAX_FRAME_TRANSACTIONS))
    expect(len(build_frame(template_words(0, 0), 0, 0, payloads)) + 4 == 1518, "125 transactions make 1518 bytes")
    expect(line_time(125) + 12 == 1538, "a maximum frame takes 1538 cycles")
    expect(len(build_frame(template_words(0, 0), 0, 0, [1])) == 60, "a short frame is padded to 60")

    # Split rules
    expect(first_split(1514, 0, 0) == 60, "first split of addFragSize 0 at byte 60")
    expect(first_split(1514, 0, 3) == 252, "first split of addFragSize 3 at byte 252")
    expect(first_split(1514, 400, 0) == 400, "later split at the arrival byte")
    expect(first_split(206, 150, 0) is None, "no split that leaves under 64 bytes")
    expect(first_split(120, 0, 0) == 60, "split that leaves exactly 64 bytes")
    expect(first_split(119, 0, 0) is None, "no split of a frame one byte shorter")

    # Round trip through fragments
    data = build_frame(template_words(1, 2), 2, 7, list(range(40)))
    packets = [start_fragment(data, 200, 1), whole_frame([0] * 60, SMD_E), continuation(data, 200, 300, 1, 0),
               continuation(data, 300, len(data), 1, 1)]
    frames = reassemble(packets, 0)
    expect(frames == [("express", [0] * 60), ("preemptable", data)], "fragments reassemble to the frame")
    broken = [list(packet) for packet in packets]
    broken[2][8] = FRAG_COUNT[1]
    try:
        reassemble(broken, 0)
        rejected = False
    except AssertionError:
        rejected = True
    expect(rejected, "a wrong fragment count is rejected")

    # Gate schedule
    entries = [(0x01 << 24) | 2000, (0x03 << 24) | 1000]
    expect(time_until_close(0, entries, 0, 0) == WINDOW_SATURATION, "an always-open gate saturates")
    expect(time_until_close(0, entries, 0, 1) == 0, "a closed gate has no time")
    expect(time_until_close(0, entries, 8 * 2500, 1) == 500, "time until close within an entry")
    expect(longest_window(entries, 1) == 1000, "longest window of one entry")
    expect(longest_window([(0x01 << 24) | 100, 0x0000 | 500], 0) == 160, "short interval counts as 160")
    edges = gate_edges(1000, entries, 1000 + 8 * 6000)
    expect([edge[0] for edge in edges] == [1000, 17000, 25000, 41000], "gate edges from the base time")

    for case in cases():
        try:
            case.build(random.Random(1))
            built = True
        except AssertionError:
            built = False
        expect(built, "preemption case on port %d builds" % case.port)

    print("tas_model self-test: %s" % ("PASS" if failures == 0 else "FAIL, %d failed" % failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", type=int, default=NUM_CLASSES, help="NUM_CLASSES of the build")
    parser.add_argument("--out", help="directory for the vectors")
    parser.add_argument("--self-test", action="store_true", help="check the model against known values")
    arguments = parser.parse_args()
    set_classes(arguments.classes)
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.out:
        write_vectors(arguments.out)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
