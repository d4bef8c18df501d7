#!/usr/bin/env python3

import argparse
import os
import random
import sys

# FORMATS
REC_FLOW = 1
REC_CFG_WRITE = 2
REC_CFG_READ = 3
REC_QUERY = 4

BEAT_AGGREGATE = 1
BEAT_SPILL = 2
BEAT_QUERY = 3
BEAT_READ = 4
BEAT_END = 5

BANKS = 8
SETS = 256
WAYS = 2
CAM_DEPTH = 8

PKTS_MAX = (1 << 30) - 1
BYTES_MAX = (1 << 48) - 1
KEY_MASK = (1 << 48) - 1
COUNTER_MAX = (1 << 32) - 1

HASH_ROW = [
    0x2ba08121e4f14,
    0x23e70725652af,
    0x0ef941101a923,
    0x0f1ebf13c3217,
    0x2ffc321b48eb1,
    0x3be280ded4a27,
    0x10f3c31cf77fc,
    0x2a1aca4b2edf7,
    0x0dea4c508610d,
    0x06dcb9da7a465,
    0x342a7262ad5b2,
]

# REGISTER MAP
SRC_PREFIX = 0x0000
DST_PREFIX = 0x0001
HASH_SEED = 0x0002
ACTIVE_SRC_PREFIX = 0x0004
ACTIVE_DST_PREFIX = 0x0005
ACTIVE_HASH_SEED = 0x0006
DROPPED_TYPE = 0x0010
DROPPED_ZERO = 0x0011
MERGED_TICKS = 0x0012
INTERVAL_ENDS = 0x0013
BANK_PAGE = 0x1000
BANK_UPDATES = 0
BANK_SPILLS = 1
BANK_CAM_ALLOCS = 2
BANK_DRAINED = 3
BANK_MARK_WAITS = 4
BANK_QUERIES = 5
BANK_REGISTERS = 6


# KEYS AND HASH
def parity(value):
    return bin(value).count("1") & 1


def prefix_mask(address, length):
    if length == 0:
        return 0
    if length >= 32:
        return address
    return address & (((1 << length) - 1) << (32 - length))


def build_keys(domain, source, destination, destination_port, protocol,
               source_prefix=32, destination_prefix=32):
    top = domain << 32
    return [
        top | prefix_mask(source, source_prefix),
        top | prefix_mask(destination, destination_prefix),
        top | (protocol << 24) | destination_port,
        top | ((source >> 16) << 16) | (destination >> 16),
    ]


def hash_key(level, key, seed):
    """Return (bank, set) of a key under a seed."""
    x = (level << 48) | key
    rotation = seed & 63
    if rotation >= 50:
        rotation -= 50
    mask = (1 << 50) - 1
    y = ((x << rotation) | (x >> (50 - rotation))) & mask
    h = 0
    for i, row in enumerate(HASH_ROW):
        h |= parity(y & row) << i
    h ^= (seed >> 5) & 0x7FF
    return h & 7, h >> 3


# BEAT CODING
def make_entry(key, level, packets, octets):
    return (octets << 80) | (packets << 50) | (level << 48) | key


def split_entry(entry):
    return (entry & KEY_MASK, (entry >> 48) & 3,
            (entry >> 50) & PKTS_MAX, (entry >> 80) & BYTES_MAX)


def make_beat(kind, bank=0, interval=0, tag=0, payload=0, unknown=0, merged=0):
    return ((kind << 181) | (merged << 180) | (unknown << 179) | (bank << 176)
            | (interval << 144) | (tag << 128) | payload)


def split_beat(beat):
    return {
        "type": (beat >> 181) & 7,
        "merged": (beat >> 180) & 1,
        "unknown": (beat >> 179) & 1,
        "bank": (beat >> 176) & 7,
        "id": (beat >> 144) & 0xFFFFFFFF,
        "tag": (beat >> 128) & 0xFFFF,
        "payload": beat & ((1 << 128) - 1),
    }


def flow_record(domain, source, destination, source_port, destination_port,
                protocol, packets, octets):
    return ((REC_FLOW << 252) | (domain << 152) | (source << 120)
            | (destination << 88) | (source_port << 72)
            | (destination_port << 56) | (protocol << 48) | (packets << 32)
            | octets)


