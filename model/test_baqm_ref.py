import sys

from baqm_ref import (ACKNOWLEDGED, BAD_WINDOW, DONE, FLUSHED, IN_USE, LIFETIME, NOT_ACTIVE, NOT_IDLE, REFUSED,
                      RETRY_LIMIT, SET_PARAMETERS, SET_UP, TEAR_DOWN, Baqm, Release)

STATION = 0x123
TID = 5


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s: got %r, wanted %r" % (what, actual, wanted))


def started(credits=4, ssn=0, window_size=256, retry_limit=3, lifetime=1023, index=7):
    block = Baqm()
    block.grant(credits)
    expect(block.command(SET_UP, index, STATION, TID, window_size, retry_limit, lifetime, ssn), DONE, "set-up")
    return block


def enqueue(block, handles, now=0):
    return [block.enqueue(STATION, TID, handle, now) for handle in handles]


def offers(block, count, now=0):
    made = []
    for _ in range(count):
        offer = block.offer(now)
        if offer is None:
            break
        made.append(offer)
    return made


def returned(block):
    # The builder reads the offer, returns its credit and sends it alone in a PPDU.
    entry = block.credit()
    if entry is not None:
        index, sn, retry = entry
        block.sent(index, sn, 1 if retry else 0)


def bitmap_of(ssn, sns):
    return sum(1 << ((sn - ssn) % 4096) for sn in sns)


def acked(handles, index=7, retry_count=0):
    return [Release(handle, retry_count, index, ACKNOWLEDGED) for handle in handles]


# NORMAL OPERATION
def test_acknowledged_window():
    block = started()
    expect(enqueue(block, [100, 101, 102]), [0, 1, 2], "sequence numbers")
    made = offers(block, 3)
    expect([offer.sn for offer in made], [0, 1, 2], "offer order")
    for _ in made:
        returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b111, now=1)
    expect(block.take_releases(), acked([100, 101, 102]), "releases")
    expect(block.agreements[7].window_start, 3, "window start")


def test_credits_limit_offers():
    block = started(credits=2)
    enqueue(block, [1, 2, 3])
    expect(len(offers(block, 3)), 2, "offers against two credits")
    returned(block)
    expect(block.offer(0).sn, 2, "offer after a credit returns")


def test_window_size_limits_offers():
    block = started(window_size=2)
    enqueue(block, [1, 2, 3])
    expect(len(offers(block, 3)), 2, "offers inside the window")
    returned(block)
    block.credit()
    block.block_ack(STATION, TID, 0, 0, 0b1, now=0)
    expect(block.offer(0).sn, 2, "offer once the window moved, SN 1 read but not yet on the air")


def test_bitmap_sizes_and_wrap():
    for size_code, bits in ((0, 64), (1, 256), (2, 512), (3, 1024)):
        block = started(ssn=4090)
        sns = enqueue(block, range(10))
        expect(sns[:7], [4090, 4091, 4092, 4093, 4094, 4095, 0], "sequence numbers wrap")
        offers(block, 4)
        for _ in range(4):
            returned(block)
        ssn = 4090 if bits <= 256 else (4090 - 300) % 4096
        bitmap = bitmap_of(ssn, sns[:4]) | (1 << (bits - 1))
        block.block_ack(STATION, TID, ssn, size_code, bitmap, now=0)
        expect(block.take_releases(), acked(range(4)), "releases with a %d-bit bitmap" % bits)
        expect(block.agreements[7].window_start, 4094, "window start after wrap")


def test_bits_outside_window_ignored():
    block = started()
    enqueue(block, [1, 2])
    offers(block, 2)
    returned(block)
    returned(block)
    block.block_ack(STATION, TID, 3800, 3, 1 << 295, now=0)
    expect(block.take_releases(), [], "bit 296 SNs behind the window start")


def test_refusals():
    block = started()
    expect(block.enqueue(0x7FF, 0, 9, 0), None, "enqueue without an agreement")
    expect(block.take_releases(), [Release(9, 0, 0, REFUSED)], "refused release")
    enqueue(block, range(256))
    expect(block.enqueue(STATION, TID, 999, 0), None, "enqueue to a full agreement")
    expect(block.take_releases(), [Release(999, 0, 0, REFUSED)], "full refusal")
    expect((block.counters["ENQ_REFUSED_MISS"], block.counters["ENQ_REFUSED_FULL"]), (1, 1), "refusal counters")


def test_commands():
    block = started()
    expect(block.command(SET_UP, 7, 1, 1), NOT_IDLE, "set-up of an active index")
    expect(block.command(SET_UP, 8, STATION, TID), IN_USE, "station and TID in use")
    expect(block.command(SET_UP, 8, 1, 1, window_size=0), BAD_WINDOW, "window size 0")
    expect(block.command(SET_PARAMETERS, 9, window_size=4), NOT_ACTIVE, "parameters of an idle index")
    expect(block.command(TEAR_DOWN, 9), NOT_ACTIVE, "tear-down of an idle index")


