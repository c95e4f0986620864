from collections import namedtuple

SN_MOD = 4096
WINDOW_SLOTS = 256
MAX_CREDITS = 16
BITMAP_BITS = {0: 64, 1: 256, 2: 512, 3: 1024}

ACKNOWLEDGED = 1
LIFETIME = 2
RETRY_LIMIT = 3
REFUSED = 4
FLUSHED = 5

SET_UP = 1
SET_PARAMETERS = 2
TEAR_DOWN = 3

DONE = 0
NOT_IDLE = 1
IN_USE = 2
BAD_WINDOW = 3
NOT_ACTIVE = 4

COUNTERS = (
    "ENQ_ACCEPTED", "ENQ_REFUSED_MISS", "ENQ_REFUSED_FULL", "BA_ACCEPTED", "BA_MISSES", "BA_ERRORS",
    "OFFERS", "RETRY_OFFERS", "CREDIT_ERRORS", "REL_ACKED", "REL_LIFETIME", "REL_RETRY_LIMIT", "REL_FLUSHED",
    "SENT_ERRORS",
)
RELEASE_COUNTER = {ACKNOWLEDGED: "REL_ACKED", LIFETIME: "REL_LIFETIME", RETRY_LIMIT: "REL_RETRY_LIMIT",
                   FLUSHED: "REL_FLUSHED"}

Offer = namedtuple("Offer", "index sn handle retry_count retry")
Release = namedtuple("Release", "handle retry_count index reason")


def distance(origin, target):
    return (target - origin) % SN_MOD


class Mpdu:
    def __init__(self, handle, sn, enqueue_time):
        self.handle = handle
        self.sn = sn
        self.enqueue_time = enqueue_time
        self.retry_count = 0
        self.retry_pending = False
        self.in_flight = False
        self.acknowledged = False     # acknowledged while in flight, released when its credit returns
        self.taken = False            # retry offered and not yet known to be on the air
        self.skipped = False          # passed over as expired at its first offer, not yet on the air


class Agreement:
    def __init__(self, index, station, tid, ssn, window_size, retry_limit, lifetime):
        self.index = index
        self.station = station
        self.tid = tid
        self.window_size = window_size
        self.retry_limit = retry_limit
        self.lifetime = lifetime
        self.tearing_down = False
        self.window_start = ssn
        self.next_transmit = ssn
        self.next_sequence = ssn
        self.reclaim = ssn
        self.held = {}
        self.air_high = (ssn - 1) % SN_MOD
        self.taken_unsent = 0

    def sent(self, sn):
        return distance(self.window_start, sn) < distance(self.window_start, self.next_transmit)

    def held_in_order(self, end):
        count = distance(self.window_start, end)
        return [self.held[sn] for sn in ((self.window_start + k) % SN_MOD for k in range(count)) if sn in self.held]

    def expired(self, mpdu, now):
        return (now - mpdu.enqueue_time) % 1024 > self.lifetime

    def hold_age(self, mpdu, now):
        # An MPDU that a check cannot release keeps an age one past the lifetime, so the age cannot wrap to young.
        if self.expired(mpdu, now):
            mpdu.enqueue_time = (now - self.lifetime - 1) % 1024

    def slide(self):
        while self.window_start != self.next_transmit and self.window_start not in self.held:
            self.window_start = (self.window_start + 1) % SN_MOD

    def on_air(self, sn):
        # The highest SN reported on the air counts only while it lies in the window.
        reach = distance(self.window_start, self.air_high)
        return reach < WINDOW_SLOTS and distance(self.window_start, sn) <= reach