def config_write(address, data):
    return (REC_CFG_WRITE << 252) | (address << 32) | data


def config_read(address, tag):
    return (REC_CFG_READ << 252) | (tag << 224) | (address << 32)


def query(key, level, tag):
    return (REC_QUERY << 252) | (tag << 224) | (level << 48) | key


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# BANK
class Bank:
    def __init__(self, index):
        self.index = index
        self.ways = [[None, None] for _ in range(SETS)]
        self.cam = [None] * CAM_DEPTH
        self.updates = 0
        self.spills = 0
        self.cam_allocs = 0
        self.drained = 0
        self.mark_waits = 0
        self.queries = 0

    def find(self, key, level, set_index):
        for way in range(WAYS):
            entry = self.ways[set_index][way]
            if entry and entry[0] == key and entry[1] == level:
                return ("way", way)
        for slot, entry in enumerate(self.cam):
            if entry and entry[0] == key and entry[1] == level:
                return ("cam", slot)
        return None

    def entry(self, place, set_index):
        if place[0] == "way":
            return self.ways[set_index][place[1]]
        return self.cam[place[1]]

    def store(self, place, set_index, entry):
        if place[0] == "way":
            self.ways[set_index][place[1]] = entry
        else:
            self.cam[place[1]] = entry

    def update(self, key, level, set_index, packets, octets):
        """Apply one update; return the spilled entry or None."""
        place = self.find(key, level, set_index)
        if place:
            _, _, old_packets, old_octets = self.entry(place, set_index)
            new = (key, level, min(old_packets + packets, PKTS_MAX),
                   min(old_octets + octets, BYTES_MAX))
            self.store(place, set_index, new)
            self.updates = min(self.updates + 1, COUNTER_MAX)
            return None
        free = [way for way in range(WAYS) if self.ways[set_index][way] is None]
        new = (key, level, packets, octets)
        if len(free) == 2:
            self.ways[set_index][parity(key)] = new
        elif free:
            self.ways[set_index][free[0]] = new
        elif None in self.cam:
            self.cam[self.cam.index(None)] = new
            self.cam_allocs = min(self.cam_allocs + 1, COUNTER_MAX)
        else:
            self.spills = min(self.spills + 1, COUNTER_MAX)
            return new
        self.updates = min(self.updates + 1, COUNTER_MAX)
        return None

    def lookup(self, key, level, set_index):
        place = self.find(key, level, set_index)
        self.queries = min(self.queries + 1, COUNTER_MAX)
        if place:
            return self.entry(place, set_index)
        return (key, level, 0, 0)

    def drain(self):
        """Return (table entries in drain order, CAM entries) and clear both."""
        table = []
        for set_index in range(SETS):
            for way in range(WAYS):
                if self.ways[set_index][way]:
                    table.append(self.ways[set_index][way])
                    self.ways[set_index][way] = None
        cam = [entry for entry in self.cam if entry]
        self.cam = [None] * CAM_DEPTH
        self.drained = min(self.drained + len(table) + len(cam), COUNTER_MAX)
        return table, cam

    def register(self, index):
        values = [self.updates, self.spills, self.cam_allocs, self.drained,
                  self.mark_waits, self.queries]
        return values[index] if index < len(values) else 0