def test_framing_errors():
    block = started()
    enqueue(block, [1])
    offers(block, 1)
    returned(block)
    header = STATION | (TID << 11)
    block.ingest([(header, True)], now=0)
    block.ingest([(header | (1 << 27), False), (1, True)], now=0)
    block.ingest([(header, False), (1, False), (7, False), (0, True)], now=0)
    expect(block.counters["BA_ERRORS"], 3, "framing errors")
    expect(block.take_releases(), [], "nothing applied")
    block.ingest([(header, False), (1, True)], now=0)
    expect(block.take_releases(), acked([1]), "good block-ack after the errors")


# RETRIES AND FAILURES
def test_retry_limit_counts():
    block = started(retry_limit=2)
    enqueue(block, [50, 51])
    offers(block, 2)
    returned(block)
    returned(block)
    for round_number in range(2):
        block.block_ack(STATION, TID, 0, 0, 0b10 if round_number == 0 else 0, now=0)
        block.block_ack(STATION, TID, 0, 0, 0b10, now=0)
        retry = block.offer(0)
        expect((retry.sn, retry.retry_count, retry.retry), (0, round_number + 1, True), "retry offer")
        returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b10, now=0)
    releases = block.take_releases()
    expect(releases[-1], Release(50, 2, 7, RETRY_LIMIT), "retry-limit release keeps the count")


def test_retry_limit_zero():
    block = started(retry_limit=0)
    enqueue(block, [60, 61])
    offers(block, 2)
    returned(block)
    returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b10, now=0)
    expect(block.take_releases(), [Release(60, 0, 7, RETRY_LIMIT), Release(61, 0, 7, ACKNOWLEDGED)],
           "drop at the first failure, in SN order")


# DESIGN-REVIEW CASES
def test_dr2_acknowledgement_during_check():
    # a failure charged by one block-ack, then acknowledged by the next
    block = started()
    enqueue(block, [10, 11])
    offers(block, 2)
    returned(block)
    returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b10, now=0)
    block.block_ack(STATION, TID, 0, 0, 0b01, now=0)
    expect(block.take_releases(), [Release(11, 0, 7, ACKNOWLEDGED), Release(10, 1, 7, ACKNOWLEDGED)],
           "released once, acknowledged")
    expect(block.offer(0), None, "no retry of a released MPDU")


def test_dr3_one_retry_offer_at_a_time():
    block = started()
    enqueue(block, [20, 21, 22])
    offers(block, 3)
    for _ in range(3):
        returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b100, now=0)
    made = offers(block, 4)
    expect([(offer.sn, offer.retry) for offer in made], [(0, True), (1, True)], "each retry offered once")


def test_dr4_no_failure_off_the_air_or_twice():
    block = started(credits=8)
    enqueue(block, range(30, 38))
    offers(block, 4)
    for _ in range(4):
        returned(block)
    offers(block, 4)
    block.credit()
    block.credit()
    block.block_ack(STATION, TID, 0, 0, 0b0001, now=0)
    block.block_ack(STATION, TID, 0, 0, 0b0101, now=0)
    block.block_ack(STATION, TID, 0, 0, 0b0101, now=0)
    agreement = block.agreements[7]
    expect([agreement.held[sn].retry_count for sn in (1, 3)], [1, 1], "charged once each")
    expect([agreement.held[sn].retry_count for sn in (4, 5)], [0, 0], "read by the builder, not on the air")
    expect([agreement.held[sn].retry_count for sn in (6, 7)], [0, 0], "in flight, not charged")


def test_dr5_in_flight_release_waits_for_credit():
    block = started(lifetime=50)
    enqueue(block, [40, 41], now=0)
    offers(block, 2, now=49)
    block.block_ack(STATION, TID, 0, 0, 0b01, now=51)
    expect(block.take_releases(), [], "nothing released while in flight")
    returned(block)
    expect(block.take_releases(), acked([40]), "acknowledged release on the credit")
    block.block_ack(STATION, TID, 0, 0, 0, now=52)
    expect(block.take_releases(), [], "in-flight MPDU not aged")
    returned(block)
    block.lifetime_check(7, now=52)
    expect(block.take_releases(), [Release(41, 0, 7, LIFETIME)], "aged once its credit returned")