class Baqm:
    def __init__(self):
        self.reset()

    # CORE RESET
    def reset(self):
        self.agreements = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.releases = []
        self.in_flight = []           # (index, sn, retry) in offer order
        self.credits_free = 0
        self.granting = True
        self.round_robin = 0

    def grant(self, pulses):
        if not self.granting:
            raise ValueError("grant burst outside a core reset")
        taken = min(pulses, MAX_CREDITS)
        self.credits_free = taken
        self.counters["CREDIT_ERRORS"] += pulses - taken
        self.granting = False

    # AGREEMENT COMMANDS
    def command(self, opcode, index, station=0, tid=0, window_size=256, retry_limit=0, lifetime=1023, ssn=0):
        agreement = self.agreements.get(index)
        if opcode == SET_UP:
            if agreement is not None:
                return NOT_IDLE
            if self.lookup(station, tid) is not None:
                return IN_USE
            if not 1 <= window_size <= WINDOW_SLOTS:
                return BAD_WINDOW
            self.agreements[index] = Agreement(index, station, tid, ssn % SN_MOD, window_size, retry_limit, lifetime)
            return DONE
        if agreement is None or agreement.tearing_down:
            return NOT_ACTIVE
        if opcode == SET_PARAMETERS:
            if not 1 <= window_size <= WINDOW_SLOTS:
                return BAD_WINDOW
            agreement.window_size = window_size
            agreement.retry_limit = retry_limit
            agreement.lifetime = lifetime
            return DONE
        if opcode == TEAR_DOWN:
            agreement.tearing_down = True
            self.try_flush(agreement)
            return DONE
        raise ValueError("unknown opcode %d" % opcode)

    def lookup(self, station, tid):
        for agreement in self.agreements.values():
            if not agreement.tearing_down and agreement.station == station and agreement.tid == tid:
                return agreement
        return None

    def state(self, index):
        agreement = self.agreements.get(index)
        if agreement is None:
            return "idle"
        return "tearing down" if agreement.tearing_down else "active"

    def try_flush(self, agreement):
        if any(entry[0] == agreement.index for entry in self.in_flight):
            return
        for mpdu in agreement.held_in_order(agreement.next_sequence):
            self.release(agreement, mpdu, FLUSHED)
        del self.agreements[agreement.index]

    # RELEASE
    def release(self, agreement, mpdu, reason):
        assert not mpdu.in_flight, "release of an MPDU whose offer is outstanding"
        del agreement.held[mpdu.sn]
        self.releases.append(Release(mpdu.handle, mpdu.retry_count, agreement.index, reason))
        self.counters[RELEASE_COUNTER[reason]] += 1

    def take_releases(self):
        taken = self.releases
        self.releases = []
        return taken

    # ENQUEUE
    def enqueue(self, station, tid, handle, now):
        agreement = self.lookup(station, tid)
        if agreement is None:
            self.refuse(handle, "ENQ_REFUSED_MISS")
            return None
        if distance(agreement.reclaim, agreement.next_sequence) >= WINDOW_SLOTS:
            self.refuse(handle, "ENQ_REFUSED_FULL")
            return None
        sn = agreement.next_sequence
        agreement.held[sn] = Mpdu(handle, sn, now)
        agreement.next_sequence = (sn + 1) % SN_MOD
        self.counters["ENQ_ACCEPTED"] += 1
        return sn

    def refuse(self, handle, counter):
        self.releases.append(Release(handle, 0, 0, REFUSED))
        self.counters[counter] += 1

    # SELECTION
    def retry_candidate(self, agreement):
        for mpdu in agreement.held_in_order(agreement.next_transmit):
            if mpdu.retry_pending:
                return mpdu
        return None

    def new_candidate(self, agreement, now):
        while agreement.next_transmit != agreement.next_sequence:
            if distance(agreement.window_start, agreement.next_transmit) >= agreement.window_size:
                return None
            mpdu = agreement.held[agreement.next_transmit]
            if not agreement.expired(mpdu, now):
                return mpdu
            mpdu.skipped = True
            agreement.next_transmit = (agreement.next_transmit + 1) % SN_MOD
        return None

    def sent(self, index, high, retries):
        agreement = self.agreements.get(index)
        if agreement is None or retries > agreement.taken_unsent:
            self.counters["SENT_ERRORS"] += 1
            return
        agreement.taken_unsent -= retries
        # With no retry left off the air, the retries taken so far are on the air and plain outstanding again.
        if agreement.taken_unsent == 0:
            for mpdu in agreement.held.values():
                if not mpdu.in_flight:
                    mpdu.taken = False
        reach = distance(agreement.window_start, agreement.air_high)
        ahead = distance(agreement.window_start, high)
        if ahead < WINDOW_SLOTS and (reach >= WINDOW_SLOTS or ahead > reach):
            agreement.air_high = high
        for mpdu in agreement.held.values():
            if mpdu.skipped and agreement.on_air(mpdu.sn):
                mpdu.skipped = False

    def offer(self, now):
        if self.granting or self.credits_free == 0:
            return None
        for step in range(64):
            index = (self.round_robin + step) % 64
            agreement = self.agreements.get(index)
            if agreement is None or agreement.tearing_down:
                continue
            mpdu = self.retry_candidate(agreement)
            retry = mpdu is not None
            if not retry:
                mpdu = self.new_candidate(agreement, now)
                if mpdu is None:
                    continue
                agreement.next_transmit = (mpdu.sn + 1) % SN_MOD
            mpdu.retry_pending = False
            mpdu.in_flight = True
            if retry:
                mpdu.taken = True
                agreement.taken_unsent += 1
            self.in_flight.append((index, mpdu.sn, retry))
            self.credits_free -= 1
            self.counters["OFFERS"] += 1
            if retry:
                self.counters["RETRY_OFFERS"] += 1
            self.round_robin = (index + 1) % 64
            return Offer(index, mpdu.sn, mpdu.handle, mpdu.retry_count, retry)
        return None

    def credit(self):
        if self.granting or not self.in_flight:
            self.counters["CREDIT_ERRORS"] += 1
            return None
        index, sn, retry = self.in_flight.pop(0)
        self.credits_free += 1
        agreement = self.agreements[index]
        mpdu = agreement.held[sn]
        mpdu.in_flight = False
        if mpdu.acknowledged:
            self.release(agreement, mpdu, ACKNOWLEDGED)
            agreement.slide()
        if agreement.tearing_down:
            self.try_flush(agreement)
        return index, sn, retry

    # BLOCK-ACK
    def block_ack(self, station, tid, ssn, size_code, bitmap, now):
        agreement = self.lookup(station, tid)
        if agreement is None:
            self.counters["BA_MISSES"] += 1
            return
        self.counters["BA_ACCEPTED"] += 1
        size = BITMAP_BITS[size_code]
        acknowledged = set()
        for bit in range(size):
            sn = (ssn + bit) % SN_MOD
            if distance(agreement.window_start, sn) < WINDOW_SLOTS and (bitmap >> bit) & 1:
                acknowledged.add(sn)
        self.check(agreement, now, acknowledged, ssn, size)

    def lifetime_check(self, index, now):
        agreement = self.agreements.get(index)
        if agreement is not None and not agreement.tearing_down:
            self.check(agreement, now, set(), 0, 0)

    def check(self, agreement, now, acknowledged, ssn, size):
        for mpdu in agreement.held_in_order(agreement.next_sequence):
            if mpdu.acknowledged:
                continue
            if not agreement.sent(mpdu.sn):
                agreement.hold_age(mpdu, now)
                continue
            acked = mpdu.sn in acknowledged
            covered = distance(ssn, mpdu.sn) < size
            if mpdu.in_flight:
                if acked:
                    mpdu.acknowledged = True
                else:
                    agreement.hold_age(mpdu, now)
            elif acked:
                self.release(agreement, mpdu, ACKNOWLEDGED)
            elif covered and agreement.on_air(mpdu.sn) and not mpdu.retry_pending and not mpdu.taken:
                if agreement.expired(mpdu, now):
                    self.release(agreement, mpdu, LIFETIME)
                elif mpdu.retry_count >= agreement.retry_limit:
                    self.release(agreement, mpdu, RETRY_LIMIT)
                else:
                    mpdu.retry_count += 1
                    mpdu.retry_pending = True
            elif agreement.expired(mpdu, now) or mpdu.skipped:
                self.release(agreement, mpdu, LIFETIME)
        agreement.slide()
        agreement.reclaim = agreement.window_start

    # INGEST FRAMING
    def ingest(self, beats, now):
        pending = None
        skipping = False
        for data, last in beats:
            if skipping:
                skipping = not last
                continue
            if pending is None:
                if last:
                    self.counters["BA_ERRORS"] += 1
                    continue
                size_code = (data >> 27) & 3
                pending = {"header": data, "beats": [], "count": max(1, BITMAP_BITS[size_code] // 128)}
                continue
            pending["beats"].append(data)
            final = len(pending["beats"]) == pending["count"]
            if last != final:
                self.counters["BA_ERRORS"] += 1
                skipping = not last
                pending = None
                continue
            if final:
                header = pending["header"]
                bitmap = 0
                for number, beat in enumerate(pending["beats"]):
                    bitmap |= beat << (128 * number)
                size_code = (header >> 27) & 3
                bitmap &= (1 << BITMAP_BITS[size_code]) - 1
                self.block_ack(header & 0x7FF, (header >> 11) & 0xF, (header >> 15) & 0xFFF, size_code, bitmap, now)
                pending = None
