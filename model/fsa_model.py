"""Dalianite-FSA reference model."""

import math

import bch

PAGE_WORDS = 1024
PLANE_WORDS = 512
CODEWORD_WORDS = 128
DATA_PAGES = 7
DIES = 8
SLOTS = 2
BEATS_PER_PLANE = 4 * (2 * CODEWORD_WORDS + 7)
BEATS_PER_PAGE = 2 * BEATS_PER_PLANE

REASON_FULL = 0
REASON_FLUSH = 1
REASON_INGEST_RESET = 2

CORE_PERIOD_NS = 8.695
CFG_PERIOD_NS = 17.39
IN_PERIOD_NS = 10.0

# Reset latency in clk_cfg edges
RESET_ASSERT_EDGES = 2
RESET_RELEASE_EDGES = 3
SHORTEST_RESET_PULSE_CYCLES = 3
POWER_UP_CFG_CYCLES = 4

# in_tready bound at a core reset
# Six clk_in edges from the capture and the FIFO's two-flop synchronizer
# while the flush request reaches the synchronizer within 5.2 ns of the
# assertion edge, and seven up to 15.2 ns. The routed block's request comes
# later than 5.2 ns.
IN_TREADY_CORE_RESET_EDGES_RTL = 6
IN_TREADY_CORE_RESET_EDGES = 7

# AXI4-Lite write responses
START_ROW_ADDRESS = 0x008
RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2


class Page:
    def __init__(self, stripe, parity=False):
        self.stripe = stripe
        self.parity = parity
        self.words = []
        self.tag = 0
        self.die = None
        self.ready_ns = 0.0
        self.start_ns = None
        self.end_ns = None
        self.abort_from = None
        self.cut_at = None

    @property
    def count(self):
        return len(self.words)

    def word(self, index):
        return self.words[index] if index < len(self.words) else 0


class Stripe:
    def __init__(self, number, row):
        self.number = number
        self.row = row
        self.pages = []
        self.parity_page = None
        self.reason = None
        self.program_fail = 0
        self.drain_failed = 0
        self.dropped = False

    @property
    def dies(self):
        return [page.die for page in self.pages]

    @property
    def parity_die(self):
        return self.parity_page.die

    def parity_words(self):
        # XOR of the data pages, zero beyond each page's count
        words = [0] * PAGE_WORDS
        for page in self.pages:
            for index in range(page.count):
                words[index] ^= page.words[index]
        return words

    def done_ns(self, program_ns):
        pages = self.pages + [self.parity_page]
        return max(page.end_ns for page in pages) + program_ns

    def record(self):
        """Eight 32-bit words of the stripe-close record."""
        word0 = (self.row & 0xFFFFFF) | (len(self.pages) << 24) | (self.reason << 28) | (1 << 31)
        word1 = 0
        for index, die in enumerate(self.dies):
            word1 |= die << (3 * index)
        word1 |= self.parity_die << 21
        used = 0
        for die in self.dies + [self.parity_die]:
            used |= 1 << die
        word2 = self.program_fail | (self.drain_failed << 8) | (used << 16)
        tags = [page.tag for page in self.pages] + [0] * (DATA_PAGES - len(self.pages))
        word3 = tags[0] | (tags[1] << 16)
        word4 = tags[2] | (tags[3] << 16)
        word5 = tags[4] | (tags[5] << 16)
        word6 = tags[6]
        word7 = self.number & 0xFFFF
        return [word0, word1, word2, word3, word4, word5, word6, word7]


def page_beats(words, abort_from=None, cut_at=None):
    """Channel beats of one die page as (data, last, abort).

    words holds the 1,024 words that the page sends, zero padding included.
    abort_from is the first beat that a core reset replaced by zero, and the
    page then ends with chN_abort. cut_at is the number of beats that left
    before a channel reset, after which the page stops.
    """
    beats = []
    for plane in range(2):
        for codeword in range(4):
            base = plane * PLANE_WORDS + codeword * CODEWORD_WORDS
            chunk = words[base:base + CODEWORD_WORDS]
            for word in chunk:
                beats.append((word >> 32) & 0xFFFFFFFF)
                beats.append(word & 0xFFFFFFFF)
            beats.extend(bch.parity_beats(bch.encode_words(chunk)))
    result = []
    for index, data in enumerate(beats):
        if cut_at is not None and index >= cut_at:
            break
        if abort_from is not None and index >= abort_from:
            data = 0
        last = (index % BEATS_PER_PLANE) == BEATS_PER_PLANE - 1
        abort = abort_from is not None and index == BEATS_PER_PAGE - 1
        result.append((data, last, abort))
    return result