def test_dr6_silent_station():
    block = started(lifetime=20)
    enqueue(block, [70, 71, 72], now=0)
    offers(block, 3, now=0)
    for _ in range(3):
        returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b010, now=5)
    block.lifetime_check(7, now=10)
    expect(block.take_releases(), acked([71]), "young MPDUs kept")
    block.lifetime_check(7, now=30)
    expect(block.take_releases(), [Release(70, 1, 7, LIFETIME), Release(72, 1, 7, LIFETIME)],
           "each aged MPDU released once")
    block.lifetime_check(7, now=40)
    expect(block.take_releases(), [], "nothing released twice")


def test_dr7_tear_down_under_traffic():
    block = started()
    enqueue(block, [80, 81, 82])
    offers(block, 2)
    block.block_ack(STATION, TID, 0, 0, 0b01, now=0)
    expect(block.command(TEAR_DOWN, 7), DONE, "tear-down")
    expect(block.state(7), "tearing down", "state while credits are out")
    expect(block.command(SET_UP, 7, STATION, TID), NOT_IDLE, "set-up of the same index refused")
    expect(block.enqueue(STATION, TID, 83, 0), None, "enqueue after tear-down refused")
    block.block_ack(STATION, TID, 0, 0, 0b10, now=0)
    expect(block.counters["BA_MISSES"], 1, "block-ack after tear-down")
    expect(block.offer(0), None, "no offer after tear-down")
    block.credit()
    expect(block.take_releases(), [Release(83, 0, 0, REFUSED), Release(80, 0, 7, ACKNOWLEDGED)], "late release")
    block.credit()
    expect(block.take_releases(), [Release(81, 0, 7, FLUSHED), Release(82, 0, 7, FLUSHED)], "flush after credits")
    expect(block.command(SET_UP, 7, STATION, TID), DONE, "set-up after the flush")


def test_dr8_core_reset_with_credits_out():
    block = started(credits=4)
    enqueue(block, [90, 91])
    offers(block, 2)
    block.reset()
    expect(block.offer(0), None, "no offer before the grant burst")
    block.grant(17)
    expect((block.credits_free, block.counters["CREDIT_ERRORS"]), (16, 1), "seventeenth pulse ignored")
    block.credit()
    expect(block.counters["CREDIT_ERRORS"], 2, "pulse with nothing in flight ignored")
    expect(block.take_releases(), [], "held MPDUs lost, never released")
    expect(block.state(7), "idle", "agreements cleared")


def test_dr18_failure_after_lifetime_check():
    block = started(window_size=64, credits=16)
    enqueue(block, range(200, 264))
    for _ in range(4):
        offers(block, 16)
        for _ in range(16):
            returned(block)
    block.lifetime_check(7, now=1)
    block.block_ack(STATION, TID, 0, 0, bitmap_of(0, range(1, 64)), now=1)
    expect(len(block.take_releases()), 63, "63 acknowledged")
    retry = block.offer(1)
    expect((retry.sn, retry.retry_count, retry.retry), (0, 1, True), "the missed MPDU is retried")


def test_dr19_check_leaves_an_offered_retry():
    block = started(lifetime=50)
    enqueue(block, [300, 301], now=0)
    offers(block, 2, now=0)
    returned(block)
    returned(block)
    block.block_ack(STATION, TID, 0, 0, 0b10, now=10)
    expect(block.offer(60).retry, True, "retry offered past the lifetime")
    block.lifetime_check(7, now=60)
    expect(block.take_releases(), acked([301]), "the retry is in flight and kept")
    returned(block)
    block.lifetime_check(7, now=61)
    expect(block.take_releases(), [Release(300, 1, 7, LIFETIME)], "released once its credit returned")


def test_dr20_unsent_mpdu_keeps_its_age():
    block = started(credits=1, lifetime=600)
    expect(block.command(SET_UP, 8, 0x222, 1, 256, 3, 1023, 0), DONE, "set-up of the agreement holding the credit")
    block.enqueue(0x222, 1, 500, 0)
    expect(block.offer(0).index, 8, "the only credit goes to agreement 8")
    enqueue(block, [501], now=0)
    for now in (300, 601, 1000, 1024 + 76):
        block.lifetime_check(7, now=now)
    expect(block.take_releases(), [], "an unsent MPDU is not released")
    returned(block)
    expect(block.offer(1024 + 76), None, "past its lifetime after 1100 ticks, not offered")
    block.lifetime_check(7, now=1024 + 77)
    expect(block.take_releases(), [Release(501, 0, 7, LIFETIME)], "released once skipped")


