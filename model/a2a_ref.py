#!/usr/bin/env python3
import argparse
import json
import os
import sys
from dataclasses import dataclass

# CONSTANTS
CHUNK = 4096
BEAT = 64
MASK64 = (1 << 64) - 1
ALL_BYTES = MASK64

OK = 0x00
READ_ONLY = 0x05
UNMAPPED = 0x06
NOT_UP = 0x07

OFF, WAIT_OK, SETTLE, RELEASE, ON, DRAIN, ISOLATE, WAIT_LOW = range(8)

ID = 0x0000
STATUS = 0x0004
PWR_CTRL = 0x0008
PWR_SETTLE = 0x000C
PEER_COUNT = 0x1000
ROTATION = 0x1004
INFLIGHT_CAP = 0x1008
QUIET_TIME = 0x100C
ENG_STATUS = 0x1010
CREDITS = 0x1014
POST_ADDR_LO = 0x1020
POST_ADDR_HI = 0x1024
POST_KEY = 0x1028
POST_LENGTH = 0x102C
POST_QP = 0x1030
POST = 0x1034
BYTES = 0x1400
BASE = 0x2000

# Engine registers: writable bits, reset value
ENGINE_REGISTERS = {
    PEER_COUNT: (0x1FF, 0x100),
    ROTATION: (0xFF, 0x000),
    INFLIGHT_CAP: (0xFF, 0x010),
    QUIET_TIME: (0xFFFF, 0x4000),
    POST_ADDR_LO: (0xFFFFFFC0, 0),
    POST_ADDR_HI: (0xFFFFFFFF, 0),
    POST_KEY: (0xFFFFFFFF, 0),
    POST_LENGTH: (0xFFFFFF, 0),
    POST_QP: (0xFFFF, 0),
}


CONFIG_NAMES = {"PEER_COUNT": PEER_COUNT, "ROTATION": ROTATION, "INFLIGHT_CAP": INFLIGHT_CAP,
                "QUIET_TIME": QUIET_TIME}


class RefError(Exception):
    pass


# TRANSACTIONS
@dataclass
class Read:
    peer: int
    index: int
    address: int
    length: int
    key: int
    queue_pair: int
    destination: int = 0
    tag: int = -1

    @property
    def beats(self):
        return (self.length + BEAT - 1) // BEAT


@dataclass
class HostWrite:
    address: int
    byte_enables: int
    data: int
    peer: int
    read: int
    beat: int
    last: bool


@dataclass
class Completion:
    peer: int
    placed: int

    @property
    def word(self):
        return (self.peer << 24) | self.placed


@dataclass
class Access:
    error: bool
    code: int
    rdata: int = 0
    mask: int = 0xFFFFFFFF  # bits of rdata that the model predicts


def encode_descriptor(tag, length, queue_pair, key, address):
    return ((tag & 0x1FF) << 119) | ((length & 0x1FFF) << 106) | ((queue_pair & 0xFFFF) << 90) \
        | ((key & 0xFFFFFFFF) << 58) | ((address >> 6) & ((1 << 58) - 1))


def decode_descriptor(word):
    return {
        "tag": (word >> 119) & 0x1FF,
        "length": (word >> 106) & 0x1FFF,
        "queue_pair": (word >> 90) & 0xFFFF,
        "key": (word >> 58) & 0xFFFFFFFF,
        "address": (word & ((1 << 58) - 1)) << 6,
    }


def byte_enables(read, beat):
    tail = read.length % BEAT
    if beat == read.beats - 1 and tail:
        return (1 << tail) - 1
    return ALL_BYTES