def edge_after(time_ns, count, period_ns=CFG_PERIOD_NS, phase_ns=0.0):
    """Time of the count-th rising edge after time_ns.

    An edge at time_ns itself counts as missed, as in a simulation without
    delays, where a flop samples the value from before the edge.
    """
    index = math.floor((time_ns - phase_ns) / period_ns + 1e-9)
    return phase_ns + (index + count) * period_ns


def edges_between(start_ns, end_ns, period_ns=IN_PERIOD_NS, phase_ns=0.0):
    """Number of rising edges in the closed interval from start_ns to end_ns."""
    first = math.ceil((start_ns - phase_ns) / period_ns - 1e-9)
    last = math.floor((end_ns - phase_ns) / period_ns + 1e-9)
    return max(0, last - first + 1)


def reset_assertion_ns(fall_ns, cfg_phase_ns=0.0, in_window=False):
    """clk_cfg edge after which a reset of the pair is asserted inside the block.

    in_window is set when the port falls in the setup window of the first edge.
    """
    return edge_after(fall_ns, RESET_ASSERT_EDGES + int(in_window), CFG_PERIOD_NS, cfg_phase_ns)


def reset_release_ns(rise_ns, cfg_phase_ns=0.0, in_window=False):
    """clk_cfg edge after which a reset of the pair is released inside the block.

    in_window is set when the port rises in the recovery window of the first edge.
    A rise at the instant of an edge is a race in a simulation without delays,
    which may release one edge earlier than this function gives.
    """
    return edge_after(rise_ns, RESET_RELEASE_EDGES + int(in_window), CFG_PERIOD_NS, cfg_phase_ns)


def reset_window(fall_ns, rise_ns, cfg_phase_ns=0.0):
    """Assertion and release edges of one pulse on rst_core_n or rst_cfg_n."""
    return (reset_assertion_ns(fall_ns, cfg_phase_ns), reset_release_ns(rise_ns, cfg_phase_ns))


def north_clear_ns(assertion_ns):
    """clk_core edge from which seq_cmd_valid and seq_sts_ready show 0."""
    return assertion_ns + CORE_PERIOD_NS


def south_clear_ns(assertion_ns):
    """clk_cfg edge from which the AXI4-Lite ready and valid outputs and cfg_irq show 0."""
    return assertion_ns + CFG_PERIOD_NS


def pulse_contains_assertion(width_ns):
    """True when every phase of a pulse this wide puts the assertion inside it."""
    return width_ns >= SHORTEST_RESET_PULSE_CYCLES * CFG_PERIOD_NS


def link_reset_windows(core_windows, cfg_windows):
    """Windows of the link reset, which is held while either domain reset is."""
    windows = sorted(list(core_windows) + list(cfg_windows))
    merged = []
    for assertion, release in windows:
        if merged and assertion <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], release))
        else:
            merged.append((assertion, release))
    return merged


def link_in_reset(edge_ns, windows):
    """True when a clk_cfg edge at edge_ns samples the link reset asserted.

    The edge of the assertion still samples the link running, and the edge of
    the release still samples it in reset.
    """
    return any(assertion < edge_ns <= release for assertion, release in windows)


def write_response(address, link_held):
    """cfg_bresp of a write handshaken while the configuration port runs."""
    if address == START_ROW_ADDRESS and link_held:
        return RESPONSE_SLVERR
    return RESPONSE_OKAY


