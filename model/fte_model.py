#!/usr/bin/env python3
import argparse
import sys

POLY_REFLECTED = 0x82F63B78
STASH_DEPTH = 12
BUCKETS_MAX = 256
SLOTS = 4
LEVEL_MIN = 4
LEVEL_MAX = 8

LOOKUP, INSERT, UPDATE, DELETE = 0, 1, 2, 3
MISS, HIT, INSERTED, EXISTS, UPDATED, DELETED, FULL = 0, 1, 2, 3, 4, 5, 6
OP_NAMES = ["LOOKUP", "INSERT", "UPDATE", "DELETE"]
STATUS_NAMES = ["MISS", "HIT", "INSERTED", "EXISTS", "UPDATED", "DELETED", "FULL"]

# shard counter indices
C_LOOKUPS, C_LOOKUP_HITS, C_INSERTS, C_INSERT_EXISTS, C_INSERT_FULL = 0, 1, 2, 3, 4
C_UPDATES, C_UPDATE_MISSES, C_DELETES, C_DELETE_MISSES, C_SPLITS = 5, 6, 7, 8, 9
C_LIVE, C_STASH_USED, C_LEVEL, C_POINTER, C_HOT, C_INDEX_FAULTS = 10, 11, 12, 13, 14, 15
COUNTER_NAMES = ["lookups", "lookup_hits", "inserts", "insert_exists", "insert_full",
                 "updates", "update_misses", "deletes", "delete_misses", "splits",
                 "live_entries", "stash_used", "level", "split_pointer", "hot_updates",
                 "index_faults"]

# register map
REG_ID = 0x000
REG_CONFIG = 0x004
REG_STATUS = 0x008
REG_COUNTER_SELECT = 0x00C
REG_COUNTER_DATA = 0x010
ID_VALUE = 0x4A460100
CONFIG_RESET = 0x00002104
OKAY, ERROR = 0, 1

_TABLE = []


def _make_table():
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY_REFLECTED if crc & 1 else 0)
        _TABLE.append(crc)


_make_table()


def crc32c_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY_REFLECTED if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def key_crc(key):
    # least significant key byte first
    return crc32c(key.to_bytes(8, "little"))


def key_shard(key):
    return key_crc(key) & 3


def key_hash(key):
    return (key_crc(key) >> 2) & 0xFFFF


def state_of(buckets):
    """Level and split pointer for a number of buckets in use."""
    if buckets >= BUCKETS_MAX:
        return LEVEL_MAX, 0
    level = buckets.bit_length() - 1
    return level, buckets - (1 << level)


def bucket_at(hash_value, buckets):
    level, pointer = state_of(buckets)
    bucket = hash_value % (1 << level)
    if bucket < pointer:
        bucket = hash_value % (1 << (level + 1))
    return bucket


def clamp_level(level):
    return min(max(level, LEVEL_MIN), LEVEL_MAX)


def config_fields(config):
    return {"start_level": config & 0xF, "mover_en": (config >> 8) & 1, "load": (config >> 12) & 7}


class Uncertain(Exception):
    """The outcome depends on timing that acceptance order does not fix."""


# slot numbers are never observable, so an entry keeps only whether it sits in
# its bucket or in the stash
class Entry:
    __slots__ = ("value", "hash", "age", "stash")

    def __init__(self, value, hash_value, stash):
        self.value = value
        self.hash = hash_value
        self.age = 0
        # True, False, or None where the mover's timing decided it
        self.stash = stash