def expected_reads(peer, address, length, key, queue_pair):
    reads = []
    for index in range((length + CHUNK - 1) // CHUNK):
        reads.append(Read(peer, index, (address + CHUNK * index) & MASK64,
                          min(CHUNK, length - CHUNK * index), key, queue_pair))
    return reads


# PEER STATE
@dataclass
class Peer:
    reads: list
    length: int
    issued: int = 0
    placed: int = 0
    in_flight: int = 0
    ended: int = 0
    active: bool = True


@dataclass
class Flight:
    read: Read
    beats_in: int = 0


# ENGINE MODEL
class A2aRef:
    def __init__(self, tags=256):
        if tags not in (128, 256, 384):
            raise ValueError("TAGS must be 128, 256 or 384")
        self.tags = tags
        self.pstate = OFF
        self.clk_up = True
        self.pwr_ok = False
        self.code = OK
        self.power_control = 0
        self.settle = 0x40
        self.bases = {}
        self.base_staged = 0
        self.credits = 0
        self.host_writes = []
        self.clear_engine()

    # RESETS AND POWER
    def clear_engine(self):
        self.registers = {address: reset for address, (_, reset) in ENGINE_REGISTERS.items()}
        self.post_peer = 0
        self.post_rejected = 0
        self.peers = {}
        self.flights = {}
        self.pending_writes = []
        self.completions = []

    # Effect of a whole pulse. Accesses made during it are modelled with clk_up False.
    def rst_n(self):
        self.clear_engine()
        self.base_staged = 0
        self.credits = 0

    def reg_rst_n(self):
        self.code = OK
        self.power_control = 0
        self.settle = 0x40
        self.set_pstate(WAIT_LOW)

    def set_pstate(self, pstate):
        was_running = self.pstate in (ON, DRAIN)
        if was_running and pstate not in (ON, DRAIN):
            self.clear_engine()
        if pstate == ON and not was_running:
            self.clear_engine()
        self.pstate = pstate

    def credit(self, count):
        self.credits += count
        if self.credits > 0xFFFF:
            raise RefError("credit count above 65,535")

    # REGISTER PORT
    def decode(self, address):
        if address & 3 or not 0 <= address < 0x4000:
            return None
        if address in (ID, STATUS):
            return ("-", False)
        if address in (PWR_CTRL, PWR_SETTLE):
            return ("-", True)
        if address in ENGINE_REGISTERS or address == POST:
            return ("engine", True)
        if address in (ENG_STATUS, CREDITS):
            return ("engine", False)
        if BYTES <= address < BYTES + 4 * 256:
            return ("engine", False)
        if BASE <= address < BASE + 8 * 256:
            return ("clk", True)
        return None

    def access(self, address, write, wdata=0):
        entry = self.decode(address)
        if entry is None:
            return self.fail(UNMAPPED)
        needs, writable = entry
        if write and not writable:
            return self.fail(READ_ONLY)
        if needs == "clk" and not self.clk_up:
            return self.fail(NOT_UP)
        if needs == "engine" and not (self.clk_up and self.pstate == ON):
            return self.fail(NOT_UP)

        before = self.code
        self.code = OK
        if write:
            self.write(address, wdata & 0xFFFFFFFF)
            return Access(False, OK)
        return self.read(address, before)

    def fail(self, code):
        self.code = code
        return Access(True, code)

    def write(self, address, data):
        if address == PWR_CTRL:
            self.power_control = data & 3
        elif address == PWR_SETTLE:
            self.settle = data & 0xFFFF
        elif address in ENGINE_REGISTERS:
            self.registers[address] = data & ENGINE_REGISTERS[address][0]
        elif address == POST:
            self.post(data & 0xFF)
        elif (address - BASE) % 8 == 0:
            self.base_staged = data & 0xFFFFFFC0
        else:
            peer = (address - BASE) // 8
            self.bases[peer] = (data << 32) | self.base_staged

    def read(self, address, code_before):
        if address == ID:
            return Access(False, OK, 0xA2A00000 | self.tags)
        if address == STATUS:
            value = code_before | (self.pstate << 8) | (int(self.clk_up) << 11) | (int(self.pwr_ok) << 12)
            return Access(False, OK, value)
        if address == PWR_CTRL:
            return Access(False, OK, self.power_control)
        if address == PWR_SETTLE:
            return Access(False, OK, self.settle)
        if address in ENGINE_REGISTERS:
            return Access(False, OK, self.registers[address])
        if address == POST:
            return Access(False, OK, self.post_peer | (self.post_rejected << 8))
        if address == ENG_STATUS:
            return Access(False, OK, 0, 0xFE00E008)
        if address == CREDITS:
            return Access(False, OK, 0, 0xFFFF0000)
        if BYTES <= address < BYTES + 4 * 256:
            peer = self.peers.get((address - BYTES) // 4)
            return Access(False, OK, peer.placed if peer else 0)  # once the update has settled
        peer = (address - BASE) // 8
        if peer not in self.bases:
            return Access(False, OK, 0, 0)
        if (address - BASE) % 8 == 0:
            return Access(False, OK, self.bases[peer] & 0xFFFFFFC0)
        return Access(False, OK, self.bases[peer] >> 32)

    # POSTING
    def post(self, number):
        length = self.registers[POST_LENGTH]
        current = self.peers.get(number)
        if number >= self.registers[PEER_COUNT] or (current and current.active) or length == 0:
            self.post_rejected = 1
            return False
        address = (self.registers[POST_ADDR_HI] << 32) | self.registers[POST_ADDR_LO]
        reads = expected_reads(number, address, length, self.registers[POST_KEY], self.registers[POST_QP])
        self.peers[number] = Peer(reads, length)
        self.post_peer = number
        self.post_rejected = 0
        return True

    def expected_descriptors(self, number):
        return [(read.address, read.length, read.key, read.queue_pair) for read in self.peers[number].reads]

    # REQUEST PORT
    def descriptor(self, word):
        fields = decode_descriptor(word)
        tag = fields["tag"]
        if tag >= self.tags:
            raise RefError(f"descriptor carries tag {tag}, beyond TAGS")
        if tag in self.flights:
            raise RefError(f"descriptor carries tag {tag}, still in use")
        if self.pstate not in (ON, DRAIN):
            raise RefError("descriptor offered while the engine is not on")

        matches = []
        for number, peer in self.peers.items():
            if peer.active and peer.issued < len(peer.reads):
                read = peer.reads[peer.issued]
                if (read.address, read.length, read.key, read.queue_pair) == \
                        (fields["address"], fields["length"], fields["key"], fields["queue_pair"]):
                    matches.append(number)
        if not matches:
            raise RefError(f"descriptor matches the next read of no peer: {fields}")
        if len(matches) > 1:
            raise RefError(f"descriptor matches the next read of peers {matches}; post distinct cursors")

        peer = self.peers[matches[0]]
        if peer.in_flight >= self.registers[INFLIGHT_CAP]:
            raise RefError(f"peer {matches[0]} above INFLIGHT_CAP")
        read = peer.reads[peer.issued]
        if read.peer not in self.bases:
            raise RefError(f"no base written for peer {read.peer}")
        if read.beats > self.credits:
            raise RefError(f"read of {read.beats} beats issued with {self.credits} credits returned")
        self.credits -= read.beats
        read.tag = tag
        read.destination = self.bases[read.peer]
        peer.issued += 1
        peer.in_flight += 1
        self.flights[tag] = Flight(read)
        return read

    # RESPONSE PORT
    def beat(self, header, data):
        if self.pstate not in (ON, DRAIN):
            raise RefError("beat accepted while the engine is isolated")
        tag = header & 0x1FF
        flight = self.flights.get(tag)
        if flight is None:
            return None
        read = flight.read
        index = flight.beats_in
        flight.beats_in += 1
        address = (read.destination + CHUNK * read.index + BEAT * index) & MASK64
        last = flight.beats_in == read.beats
        if last:
            del self.flights[tag]
            self.peers[read.peer].in_flight -= 1
        write = HostWrite(address, byte_enables(read, index), data, read.peer, read.index, index, last)
        self.pending_writes.append(write)
        self.host_writes.append(write)
        return write

    # HOST WRITES AND COMPLETIONS
    def dma_accept(self, address=None, enables=None, data=None):
        if not self.pending_writes:
            raise RefError("host write with none expected")
        write = self.pending_writes[0]
        seen = (address, enables, data)
        wanted = (write.address, write.byte_enables, write.data)
        for got, expected, name in zip(seen, wanted, ("address", "byte enables", "data")):
            if got is not None and got != expected:
                raise RefError(f"host write {name} {got:#x}, expected {expected:#x}")
        self.pending_writes.pop(0)
        if not write.last:
            return None
        peer = self.peers[write.peer]
        peer.placed += peer.reads[write.read].length
        peer.ended += 1
        if peer.ended == len(peer.reads):
            peer.active = False
            completion = Completion(write.peer, peer.placed)
            self.completions.append(completion)
            return completion
        return None

    def completion(self, word):
        for position, completion in enumerate(self.completions):
            if completion.word == word:
                del self.completions[position]
                return completion
        raise RefError(f"completion {word:#010x} not expected")


# CASE FILES
def run_case(case):
    model = A2aRef(case.get("tags", 256))
    model.set_pstate(ON)
    for peer, base in case.get("bases", {}).items():
        model.access(BASE + 8 * int(peer), True, base & 0xFFFFFFFF)
        model.access(BASE + 8 * int(peer) + 4, True, base >> 32)
    for name, value in case.get("config", {}).items():
        model.access(CONFIG_NAMES[name], True, value)
    descriptors = {}
    writes = []
    completions = []
    for post in case.get("posts", []):
        model.access(POST_ADDR_LO, True, post["address"] & 0xFFFFFFFF)
        model.access(POST_ADDR_HI, True, post["address"] >> 32)
        model.access(POST_KEY, True, post.get("key", 0))
        model.access(POST_LENGTH, True, post["length"])
        model.access(POST_QP, True, post.get("queue_pair", 0))
        model.access(POST, True, post["peer"])
        descriptors[post["peer"]] = model.expected_descriptors(post["peer"])
    model.credit(case.get("credits", 0xFFFF))
    for event in case.get("events", []):
        kind = event["kind"]
        if kind == "issue":
            peer = model.peers[event["peer"]]
            read = peer.reads[peer.issued]
            model.descriptor(encode_descriptor(event["tag"], read.length, read.queue_pair, read.key, read.address))
        elif kind == "beat":
            write = model.beat(event["tag"], int(event.get("data", "0"), 16))
            if write:
                writes.append(write)
                completion = model.dma_accept()
                if completion:
                    completions.append(completion)
        elif kind == "credit":
            model.credit(event["count"])
        elif kind == "rst_n":
            model.rst_n()
        else:
            raise RefError(f"unknown event {kind}")
    return {
        "descriptors": {str(peer): [{"address": hex(a), "length": n, "key": hex(k), "queue_pair": q}
                               for a, n, k, q in reads] for peer, reads in descriptors.items()},
        "host_writes": [{"address": hex(w.address), "byte_enables": hex(w.byte_enables), "data": hex(w.data)}
                        for w in writes],
        "completions": [hex(c.word) for c in completions],
    }


# SELF-TEST
def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def raises(action, text):
    try:
        action()
    except RefError:
        return
    raise AssertionError(text)


def test_registers():
    model = A2aRef()
    expect(model.access(ID, False).rdata == 0xA2A00100, "ID reset value")
    expect(model.access(0x0010, False).code == UNMAPPED, "unmapped read")
    result = model.access(STATUS, False)
    expect(not result.error and result.rdata & 0xFF == UNMAPPED, "STATUS returns the code left before it")
    expect(model.access(STATUS, False).rdata & 0xFF == OK, "STATUS read clears the code")
    expect(model.access(ID, True, 1).code == READ_ONLY, "write to a read-only register")
    expect(model.access(0x0002, True, 1).code == UNMAPPED, "unaligned address is unmapped")
    expect(model.access(ENG_STATUS, True, 1).code == READ_ONLY, "0x05 wins over 0x07")
    expect(model.access(PEER_COUNT, False).code == NOT_UP, "engine register while off")
    expect(model.code == NOT_UP, "code is sticky")
    expect(model.access(PWR_SETTLE, False).rdata == 0x40, "PWR_SETTLE reset value")
    expect(model.code == OK, "good access clears the code")
    expect(model.access(PWR_CTRL, False).rdata == 0, "PWR_CTRL reset value")

    model.access(BASE + 8 * 3, True, 0x1234567F)
    model.access(BASE + 8 * 3 + 4, True, 0x9)
    model.access(BASE + 8 * 4, True, 0xFFFFFFC0)
    expect(model.access(BASE + 8 * 3, False).rdata == 0x12345640, "BASE_LO reads the stored half")
    expect(model.access(BASE + 8 * 3 + 4, False).rdata == 0x9, "BASE_HI reads the stored half")
    expect(model.access(BASE + 8 * 4, False).mask == 0, "unwritten base is unknown")
    model.clk_up = False
    expect(model.access(BASE + 8 * 3, False).code == NOT_UP, "base while clk is in reset")
    model.clk_up = True

    model.set_pstate(ON)
    expect(model.access(INFLIGHT_CAP, False).rdata == 0x10, "INFLIGHT_CAP reset value")
    model.access(QUIET_TIME, True, 0x12345678)
    expect(model.access(QUIET_TIME, False).rdata == 0x5678, "reserved bits ignore writes")
    model.access(POST_LENGTH, True, 0)
    model.access(POST, True, 7)
    expect(model.access(POST, False).rdata == 0x100, "post of length 0 rejected")
    model.access(POST_LENGTH, True, 100)
    model.access(PEER_COUNT, True, 4)
    model.access(POST, True, 7)
    expect(model.access(POST, False).rdata & 0x100, "post beyond PEER_COUNT rejected")
    model.access(POST, True, 2)
    expect(model.access(POST, False).rdata == 2, "post taken")
    model.access(POST, True, 2)
    expect(model.access(POST, False).rdata == 0x102, "post of an active peer rejected")
    model.reg_rst_n()
    expect(model.code == OK and model.access(PEER_COUNT, False).code == NOT_UP, "reg_rst_n turns the engine off")


def test_stream():
    model = A2aRef()
    model.set_pstate(ON)
    base = 0x0000_0100_0000_0000
    model.access(BASE + 8, True, base & 0xFFFFFFFF)
    model.access(BASE + 12, True, base >> 32)
    model.access(POST_ADDR_LO, True, 0x00010000)
    model.access(POST_ADDR_HI, True, 0x2)
    model.access(POST_KEY, True, 0xCAFE)
    model.access(POST_LENGTH, True, CHUNK + 100)
    model.access(POST_QP, True, 0x33)
    model.access(POST, True, 1)
    remote = 0x2_0001_0000
    expect(model.expected_descriptors(1) == [(remote, CHUNK, 0xCAFE, 0x33), (remote + CHUNK, 100, 0xCAFE, 0x33)],
           "reads of a peer")

    raises(lambda: model.descriptor(encode_descriptor(5, CHUNK, 0x33, 0xCAFE, remote)), "issue without credits")
    model.credit(66)
    raises(lambda: model.descriptor(encode_descriptor(5, 100, 0x33, 0xCAFE, remote + CHUNK)), "read out of order")
    word = encode_descriptor(5, CHUNK, 0x33, 0xCAFE, remote)
    expect(decode_descriptor(word)["address"] == remote, "descriptor fields")
    model.descriptor(word)
    raises(lambda: model.descriptor(encode_descriptor(5, 100, 0x33, 0xCAFE, remote + CHUNK)), "tag in use")
    model.descriptor(encode_descriptor(9, 100, 0x33, 0xCAFE, remote + CHUNK))

    expect(model.beat(200, 0xAA) is None, "beat of a free tag dropped")
    first = model.beat(9, 0x11)
    second = model.beat(5, 0x22)
    last = model.beat(9, 0x33)
    expect(first.address == base + CHUNK and first.byte_enables == ALL_BYTES, "first beat of the short read")
    expect(second.address == base, "first beat of the full read")
    expect(last.address == base + CHUNK + BEAT and last.byte_enables == (1 << 36) - 1, "short last beat")
    for beat in range(1, 64):
        model.beat(5, beat)
    expect(model.beat(5, 0) is None, "tag free after its last beat")

    expect(model.dma_accept(first.address, first.byte_enables, 0x11) is None, "no completion yet")
    raises(lambda: model.dma_accept(base + BEAT), "host write out of order")
    model.dma_accept()
    model.dma_accept()
    for beat in range(1, 63):
        model.dma_accept()
    completion = model.dma_accept()
    expect(completion and completion.word == (1 << 24) | (CHUNK + 100), "completion after every byte")
    expect(model.access(BYTES + 4, False).rdata == CHUNK + 100, "BYTES of the peer")
    model.completion((1 << 24) | (CHUNK + 100))
    raises(lambda: model.completion(1 << 24), "second completion")

    model.access(POST, True, 1)
    model.credit(64)
    model.descriptor(encode_descriptor(7, CHUNK, 0x33, 0xCAFE, remote))
    model.rst_n()
    expect(model.beat(7, 0) is None and model.credits == 0, "rst_n drops old reads and clears credits")


def test_cap():
    model = A2aRef()
    model.set_pstate(ON)
    model.access(BASE, True, 0)
    model.access(BASE + 4, True, 0)
    model.access(INFLIGHT_CAP, True, 1)
    model.access(POST_LENGTH, True, 2 * CHUNK)
    model.access(POST, True, 0)
    model.credit(128)
    model.descriptor(encode_descriptor(1, CHUNK, 0, 0, 0))
    raises(lambda: model.descriptor(encode_descriptor(2, CHUNK, 0, 0, CHUNK)), "cap of 1")


def test_case_file():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "ref_two_peers.json")
    with open(path) as handle:
        case = json.load(handle)
    result = run_case(case)
    expect(result == case["expected"], "case file ref_two_peers.json")


def self_test():
    for test in (test_registers, test_stream, test_cap, test_case_file):
        test()
        print(f"PASS {test.__name__}")
    print("a2a_ref self-test passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--case", help="JSON case: bases, posts and events; prints the expected results")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    if arguments.case:
        with open(arguments.case) as handle:
            print(json.dumps(run_case(json.load(handle)), indent=1))
        return 0
    parser.print_usage()
    return 1


if __name__ == "__main__":
    sys.exit(main())