def test_skipped_mpdu_leaves_after_a_lifetime_raise():
    block = started(credits=1, lifetime=10)
    expect(block.command(SET_UP, 8, 0x222, 1, 256, 3, 1023, 0), DONE, "set-up of the agreement holding the credit")
    block.enqueue(0x222, 1, 500, 0)
    expect(block.offer(0).index, 8, "the only credit goes to agreement 8")
    enqueue(block, [503], now=0)
    returned(block)
    expect(block.offer(12), None, "past its lifetime, not offered")
    expect(block.command(SET_PARAMETERS, 7, window_size=256, retry_limit=7, lifetime=1023), DONE, "lifetime raised")
    block.lifetime_check(7, now=13)
    expect(block.take_releases(), [Release(503, 0, 7, LIFETIME)], "a skipped MPDU leaves at the next check")


def test_dr20_in_flight_mpdu_keeps_its_age():
    block = started(credits=1, lifetime=600)
    enqueue(block, [502], now=0)
    offers(block, 1, now=0)
    for now in (601, 1000, 1024 + 76):
        block.lifetime_check(7, now=now)
    block.block_ack(STATION, TID, 0, 0, 0, now=1024 + 76)
    expect(block.take_releases(), [], "nothing released while in flight")
    returned(block)
    block.lifetime_check(7, now=1024 + 80)
    expect(block.take_releases(), [Release(502, 0, 7, LIFETIME)], "released for lifetime once its credit returned")


def test_dr21_lost_tail_of_a_ppdu_retried():
    block = started(credits=16)
    enqueue(block, range(400, 410))
    offers(block, 10)
    for _ in range(10):
        block.credit()
    block.sent(7, 9, 0)
    block.block_ack(STATION, TID, 0, 0, bitmap_of(0, range(9)), now=0)
    expect(len(block.take_releases()), 9, "0 to 8 acknowledged")
    retry = block.offer(0)
    expect((retry.sn, retry.retry), (9, True), "the lost last MPDU is retried at once")


def test_dr21_lost_ppdu_retried():
    block = started(credits=16)
    enqueue(block, range(410, 414))
    offers(block, 4)
    for _ in range(4):
        block.credit()
    block.sent(7, 3, 0)
    block.block_ack(STATION, TID, 0, 0, 0, now=0)
    expect([offer.sn for offer in offers(block, 4)], [0, 1, 2, 3], "every MPDU of a lost PPDU retried")
    expect(block.counters["RETRY_OFFERS"], 4, "all four as retries")


def test_dr22_taken_retry_not_charged_by_an_earlier_ppdu():
    block = started(credits=16)
    enqueue(block, range(420, 436))
    offers(block, 8)
    for _ in range(8):
        block.credit()
    block.sent(7, 7, 0)
    offers(block, 8)
    for _ in range(8):
        block.credit()
    block.sent(7, 15, 0)
    block.block_ack(STATION, TID, 0, 0, bitmap_of(0, [0, 1, 2, 3, 4, 6, 7]), now=0)
    retry = block.offer(0)
    expect((retry.sn, retry.retry_count), (5, 1), "5 retried after the first block-ack")
    block.credit()
    block.block_ack(STATION, TID, 0, 1, bitmap_of(0, [n for n in range(16) if n != 5]), now=0)
    expect(block.agreements[7].held[5].retry_count, 1, "the taken retry is not charged by the second block-ack")
    block.sent(7, 5, 1)
    block.block_ack(STATION, TID, 0, 1, 0, now=0)
    expect(block.agreements[7].held[5].retry_count, 2, "charged once it is known on the air and missed again")


def test_dr22_report_returns_retries_before_a_later_offer():
    block = started(credits=16)
    enqueue(block, range(440, 444))
    offers(block, 4)
    for _ in range(4):
        block.credit()
    block.sent(7, 3, 0)
    block.block_ack(STATION, TID, 0, 0, 0b1100, now=0)
    expect(block.offer(0).sn, 0, "retry of 0")
    block.credit()
    block.sent(7, 0, 1)
    expect(block.offer(0).sn, 1, "retry of 1, offered after the report that counted the retry of 0")
    block.credit()
    block.block_ack(STATION, TID, 0, 0, 0, now=0)
    agreement = block.agreements[7]
    expect([agreement.held[sn].retry_count for sn in (0, 1)], [2, 1], "0 charged again, 1 still taken")


def test_sent_report_errors():
    block = started()
    block.sent(9, 0, 0)
    block.sent(7, 0, 1)
    expect(block.counters["SENT_ERRORS"], 2, "report for an idle agreement and one with an untaken retry")


def test_check_catches_bad_input():
    try:
        bad_expectation()
    except AssertionError:
        return
    raise AssertionError("a wrong expectation passed")


def bad_expectation():
    block = started()
    enqueue(block, [40])
    offers(block, 1)
    block.block_ack(STATION, TID, 0, 0, 0b1, now=0)
    expect(block.take_releases(), acked([40]), "release while in flight (wrong on purpose)")


def main():
    if "--bad" in sys.argv:
        bad_expectation()
        return 0
    failed = 0
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