class Shard:
    def __init__(self, index, stash_depth=STASH_DEPTH):
        self.index = index
        self.stash_depth = stash_depth
        self.clear(LEVEL_MIN, False, 0)

    def clear(self, start_level, mover_en, load):
        self.entries = {}
        self.ghosts = {}
        self.start_buckets = 1 << clamp_level(start_level)
        # the mover's progress under traffic is not fixed by acceptance order, so the
        # buckets in use are a lower and an upper bound, and an outcome is uncertain
        # where the two give different answers
        self.buckets_low = self.start_buckets
        self.buckets_high = self.start_buckets
        self.mover_en = mover_en
        self.load = load
        # each counter is a closed range [low, high]
        self.counters = [[0, 0] for _ in range(16)]
        self.live = 0
        # entries that a frozen DELETE may have left uncounted
        self.live_slack = 0

    # mover bounds

    def target(self, buckets, live, mover_choices=None):
        choices = mover_choices or [(self.mover_en, self.load)]
        result = buckets
        for mover_en, load in choices:
            if not mover_en:
                continue
            reach = buckets
            while reach < BUCKETS_MAX and live > load * reach:
                reach += 1
            result = max(result, reach)
        return result

    def note_live(self):
        self.buckets_high = max(self.buckets_high, self.target(self.buckets_high, self.live + self.live_slack))

    def set_mover(self, mover_en, load, previous=None):
        """A new mover setting. previous holds the one it replaces while its delivery time is unknown."""
        self.mover_en = mover_en
        self.load = load
        choices = [(mover_en, load)] + ([previous] if previous else [])
        self.buckets_high = max(self.buckets_high, self.target(self.buckets_high, self.live + self.live_slack,
                                                              choices))

    def settle(self):
        """The shard is quiet and the mover has done all it will. Returns True when the layout is exact."""
        self.buckets_low = max(self.buckets_low, self.target(self.buckets_low, self.live))
        self.buckets_high = max(self.buckets_high, self.buckets_low)
        return self.buckets_low == self.buckets_high

    def exact(self):
        return self.buckets_low == self.buckets_high

    # occupancy

    def bucket_count(self, hash_value, buckets, with_unknown, with_ghosts):
        bucket = bucket_at(hash_value, buckets)
        count = 0
        for entry in self.entries.values():
            if entry.stash is True:
                continue
            if entry.stash is None and not with_unknown:
                continue
            if bucket_at(entry.hash, buckets) == bucket:
                count += 1
        if with_ghosts:
            for ghost_hash, _ in self.ghosts.values():
                if bucket_at(ghost_hash, buckets) == bucket:
                    count += 1
        return count

    def stash_count(self, with_unknown):
        count = 0
        for entry in self.entries.values():
            if entry.stash is True or (entry.stash is None and with_unknown):
                count += 1
        return count

    def placement(self, hash_value):
        """Where an INSERT of an absent key goes: 'bucket', 'stash', None (either) or 'full'."""
        # the coarsest layout holds the most neighbours, the finest the fewest
        most = self.bucket_count(hash_value, self.buckets_low, True, True)
        least = self.bucket_count(hash_value, self.buckets_high, False, False)
        stash_most = self.stash_count(True)
        stash_least = self.stash_count(False)
        if most < SLOTS:
            return "bucket"
        if least >= SLOTS and stash_least >= self.stash_depth:
            return "full"
        if least >= SLOTS and stash_most < self.stash_depth:
            return "stash"
        if stash_most < self.stash_depth:
            return None
        raise Uncertain("shard %d: INSERT may or may not be FULL" % self.index)

    def split_risk(self, hash_value):
        """True when a split that may be under way covers the key's bucket."""
        for buckets in range(self.buckets_low, self.buckets_high):
            level, pointer = state_of(buckets)
            if hash_value % (1 << level) == pointer:
                return True
        return False

    # operations

    def count(self, index, low=1, high=None):
        self.counters[index][0] += low
        self.counters[index][1] += low if high is None else high

    def lookup(self, key, hash_value):
        self.count(C_LOOKUPS)
        if key in self.ghosts:
            self.count(C_LOOKUP_HITS, 0, 1)
            return HIT, self.ghosts[key][1], True
        entry = self.entries.get(key)
        if entry is None:
            return MISS, 0, False
        self.count(C_LOOKUP_HITS)
        return HIT, entry.value, False

    def insert(self, key, hash_value, value):
        if key in self.ghosts:
            raise Uncertain("INSERT of a key left by a frozen DELETE")
        entry = self.entries.get(key)
        if entry is not None:
            self.count(C_INSERT_EXISTS)
            return EXISTS, entry.value, False
        where = self.placement(hash_value)
        if where == "full":
            self.count(C_INSERT_FULL)
            return FULL, 0, False
        self.entries[key] = Entry(value, hash_value, {"bucket": False, "stash": True, None: None}[where])
        self.count(C_INSERTS)
        self.live += 1
        self.note_live()
        return INSERTED, 0, False

    def update(self, key, hash_value, value):
        if key in self.ghosts:
            raise Uncertain("UPDATE of a key left by a frozen DELETE")
        entry = self.entries.get(key)
        if entry is None:
            self.count(C_UPDATE_MISSES)
            return MISS, 0, False, 0
        old = entry.value
        hot = 0
        # stash entries carry no age, and the mover's timing may hide where an entry is
        if entry.stash is not True:
            if entry.age == 3:
                hot = 1 if entry.stash is False else 2
                self.count(C_HOT, 1 if hot == 1 else 0, 1)
            entry.age = min(entry.age + 1, 3)
        entry.value = value
        self.count(C_UPDATES)
        return UPDATED, old, False, hot

    def delete(self, key, hash_value, frozen=False):
        """frozen: the DELETE may meet its bucket under a split and act on the memory copy only.
        frozen="buffer": the entry may also have been inserted into the mover buffer, so that
        the memory copy does not hold it and the DELETE is a MISS."""
        if key in self.ghosts:
            raise Uncertain("DELETE of a key left by a frozen DELETE")
        entry = self.entries.get(key)
        if entry is None:
            self.count(C_DELETE_MISSES)
            return MISS, 0, False
        if not frozen and entry.stash is not True and self.split_risk(hash_value):
            raise Uncertain("DELETE of key %016x while its bucket may be splitting" % key)
        del self.entries[key]
        if frozen and entry.stash is not True:
            # the entry may come back when the mover writes its bucket
            self.ghosts[key] = (hash_value, entry.value)
        self.live -= 1
        if frozen == "buffer":
            self.count(C_DELETES, 0, 1)
            self.count(C_DELETE_MISSES, 0, 1)
            self.live_slack += 1
            return DELETED, entry.value, True
        self.count(C_DELETES)
        return DELETED, entry.value, False

    # counters

    def counter_range(self, index):
        if index < C_SPLITS or index in (C_HOT, C_INDEX_FAULTS):
            return tuple(self.counters[index])
        if index == C_LIVE:
            return self.live, self.live + self.live_slack
        if index == C_STASH_USED:
            return self.stash_count(False), self.stash_count(True)
        if index == C_SPLITS:
            return self.buckets_low - self.start_buckets, self.buckets_high - self.start_buckets
        if index == C_LEVEL:
            return state_of(self.buckets_low)[0], state_of(self.buckets_high)[0]
        if index == C_POINTER:
            if self.exact():
                pointer = state_of(self.buckets_low)[1]
                return pointer, pointer
            return 0, 255
        return 0, 0