# ENGINE
class Engine:
    """Whole-engine model: record beats and marks in, export beats out.

    Every output is a list of (beat, cam) pairs, where cam is true for an
    aggregate drained from a CAM entry. The order of those within one bank's
    drain is not fixed by the interface, since it depends on which free CAM
    entry an allocation takes.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.staged = {"src": 32, "dst": 32, "seed": 0}
        self.active = dict(self.staged)
        self.dropped_type = 0
        self.dropped_zero = 0
        self.merged_ticks = 0
        self.interval_ends = 0
        self.banks = [Bank(b) for b in range(BANKS)]
        self.table_id = 0
        self.table_unknown = 1

    def _beat(self, kind, bank=0, tag=0, payload=0):
        return make_beat(kind, bank, self.table_id, tag, payload,
                         self.table_unknown)

    def keys(self, beat):
        return build_keys(field(beat, 152, 16), field(beat, 120, 32),
                          field(beat, 88, 32), field(beat, 56, 16),
                          field(beat, 48, 8), self.active["src"],
                          self.active["dst"])

    def read_register(self, address):
        """Return (bank field, data) of a register read."""
        if BANK_PAGE <= address < BANK_PAGE + 16 * BANKS:
            bank = (address >> 4) & 7
            return bank, self.banks[bank].register(address & 15)
        values = {
            SRC_PREFIX: self.staged["src"],
            DST_PREFIX: self.staged["dst"],
            HASH_SEED: self.staged["seed"],
            ACTIVE_SRC_PREFIX: self.active["src"],
            ACTIVE_DST_PREFIX: self.active["dst"],
            ACTIVE_HASH_SEED: self.active["seed"],
            DROPPED_TYPE: self.dropped_type,
            DROPPED_ZERO: self.dropped_zero,
            MERGED_TICKS: self.merged_ticks,
            INTERVAL_ENDS: self.interval_ends,
        }
        return 0, values.get(address, 0)

    def record(self, beat):
        """Process one record beat; return the beats it makes at once."""
        kind = field(beat, 252, 4)
        out = []
        if kind == REC_FLOW:
            packets = field(beat, 32, 16)
            octets = field(beat, 0, 32)
            if packets == 0:
                self.dropped_zero = min(self.dropped_zero + 1, COUNTER_MAX)
                return out
            for level, key in enumerate(self.keys(beat)):
                bank, set_index = hash_key(level, key, self.active["seed"])
                spilled = self.banks[bank].update(key, level, set_index,
                                                  packets, octets)
                if spilled:
                    out.append((self._beat(BEAT_SPILL, bank, 0,
                                           make_entry(*spilled)), False))
        elif kind == REC_CFG_WRITE:
            address = field(beat, 32, 16)
            data = field(beat, 0, 32)
            if address == SRC_PREFIX:
                self.staged["src"] = data & 63
            elif address == DST_PREFIX:
                self.staged["dst"] = data & 63
            elif address == HASH_SEED:
                self.staged["seed"] = data & 0xFFFF
        elif kind == REC_CFG_READ:
            address = field(beat, 32, 16)
            tag = field(beat, 224, 16)
            bank, data = self.read_register(address)
            out.append((self._beat(BEAT_READ, bank, tag,
                                   (address << 32) | data), False))
        elif kind == REC_QUERY:
            key = field(beat, 0, 48)
            level = field(beat, 48, 2)
            tag = field(beat, 224, 16)
            bank, set_index = hash_key(level, key, self.active["seed"])
            entry = self.banks[bank].lookup(key, level, set_index)
            out.append((self._beat(BEAT_QUERY, bank, tag, make_entry(*entry)),
                        False))
        else:
            self.dropped_type = min(self.dropped_type + 1, COUNTER_MAX)
        return out

    def mark(self, interval, merged=0, merged_ticks=0):
        """Insert an interval mark; return the drain and interval-end beats."""
        out = []
        for bank in self.banks:
            table, cam = bank.drain()
            for entry, from_cam in [(e, False) for e in table] + [(e, True) for e in cam]:
                out.append((make_beat(BEAT_AGGREGATE, bank.index, self.table_id,
                                      0, make_entry(*entry), self.table_unknown),
                            from_cam))
        out.append((make_beat(BEAT_END, 0, self.table_id, 0, 0,
                              self.table_unknown, merged), False))
        self.merged_ticks = min(self.merged_ticks + merged_ticks, COUNTER_MAX)
        self.interval_ends = min(self.interval_ends + 1, COUNTER_MAX)
        self.active = dict(self.staged)
        self.table_id = interval
        self.table_unknown = 0
        return out


# SEARCHES
def find_colliding(level, seed, count, make_key, rng, bank=None, set_index=None,
                   avoid=()):
    """Return count keys of one level that share a bank and a set."""
    keys = []
    target = None
    if bank is not None:
        target = (bank, set_index)
    while len(keys) < count:
        key = make_key(rng)
        if key in keys or key in avoid:
            continue
        place = hash_key(level, key, seed)
        if target is None:
            target = place
        if place == target:
            keys.append(key)
    return keys, target


# CASE FILES
CMD_SEND = 0x0001
CMD_REPEAT = 0x0002
CMD_GAP = 0x0003
CMD_TICK = 0x0004
CMD_QUIET = 0x0005
CMD_EXPECT = 0x0006
CMD_CHECK = 0x0007
CMD_ENDS = 0x0008
CMD_READY = 0x0009
CMD_END = 0x0000
CMD_CAM_FLAG = 0x0100

READY_ALWAYS = 0
READY_LOW = 1


class CaseWriter:
    """Drives the model and writes the command file that the bench reads."""

    def __init__(self, title, command):
        self.engine = Engine()
        self.lines = ["// Generated by model/fae_model.py (%s): %s" % (command, title)]
        self.expected = []
        self.tag = 1
        self.last = None
        self.ends = 0

    def _emit(self, command, payload=0):
        self.lines.append("%04x%064x" % (command, payload))

    def _collect(self, beats):
        self.expected.extend(beats)

    def send(self, beat):
        self._emit(CMD_SEND, beat)
        self.last = beat
        self._collect(self.engine.record(beat))

    def repeat(self, count, measure=False):
        self._emit(CMD_REPEAT, (int(measure) << 32) | count)
        for _ in range(count):
            self._collect(self.engine.record(self.last))

    def flow(self, **fields):
        record = dict(domain=1, source=0x0A000001, destination=0x0B000001,
                      source_port=1000, destination_port=80, protocol=6,
                      packets=1, octets=64)
        record.update(fields)
        self.send(flow_record(**record))

    def read(self, address):
        self.send(config_read(address, self.next_tag()))

    def write(self, address, data):
        self.send(config_write(address, data))

    def query(self, key, level):
        self.send(query(key, level, self.next_tag()))

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFFFF or 1
        return tag

    def gap(self, cycles):
        self._emit(CMD_GAP, cycles)

    def tick(self, interval, merged=0):
        self._emit(CMD_TICK, (merged << 32) | interval)
        self._collect(self.engine.mark(interval, merged))
        self.ends += 1

    def quiet(self):
        self._emit(CMD_QUIET)

    def ready(self, mode):
        self._emit(CMD_READY, mode)

    def require_ends(self):
        self._emit(CMD_ENDS, self.ends)

    def check(self):
        """Wait for quiet, then compare everything seen since the last check."""
        self.quiet()
        for beat, from_cam in self.expected:
            self._emit(CMD_EXPECT | (CMD_CAM_FLAG if from_cam else 0), beat)
        self.expected = []
        self._emit(CMD_CHECK)

    def read_all(self):
        for address in (SRC_PREFIX, DST_PREFIX, HASH_SEED, 0x0003,
                        ACTIVE_SRC_PREFIX, ACTIVE_DST_PREFIX, ACTIVE_HASH_SEED,
                        0x0007, DROPPED_TYPE, DROPPED_ZERO, MERGED_TICKS,
                        INTERVAL_ENDS, 0x0014, 0x0FFF):
            self.read(address)
        for bank in range(BANKS):
            for index in range(BANK_REGISTERS):
                self.read(BANK_PAGE + 16 * bank + index)

    def save(self, path):
        self._emit(CMD_END)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def level2_key(domain, protocol, port):
    return (domain << 32) | (protocol << 24) | port


def port_keys(rng, count, seed=0, bank=None, set_index=None, domain=1,
              protocol=17, avoid=()):
    """Destination ports whose level-2 keys share one bank and set."""
    keys, place = find_colliding(
        2, seed, count, lambda r: level2_key(domain, protocol, r.randrange(1 << 16)),
        rng, bank, set_index, avoid)
    return [key & 0xFFFF for key in keys], place


def addresses_for(rng, domain, bank, share, seed=0):
    """Addresses whose level 0, 1 and 3 keys stay out of a bank, or put only
    the level 3 key in it, so that a bank sees one or two accesses a record."""
    while True:
        source, destination = rng.getrandbits(32), rng.getrandbits(32)
        keys = build_keys(domain, source, destination, 0, 0)
        banks = [hash_key(level, keys[level], seed)[0] for level in (0, 1, 3)]
        if share and banks[2] == bank and bank not in banks[:2]:
            return dict(source=source, destination=destination)
        if not share and bank not in banks:
            return dict(source=source, destination=destination)


def case_alloc(command):
    """Two new keys of one set one and two cycles apart, bank bursts."""
    rng = random.Random(11)
    case = CaseWriter("new keys racing for ways and CAM entries", command)
    case.tick(0x100)
    case.check()

    # new keys of one set, one, two and three cycles apart at the bank
    for spacing, share in ((0, False), (1, False), (0, True), (2, False)):
        protocol = 17 + spacing + 4 * share
        ports, (bank, _) = port_keys(rng, 3, protocol=protocol)
        addresses = addresses_for(rng, 1, bank, share)
        for port in ports:
            case.flow(destination_port=port, protocol=protocol, packets=3,
                      octets=300 + port, **addresses)
            if spacing:
                case.gap(spacing)
        case.flow(destination_port=ports[0], protocol=protocol, packets=1,
                  octets=7, **addresses)

    # both parities of the first key in an empty set
    for wanted in (0, 1):
        while True:
            ports, (bank, _) = port_keys(rng, 2, protocol=33)
            if parity(level2_key(1, 33, ports[0])) == wanted:
                break
        addresses = addresses_for(rng, 1, bank, False)
        for port in ports:
            case.flow(destination_port=port, protocol=33, packets=2, octets=20,
                      **addresses)
    case.tick(0x101)
    case.check()

    # last free CAM entry raced by two new keys one cycle apart
    ports, _ = port_keys(rng, 15, bank=5, set_index=77, protocol=6)
    addresses = addresses_for(rng, 1, 5, False)
    for port in ports[:13]:
        case.flow(destination_port=port, protocol=6, packets=1, octets=1,
                  **addresses)
    case.gap(20)
    case.flow(destination_port=ports[13], protocol=6, packets=5, octets=50,
              **addresses)
    case.flow(destination_port=ports[14], protocol=6, packets=6, octets=60,
              **addresses)
    case.gap(20)

    # burst of new keys into one bank
    burst = []
    while len(burst) < 24:
        port = rng.randrange(1 << 16)
        if hash_key(2, level2_key(1, 9, port), 0)[0] == 2 and port not in burst:
            burst.append(port)
    addresses = addresses_for(rng, 1, 2, False)
    for port in burst:
        case.flow(destination_port=port, protocol=9, packets=4, octets=400,
                  **addresses)
    for port in burst[:8]:
        case.flow(destination_port=port, protocol=9, packets=1, octets=1,
                  **addresses)
    case.tick(0x102)
    case.check()
    case.read_all()
    case.check()
    return case


def case_spill(command):
    """Set and CAM full, repeated spills of one key, drain under spills."""
    rng = random.Random(12)
    case = CaseWriter("spills with their own counts", command)
    ports, (bank, set_index) = port_keys(rng, 16, bank=3, set_index=200,
                                         protocol=17)
    alone = addresses_for(rng, 1, bank, False)
    shared = addresses_for(rng, 1, bank, True)

    # fill the set and the CAM
    for port in ports[:14]:
        case.flow(destination_port=port, protocol=17, packets=2, octets=1000,
                  **alone)
    case.gap(16)

    # repeated updates of a key that spills, one and two cycles apart
    for addresses in (alone, shared):
        case.flow(destination_port=ports[14], protocol=17, packets=3, octets=30,
                  **addresses)
        case.repeat(3)
        case.query(level2_key(1, 17, ports[14]), 2)
        case.flow(destination_port=ports[14], protocol=17, packets=4, octets=40,
                  **addresses)
        case.query(level2_key(1, 17, ports[14]), 2)
        case.query(level2_key(1, 17, ports[13]), 2)
        case.query(level2_key(1, 17, ports[0]), 2)
        case.flow(destination_port=ports[15], protocol=17, packets=5, octets=50,
                  **addresses)
        case.flow(destination_port=ports[13], protocol=17, packets=6, octets=60,
                  **addresses)
        case.flow(destination_port=ports[14], protocol=17, packets=7, octets=70,
                  **addresses)
        case.gap(30)
    for index in (0, 1, 2):
        case.read(BANK_PAGE + 16 * bank + index)
    case.tick(0x200)
    case.check()

    # spread table for the drain under load
    for number in range(300):
        case.flow(domain=2, source=0x0C000000 + number, destination=0x0D000000 + number,
                  destination_port=number, protocol=6, packets=1 + number % 5,
                  octets=number)
    ports, (bank, set_index) = port_keys(rng, 15, bank=6, set_index=9,
                                         protocol=17, domain=3)
    addresses = addresses_for(rng, 3, bank, False)
    case.check()
    case.tick(0x201)

    # sustained spills while that drain runs
    for port in ports[:14]:
        case.flow(domain=3, destination_port=port, protocol=17, packets=1,
                  octets=1, **addresses)
    case.flow(domain=3, destination_port=ports[14], protocol=17, packets=1,
              octets=9, **addresses)
    case.repeat(1499)
    case.require_ends()
    case.tick(0x202)

    # sustained new keys while the next drain runs
    for number in range(700):
        case.flow(domain=4, source=rng.getrandbits(32), destination=rng.getrandbits(32),
                  destination_port=rng.randrange(1 << 16), protocol=17, packets=1,
                  octets=number)
    case.require_ends()
    case.tick(0x203)
    case.check()
    case.read_all()
    case.check()
    return case


def case_query(command):
    """Queries against marks, misses and updates right behind them."""
    rng = random.Random(13)
    case = CaseWriter("queries around marks and updates", command)

    # first update right behind a query that misses
    base = dict(domain=4, source=0x01020304, destination=0x05060708,
                destination_port=443, protocol=6)
    keys = build_keys(4, 0x01020304, 0x05060708, 443, 6)
    case.query(keys[0], 0)
    case.flow(packets=10, octets=1000, **base)
    case.query(keys[0], 0)
    case.query(keys[3], 3)
    case.flow(packets=1, octets=1, **base)
    case.query(keys[1], 1)
    case.query(keys[2], 2)
    case.gap(3)
    case.query(keys[2], 2)
    case.query(keys[2], 1)
    case.query(keys[2] ^ 1, 2)

    # commit latency, queries right behind every record
    for number in range(40):
        record = dict(domain=5, source=rng.getrandbits(32),
                      destination=rng.getrandbits(32),
                      destination_port=rng.randrange(8), protocol=17)
        record_keys = build_keys(5, record["source"], record["destination"],
                                 record["destination_port"], 17)
        case.flow(packets=1 + number, octets=7 * number, **record)
        level = number % 4
        case.query(record_keys[level], level)
    case.check()

    # record, mark and query queued together behind a stalled bank
    ports = []
    while len(ports) < 16:
        port = rng.randrange(1 << 16)
        if hash_key(2, level2_key(6, 99, port), 0)[0] == 4 and port not in ports:
            ports.append(port)
    case.ready(READY_LOW)
    for port in ports[1:13]:
        case.query(level2_key(6, 99, port), 2)
    for port in ports[13:16]:
        case.flow(domain=6, destination_port=port, protocol=99, packets=1,
                  octets=2)
    case.flow(domain=6, destination_port=ports[0], protocol=99, packets=8,
              octets=80)
    case.tick(0x300)
    case.query(level2_key(6, 99, ports[0]), 2)
    case.flow(domain=6, destination_port=ports[0], protocol=99, packets=9,
              octets=90)
    case.query(level2_key(6, 99, ports[0]), 2)
    case.ready(READY_ALWAYS)
    case.check()
    case.tick(0x301)
    case.query(level2_key(6, 99, ports[0]), 2)
    case.read(INTERVAL_ENDS)
    case.check()
    return case


def case_config(command):
    """Prefix lengths, seed changes at the mark, and register access."""
    rng = random.Random(14)
    case = CaseWriter("configuration staged to the next mark", command)
    case.read_all()

    # prefix lengths, staged
    case.write(SRC_PREFIX, 24)
    case.write(DST_PREFIX, 0x40 | 16)
    case.read(SRC_PREFIX)
    case.read(DST_PREFIX)
    case.read(ACTIVE_SRC_PREFIX)
    for number in range(4):
        case.flow(domain=7, source=0xC0A80100 + number, destination=0xAC100000 + 256 * number,
                  destination_port=53, protocol=17, packets=1, octets=100)
    case.tick(0x400)
    case.read(ACTIVE_SRC_PREFIX)
    case.read(ACTIVE_DST_PREFIX)
    for number in range(4):
        case.flow(domain=7, source=0xC0A80100 + number, destination=0xAC100000 + 256 * number,
                  destination_port=53, protocol=17, packets=1, octets=100)
    for source_length, destination_length in ((0, 63), (31, 1), (40, 32)):
        case.write(SRC_PREFIX, source_length)
        case.write(DST_PREFIX, destination_length)
        case.tick(0x401 + source_length)
        case.flow(domain=8, source=0xFFFFFFFF, destination=0x80000001,
                  destination_port=1, protocol=1, packets=1, octets=1)
        case.flow(domain=8, source=0x7FFFFFFE, destination=0x00000001,
                  destination_port=1, protocol=1, packets=1, octets=1)
    case.write(SRC_PREFIX, 32)
    case.write(DST_PREFIX, 32)
    case.check()

    # two keys that collide under one seed and not under another
    seed_a = 0x0123
    while True:
        keys, place = find_colliding(
            2, seed_a, 3, lambda r: level2_key(9, 6, r.randrange(1 << 16)), rng)
        seed_b = 0xBEEF
        if len({hash_key(2, key, seed_b) for key in keys}) == 3:
            break
    case.write(HASH_SEED, seed_a)
    case.tick(0x440)
    case.read(ACTIVE_HASH_SEED)
    for key in keys:
        case.flow(domain=9, destination_port=key & 0xFFFF, protocol=6,
                  packets=2, octets=22)
    case.write(HASH_SEED, seed_b)
    case.read(HASH_SEED)
    case.read(ACTIVE_HASH_SEED)
    for key in keys:
        case.flow(domain=9, destination_port=key & 0xFFFF, protocol=6,
                  packets=3, octets=33)
    case.tick(0x441)
    case.read(ACTIVE_HASH_SEED)
    for key in keys:
        case.flow(domain=9, destination_port=key & 0xFFFF, protocol=6,
                  packets=4, octets=44)
    case.query(keys[2], 2)

    # rotation above 49 and writes that are ignored
    case.write(HASH_SEED, 0xFFFF)
    case.write(ACTIVE_HASH_SEED, 0x1234)
    case.write(ACTIVE_SRC_PREFIX, 5)
    case.write(DROPPED_TYPE, 99)
    case.write(BANK_PAGE + 0x10, 7)
    case.write(0x0003, 1)
    case.tick(0x442)
    for number in range(8):
        case.flow(domain=10, source=rng.getrandbits(32), destination=rng.getrandbits(32),
                  destination_port=number, protocol=6, packets=1, octets=1)
    case.write(HASH_SEED, 0x0033)
    case.tick(0x443)
    for number in range(8):
        case.flow(domain=10, source=rng.getrandbits(32), destination=rng.getrandbits(32),
                  destination_port=number, protocol=6, packets=1, octets=1)
    case.write(HASH_SEED, 0)
    case.tick(0x444)
    case.check()
    case.read_all()
    case.check()
    return case


def case_drops(command):
    """Unknown types and zero packet counts are dropped and counted."""
    rng = random.Random(15)
    case = CaseWriter("dropped records", command)
    for kind in [0] + list(range(5, 16)):
        case.send((kind << 252) | rng.getrandbits(252))
        case.flow(domain=11, source=kind, packets=1, octets=kind)
    for number in range(5):
        case.flow(domain=11, source=number, packets=0, octets=1000 + number)
    case.send(REC_FLOW << 252)
    case.read(DROPPED_TYPE)
    case.read(DROPPED_ZERO)
    case.tick(0x500)
    case.check()
    case.read_all()
    case.check()
    return case


def repeat_record(seed=0):
    """A record whose four keys fall in four different banks."""
    rng = random.Random(16)
    while True:
        fields = dict(domain=0x0F0F, source=rng.getrandbits(32),
                      destination=rng.getrandbits(32),
                      source_port=rng.randrange(1 << 16),
                      destination_port=rng.randrange(1 << 16), protocol=6,
                      packets=0xFFFF, octets=0xFFFFFFFF)
        keys = build_keys(fields["domain"], fields["source"], fields["destination"],
                          fields["destination_port"], fields["protocol"])
        banks = {hash_key(level, key, seed)[0] for level, key in enumerate(keys)}
        if len(banks) == 4:
            return fields


def case_repeat(command):
    """One record repeated until both of its counts saturate."""
    case = CaseWriter("repeated record in four banks", command)
    case.tick(0x600)
    record = repeat_record()
    case.flow(**record)
    case.repeat(19999, measure=True)
    keys = build_keys(record["domain"], record["source"], record["destination"],
                      record["destination_port"], record["protocol"])
    for level, key in enumerate(keys):
        case.query(key, level)
    case.flow(**record)
    case.repeat(45600)
    for level, key in enumerate(keys):
        case.query(key, level)
    case.tick(0x601)
    fields = repeat_record()
    fields.update(packets=0x0001, octets=0xFFFFFFFF)
    case.flow(**fields)
    case.flow(**fields)
    case.tick(0x602)
    case.check()
    return case


CASES = {
    "alloc": case_alloc,
    "spill": case_spill,
    "query": case_query,
    "config": case_config,
    "drops": case_drops,
    "repeat": case_repeat,
}


# SELF TEST
def selftest():
    engine = Engine()
    keys = build_keys(1, 0xC0A80101, 0x0A000001, 80, 6, 24, 8)
    assert keys[0] == (1 << 32) | 0xC0A80100
    assert keys[1] == (1 << 32) | 0x0A000000
    assert keys[2] == (1 << 32) | (6 << 24) | 80
    assert keys[3] == (1 << 32) | 0xC0A80A00
    assert prefix_mask(0xFFFFFFFF, 0) == 0
    assert prefix_mask(0xFFFFFFFF, 40) == 0xFFFFFFFF
    assert hash_key(0, 0, 0) == (0, 0)
    assert hash_key(0, 1, 0)[0] == (parity(HASH_ROW[0] & 1)
                                   | parity(HASH_ROW[1] & 1) << 1
                                   | parity(HASH_ROW[2] & 1) << 2)
    assert hash_key(0, 1, 1) == hash_key(0, 2, 0)
    bank, set_index = hash_key(0, 2, 0)
    assert hash_key(0, 1, 51) == (bank ^ 1, set_index)
    assert hash_key(0, 0, 0x20) == (1, 0)

    beat = flow_record(1, 2, 3, 4, 5, 6, 0xFFFF, 0xFFFFFFFF)
    for _ in range(16385):
        engine.record(beat)
    out = engine.mark(7)
    entries = [split_entry(split_beat(b)["payload"]) for b, _ in out[:-1]]
    assert all(e[2] == PKTS_MAX for e in entries), entries
    assert all(e[3] == 16385 * 0xFFFFFFFF for e in entries)
    assert split_beat(out[-1][0])["type"] == BEAT_END
    assert split_beat(out[-1][0])["unknown"] == 1
    assert engine.table_unknown == 0
    print("model selftest passed")


def main(argv):
    parser = argparse.ArgumentParser(description="Reference model of the flow aggregation engine.")
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the bench's case files")
    cases.add_argument("--out", default="tests/cases")
    cases.add_argument("names", nargs="*", default=sorted(CASES))
    hashing = sub.add_parser("hash", help="bank and set of one key")
    hashing.add_argument("level", type=int)
    hashing.add_argument("key", type=lambda text: int(text, 0))
    hashing.add_argument("seed", type=lambda text: int(text, 0), nargs="?", default=0)
    sub.add_parser("selftest", help="check the model against worked examples")
    args = parser.parse_args(argv)

    if args.command == "selftest":
        selftest()
    elif args.command == "hash":
        print("bank %d set %d" % hash_key(args.level, args.key, args.seed))
    else:
        os.makedirs(args.out, exist_ok=True)
        for name in args.names:
            command = "python3 model/fae_model.py cases --out %s %s" % (args.out, name)
            CASES[name](command).save(os.path.join(args.out, name + ".hex"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