def in_tready_edges(fall_ns, cfg_phase_ns=0.0, in_phase_ns=0.0, request_delay_ns=0.0):
    """clk_in edges at or after a fall of rst_core_n at which in_tready can still be 1.

    request_delay_ns is the delay from the assertion edge to the flush request
    at the first synchronizer flop, 0 in a simulation without delays. The
    request is taken at the first clk_in edge after it arrives, and in_tready
    falls after the next edge.
    """
    request_ns = reset_assertion_ns(fall_ns, cfg_phase_ns) + request_delay_ns
    return edges_between(fall_ns, request_ns, IN_PERIOD_NS, in_phase_ns) + 2


class FsaModel:
    """Stripe assembly, die choice and channel streams of the block.

    The model works on transactions with an estimate of time: words enter at
    the slower of the ingest and core rates, a plane page drains in 1,052
    channel cycles divided by the channel's ready fraction, and a die is busy
    from its command until its program status (page drain plus program_ns).
    Die choice follows the specification: among the dies that are ready, have
    no command outstanding, are unused in the stripe and whose channel is idle,
    the lowest-numbered one. busy_windows lists (die, start_ns, end_ns) during
    which seq_rb of that die is low.
    """

    def __init__(self, start_row, core_period_ns=8.695, nand_period_ns=10.0, in_period_ns=10.0,
                 program_ns=4000.0, ready_fraction=(1.0, 1.0), busy_windows=(), failing_dies=()):
        self.row = start_row
        self.start_row = start_row
        self.armed = True
        self.word_ns = max(core_period_ns, in_period_ns)
        self.page_ns = [BEATS_PER_PAGE * nand_period_ns / fraction for fraction in ready_fraction]
        self.nand_period = nand_period_ns
        self.ready_fraction = ready_fraction
        self.program_ns = program_ns
        self.busy_windows = list(busy_windows)
        self.failing = set(failing_dies)
        self.time = 0.0
        self.number = 0
        self.stripes = []
        self.current = None
        self.page = None
        self.pages = []
        self.channel_free = [0.0, 0.0]
        self.die_free = [0.0] * DIES
        self.slot_free = [0.0] * SLOTS

    # ingest
    def arm(self, row):
        self.row = row
        self.armed = True

    def write_start_row(self, row, link_held=False):
        """START_ROW write: refused and left unchanged while the link is in reset, else armed."""
        response = write_response(START_ROW_ADDRESS, link_held)
        if response == RESPONSE_OKAY:
            self.start_row = row & 0xFFFFFF
            self.arm(self.start_row)
        return response

    def ingest(self, data, user, last):
        if self.current is None:
            if not self.armed:
                raise RuntimeError("stripe started with no row armed")
            self.current = Stripe(self.number, self.row)
            self.row = (self.row + 1) & 0xFFFFFF
            self.number += 1
            self.stripes.append(self.current)
        if self.page is None:
            # a page fills only in a free slot
            slot = min(range(SLOTS), key=lambda s: self.slot_free[s])
            self.time = max(self.time, self.slot_free[slot])
            self.page = Page(self.current)
            self.page.slot = slot
            self.page.tag = user
        self.page.words.append(data)
        self.time += self.word_ns
        if self.page.count == PAGE_WORDS or last:
            self._finish_page(REASON_FLUSH if last else REASON_FULL)

    def ingest_reset(self, words_taken):
        """The fill had taken words_taken words of the open page when clk_in was reset."""
        if self.page is not None:
            del self.page.words[words_taken:]
            if self.page.count == 0:
                self.page = None
        if self.page is not None:
            self._finish_page(REASON_INGEST_RESET, force_close=True)
        elif self.current is not None and self.current.pages:
            self._close(REASON_INGEST_RESET)

    def _finish_page(self, reason, force_close=False):
        stripe = self.current
        page = self.page
        self.page = None
        page.ready_ns = self.time
        stripe.pages.append(page)
        self._schedule(page)
        self.slot_free[page.slot] = page.end_ns
        closing = force_close or reason == REASON_FLUSH or len(stripe.pages) == DATA_PAGES
        if closing:
            self._close(reason)

    def _close(self, reason):
        stripe = self.current
        stripe.reason = reason
        parity = Page(stripe, parity=True)
        parity.words = stripe.parity_words()[:stripe.pages[0].count]
        parity.ready_ns = self.time
        stripe.parity_page = parity
        self._schedule(parity)
        self.current = None

    # die choice
    def _busy(self, die, time):
        return any(d == die and start <= time < end for d, start, end in self.busy_windows)

    def _qualifies(self, die, stripe, time):
        return (die not in [page.die for page in self.pages if page.stripe is stripe]
                and self.die_free[die] <= time
                and self.channel_free[die % 2] <= time
                and not self._busy(die, time))

    def _schedule(self, page):
        # commands keep page order, so a page waits for the one before it
        time = max(page.ready_ns, self.pages[-1].start_ns if self.pages else 0.0)
        events = sorted(set([time] + self.channel_free + self.die_free +
                            [end for _, _, end in self.busy_windows]))
        for moment in events:
            if moment < time:
                continue
            dies = [d for d in range(DIES) if self._qualifies(d, page.stripe, moment)]
            if dies:
                break
        else:
            raise RuntimeError("no die qualifies for a page")
        die = dies[0]
        channel = die % 2
        page.die = die
        page.start_ns = moment
        page.end_ns = moment + self.page_ns[channel]
        self.channel_free[channel] = page.end_ns
        self.die_free[die] = page.end_ns + self.program_ns
        self.pages.append(page)
        if die in self.failing:
            page.stripe.program_fail |= 1 << die

    # resets of the core and of the channels
    def core_reset(self, at_ns):
        """Reset clk_core alone at at_ns: unfinished stripes are dropped, open die pages complete with zero."""
        for page in self.pages:
            if page.start_ns <= at_ns < page.end_ns:
                fraction = self.ready_fraction[page.die % 2]
                page.abort_from = int((at_ns - page.start_ns) * fraction / self.nand_period)
        self.pages = [page for page in self.pages if page.start_ns <= at_ns]

        # channels and dies free up as the remaining pages end
        self.channel_free = [0.0, 0.0]
        self.die_free = [0.0] * DIES
        for page in self.pages:
            channel = page.die % 2
            self.channel_free[channel] = max(self.channel_free[channel], page.end_ns)
            busy = page.end_ns if page.abort_from is not None else page.end_ns + self.program_ns
            self.die_free[page.die] = max(self.die_free[page.die], busy)
        self.slot_free = [at_ns] * SLOTS
        for stripe in self.stripes:
            if stripe.parity_page is None or stripe.done_ns(self.program_ns) > at_ns:
                stripe.dropped = True
        self.current = None
        self.page = None
        self.armed = False
        self.number = 0
        self.time = max(self.time, at_ns)

    def nand_reset(self, at_ns):
        """Reset clk_nand alone at at_ns: the pages that drain then stop and fail."""
        for page in self.pages:
            if page.start_ns <= at_ns < page.end_ns:
                fraction = self.ready_fraction[page.die % 2]
                page.cut_at = int((at_ns - page.start_ns) * fraction / self.nand_period)
                page.stripe.drain_failed |= 1 << page.die
                page.stripe.program_fail |= 1 << page.die
                self.channel_free[page.die % 2] = at_ns

    # expected output
    def page_words(self, page):
        return [page.word(i) for i in range(PAGE_WORDS)]

    def channel_streams(self):
        """Expected beats on each channel, in command order."""
        streams = [[], []]
        for page in sorted(self.pages, key=lambda p: p.start_ns):
            beats = page_beats(self.page_words(page), page.abort_from, page.cut_at)
            streams[page.die % 2].extend(beats)
        return streams

    def expected_pages(self, stripe):
        """Beats of every die page of a stripe, data pages first, parity last."""
        pages = stripe.pages + [stripe.parity_page]
        return [page_beats(self.page_words(page), page.abort_from, page.cut_at) for page in pages]

    def records(self):
        """Records in stripe order, without the stripes that a core reset dropped."""
        return [stripe.record() for stripe in self.stripes if not stripe.dropped and stripe.parity_page]