class Engine:
    def __init__(self, stash_depth=STASH_DEPTH):
        self.stash_depth = stash_depth
        self.shards = [Shard(index, stash_depth) for index in range(4)]
        self.config = CONFIG_RESET
        self.counter_select = 0
        self.lane_requests = [0, 0]
        self.core_reset()

    # resets and configuration

    def core_reset(self):
        """Core reset: the core fetches CONFIG and clears every shard."""
        fields = config_fields(self.config)
        for shard in self.shards:
            shard.clear(fields["start_level"], bool(fields["mover_en"]), fields["load"])
        self.lane_requests = [0, 0]

    def hclk_reset(self):
        """hclk reset: CONFIG returns to its reset value, which is then sent to the core."""
        self.config = CONFIG_RESET
        self.counter_select = 0
        self.deliver_config()

    def deliver_config(self):
        fields = config_fields(self.config)
        for shard in self.shards:
            previous = (shard.mover_en, shard.load)
            shard.set_mover(bool(fields["mover_en"]), fields["load"], previous)

    def ahb_write(self, address, data, size=2):
        if size != 2:
            return ERROR
        address &= 0xFFC
        if address == REG_CONFIG:
            level = clamp_level(data & 0xF)
            self.config = level | (data & 0x100) | (data & 0x7000)
            self.deliver_config()
        elif address == REG_COUNTER_SELECT:
            self.counter_select = data & 0x1F07
        return OKAY

    def ahb_read(self, address, size=2, core_ready=True):
        """Returns (low, high, response). The value lies in [low, high]."""
        if size != 2:
            return 0, 0, ERROR
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, ID_VALUE, OKAY
        if address == REG_CONFIG:
            return self.config, self.config, OKAY
        if address == REG_STATUS:
            return (1, 1, OKAY) if core_ready else (0, 0, OKAY)
        if address == REG_COUNTER_SELECT:
            return self.counter_select, self.counter_select, OKAY
        if address == REG_COUNTER_DATA:
            if not core_ready:
                return 0, 0, ERROR
            low, high = self.counter(self.counter_select & 7, (self.counter_select >> 8) & 0x1F)
            return low, high, OKAY
        return 0, 0, OKAY

    def counter(self, unit, index):
        if unit < 4:
            if index >= 16:
                return 0, 0
            return self.shards[unit].counter_range(index)
        if unit == 4 and index < 2:
            return self.lane_requests[index], self.lane_requests[index]
        if unit == 4 and index < 4:
            # responses taken depend on rspN_ready, which the bench drives
            return self.lane_requests[index - 2], self.lane_requests[index - 2]
        raise Uncertain("counter unit %d index %d is not specified" % (unit, index))

    # operations

    def operate(self, op, key, value=0, lane=0, frozen=False):
        """Applies one accepted operation. Returns a dict with the outcome."""
        crc = key_crc(key)
        shard = self.shards[crc & 3]
        hash_value = (crc >> 2) & 0xFFFF
        value &= (1 << 48) - 1
        hot = 0
        if op == LOOKUP:
            status, result, either = shard.lookup(key, hash_value)
        elif op == INSERT:
            status, result, either = shard.insert(key, hash_value, value)
        elif op == UPDATE:
            status, result, either, hot = shard.update(key, hash_value, value)
        elif op == DELETE:
            status, result, either = shard.delete(key, hash_value, frozen)
        else:
            raise ValueError("opcode %d" % op)
        if lane in (0, 1):
            self.lane_requests[lane] += 1
        return {"shard": crc & 3, "hash": hash_value, "status": status, "value": result,
                "either_miss": either, "hot": hot}

    def settle(self):
        return all(shard.settle() for shard in self.shards)


# self-test

def _expect(name, got, want, failures):
    if got != want:
        failures.append("%s: got %s, want %s" % (name, _fmt(got), _fmt(want)))


def _fmt(value):
    return "0x%08X" % value if isinstance(value, int) else repr(value)


def selftest(bad=False):
    failures = []

    # crc-32c check values
    vectors = [
        (b"123456789", 0xE3069283),
        (bytes(32), 0x8A9136AA),
        (bytes([0xFF] * 32), 0x62A8AB43),
        (bytes(range(32)), 0x46DD794E),
        (bytes(range(31, -1, -1)), 0x113FDB5C),
    ]
    if bad:
        vectors[0] = (b"123456789", 0xE3069284)
    for data, want in vectors:
        _expect("crc32c(%r)" % data[:9], crc32c(data), want, failures)
        _expect("crc32c_bitwise(%r)" % data[:9], crc32c_bitwise(data), want, failures)

    # key byte order: 0x0706050403020100 is the stream 00 01 .. 07
    _expect("key byte order", key_crc(0x0706050403020100), crc32c(bytes(range(8))), failures)
    if key_crc(0x0706050403020100) == crc32c(bytes(range(7, -1, -1))):
        failures.append("key byte order: most significant byte first gives the same CRC")
    for key in (0, 0xFFFFFFFFFFFFFFFF, 0x0123456789ABCDEF):
        _expect("key %016x" % key, key_crc(key), crc32c_bitwise(key.to_bytes(8, "little")), failures)

    # index at level and split pointer
    _expect("bucket L4 P0", bucket_at(0x1234, 16), 0x4, failures)
    _expect("bucket L4 P5 below", bucket_at(0x1234, 21), 0x14, failures)
    _expect("bucket L4 P4 at", bucket_at(0x1234, 20), 0x4, failures)
    _expect("bucket L8", bucket_at(0x1234, 256), 0x34, failures)
    _expect("state 255", state_of(255), (7, 127), failures)

    # table: fill one bucket and an eight-entry stash, then FULL
    engine = Engine(stash_depth=8)
    engine.config = 0x0004
    engine.core_reset()
    keys = _keys_in_bucket(0, 0, 16, 14)
    outcomes = [engine.operate(INSERT, key, index + 1)["status"] for index, key in enumerate(keys)]
    _expect("fill", outcomes, [INSERTED] * 12 + [FULL, FULL], failures)
    shard = engine.shards[0]
    _expect("stash used", shard.counter_range(C_STASH_USED), (8, 8), failures)
    _expect("exists", engine.operate(INSERT, keys[3], 99)["value"], 4, failures)
    _expect("update", engine.operate(UPDATE, keys[9], 77)["value"], 10, failures)
    _expect("lookup", engine.operate(LOOKUP, keys[9])["value"], 77, failures)
    _expect("delete slot", engine.operate(DELETE, keys[1])["status"], DELETED, failures)
    _expect("refill slot", engine.operate(INSERT, keys[12], 5)["status"], INSERTED, failures)
    _expect("full again", engine.operate(INSERT, keys[13], 5)["status"], FULL, failures)
    _expect("delete miss", engine.operate(DELETE, keys[1])["status"], MISS, failures)
    _expect("update miss", engine.operate(UPDATE, keys[1], 1)["status"], MISS, failures)
    _expect("live", shard.counter_range(C_LIVE), (12, 12), failures)
    _expect("inserts", shard.counter_range(C_INSERTS), (13, 13), failures)
    _expect("insert_full", shard.counter_range(C_INSERT_FULL), (3, 3), failures)

    # ages saturate at 3 and a fourth update counts as hot, never in the stash
    for step in range(5):
        engine.operate(UPDATE, keys[0], step)
        engine.operate(UPDATE, keys[8], step)
    _expect("hot", shard.counter_range(C_HOT), (2, 2), failures)

    # configuration clamps and reset value
    engine.hclk_reset()
    _expect("config reset", engine.ahb_read(REG_CONFIG)[0], CONFIG_RESET, failures)
    engine.ahb_write(REG_CONFIG, 0xFFFFFFFF)
    _expect("config clamp high", engine.ahb_read(REG_CONFIG)[0], 0x7108, failures)
    engine.ahb_write(REG_CONFIG, 0x1)
    _expect("config clamp low", engine.ahb_read(REG_CONFIG)[0], 0x0004, failures)
    _expect("config size error", engine.ahb_write(REG_CONFIG, 0x8, size=0), ERROR, failures)
    _expect("config unchanged", engine.ahb_read(REG_CONFIG)[0], 0x0004, failures)

    # splits with load 1 stop when live fits
    engine.ahb_write(REG_CONFIG, 0x1104)
    engine.core_reset()
    for key in _keys_in_shard(1, 20):
        engine.operate(INSERT, key, 1)
    shard = engine.shards[1]
    _expect("settle exact", shard.settle(), True, failures)
    _expect("splits", shard.counter_range(C_SPLITS), (4, 4), failures)
    _expect("pointer", shard.counter_range(C_POINTER), (4, 4), failures)

    for failure in failures:
        print("SELFTEST FAIL " + failure)
    if failures:
        print("SELFTEST FAIL %d check(s)" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


def _keys_in_bucket(shard, bucket, modulus, count, seed=1):
    import random
    rng = random.Random(seed)
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(64)
        crc = key_crc(key)
        if crc & 3 == shard and ((crc >> 2) & 0xFFFF) % modulus == bucket and key not in keys:
            keys.append(key)
    return keys


def _keys_in_shard(shard, count, seed=2):
    import random
    rng = random.Random(seed)
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(64)
        if key_shard(key) == shard:
            keys.append(key)
    return keys


def main():
    parser = argparse.ArgumentParser(description="Jerboa-FTE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="run the self-test with one wrong expected CRC, which must fail")
    parser.add_argument("--crc", metavar="KEY", help="print CRC, shard and hash of a 64-bit key (hex)")
    args = parser.parse_args()
    if args.crc:
        key = int(args.crc, 16)
        crc = key_crc(key)
        print("key %016x crc %08x shard %d hash %04x" % (key, crc, crc & 3, (crc >> 2) & 0xFFFF))
        return 0
    if args.selftest_bad:
        return selftest(bad=True)
    if args.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
