#!/usr/bin/env python3
"""Reference model of the Pulsatilla-SCHED scheduler at its ports, cycle by cycle.

It writes the expected command and notice order of the testbench's directed runs to
tests/cases/ (pick.hex, order.hex and cases.hex), with the control records of each case passed
through in order. cases.hex holds the hand-written cases of tests/cases/directed/. A case with a
fault injection gets no expected order. Run it with make vectors after any change to the model
or to tests/cases/directed/.
"""

import glob
import os
import sys

SCHED_PERIOD_PS = 7142
FAB_PERIOD_PS = 10000
PIPE_TO_PORT = 5
SYNC_DEPTH = 2
FIFO_DEPTH = 8
CREDITS = 32
CREDIT_RETURN = 3
PHASES = 24

ACT, PRE, READ, WRITE, PREA, REF = 1, 2, 3, 4, 5, 6
KIND_NAME = {ACT: "ACT", PRE: "PRE", READ: "RD", WRITE: "WR", PREA: "PREA", REF: "REF"}

OP_REQUEST = 0x000
OP_REGISTER = 0x001
OP_RECOVERY = 0x002
OP_CANCEL = 0x003
TAG_COMMAND = 0x102
TAG_NOTICE = 0x103
TAG_HEADER = 0x104
END_OF_CASE = 0xFFFFFFFFFFFFFFFF
END_OF_FILE = 0xFFFFFFFEFFFFFFFF

RESET_TIMING = {
    "t_rcd": 3, "t_rp": 3, "t_ras": 7, "t_rc": 10, "t_rrd": 2, "t_faw": 7, "t_rtp": 2,
    "t_wr": 6, "t_wtr": 5, "t_rtw": 3, "t_rpa": 4, "t_rfc": 20, "t_mrd": 2, "t_refi": 1092,
}
TIMING0_FIELDS = [("t_rcd", 0, 4), ("t_rp", 4, 4), ("t_ras", 8, 5), ("t_rc", 13, 6),
                  ("t_rrd", 19, 4), ("t_faw", 23, 5), ("t_rtp", 28, 4)]
TIMING1_FIELDS = [("t_wr", 0, 5), ("t_wtr", 5, 5), ("t_rtw", 10, 4), ("t_rpa", 14, 4),
                  ("t_rfc", 18, 8), ("t_mrd", 26, 6)]
REG_CTRL, REG_TIMING0, REG_TIMING1, REG_REFRESH = 0x000, 0x004, 0x008, 0x00C
REG_INJECT, REG_FAULT_INJECT = 0x014, 0x018
CTRL_ENABLE, CTRL_REFRESH = 0x1, 0x2
FINJ_NONE = 31
HEADER_CHANNEL_FIXED, HEADER_BANK_FIXED, HEADER_NO_ORDER = 1, 2, 4


def pack_fields(timing, fields):
    word = 0
    for name, low, width in fields:
        word |= (timing[name] & ((1 << width) - 1)) << low
    return word


def unpack_register(timing, address, data):
    if address == REG_TIMING0:
        fields = TIMING0_FIELDS
    elif address == REG_TIMING1:
        fields = TIMING1_FIELDS
    elif address == REG_REFRESH:
        timing["t_refi"] = data & 0xFFFF
        return
    else:
        return
    for name, low, width in fields:
        timing[name] = (data >> low) & ((1 << width) - 1)


def at_least_one(value):
    return max(value, 1)


class Request:
    def __init__(self, serial, gap, write, qos, ident, address):
        self.serial = serial
        self.gap = gap
        self.write = write
        self.qos = qos
        self.ident = ident
        self.address = address
        self.line = (address >> 6) & 0x7F
        self.channel = (address >> 13) & 0x3
        self.bank = (address >> 15) & 0x7
        self.row = (address >> 18) & 0x3FFF
        self.handshake_edge = None
        self.written = None
        self.refill_read = None
        self.head_since = None


def parse_request(word, serial):
    gap = (word >> 52) & 0xFFF
    write = (word >> 51) & 1
    qos = (word >> 47) & 0xF
    ident = (word >> 41) & 0x3F
    return Request(serial, gap, write, qos, ident, word & 0xFFFFFFFF)


def request_word(gap, write, qos, ident, address):
    return (gap << 52) | (write << 51) | (qos << 47) | (ident << 41) | (address & 0xFFFFFFFF)


def register_word(gap, address, data):
    return (gap << 52) | ((address >> 2) << 41) | (OP_REGISTER << 32) | (data & 0xFFFFFFFF)


def opcode(word):
    return (word >> 32) & 0x1FF


def gap_of(word):
    return (word >> 52) & 0xFFF


def register_of(word):
    return ((word >> 41) & 0x3FF) << 2, word & 0xFFFFFFFF


def address_of(channel, bank, row, line):
    return (row << 18) | (bank << 15) | (channel << 13) | (line << 6)


class Core:
    """One copy of sched_core, cycle by cycle, with refresh but no PHY update or recovery."""

    def __init__(self, timing, head_depth, refresh):
        self.timing = timing
        self.head_depth = head_depth
        self.refresh = refresh
        never = -10 ** 6
        self.sram = [[] for _ in range(8)]
        self.read_pointer = [0] * 8
        self.slots = [[] for _ in range(8)]
        self.in_flight = []
        self.open = [False] * 8
        self.open_row = [0] * 8
        self.last_act = [never] * 8
        self.last_pre = [never] * 8
        self.last_read = [never] * 8
        self.last_write = [never] * 8
        self.act_history = []
        self.last_act_any = never
        self.last_read_any = never
        self.last_write_any = never
        self.last_ref = never
        self.last_prea = never
        self.second = None
        self.refresh_count = timing["t_refi"]
        self.commands = []
        self.notices = []
        self.retired = []

    def legal(self, cycle, start, rule):
        return cycle - start >= at_least_one(self.timing[rule])

    def any_ok(self, cycle):
        return self.legal(cycle, self.last_ref, "t_rfc") and self.legal(cycle, self.last_prea, "t_rpa")

    def column_ok(self, cycle, bank, entry):
        if not (self.open[bank] and self.open_row[bank] == entry.row):
            return False
        if not self.legal(cycle, self.last_act[bank], "t_rcd"):
            return False
        if entry.write:
            return self.legal(cycle, self.last_read_any, "t_rtw") and self.any_ok(cycle)
        return self.legal(cycle, self.last_write_any, "t_wtr") and self.any_ok(cycle)

    def act_ok(self, cycle, bank):
        if self.open[bank]:
            return False
        ok = (self.legal(cycle, self.last_act[bank], "t_rc") and self.legal(cycle, self.last_pre[bank], "t_rp")
              and self.legal(cycle, self.last_act_any, "t_rrd") and self.any_ok(cycle))
        if len(self.act_history) >= 4:
            ok = ok and self.legal(cycle, self.act_history[-4], "t_faw")
        return ok

    def pre_ok(self, cycle, bank):
        return (self.legal(cycle, self.last_act[bank], "t_ras") and self.legal(cycle, self.last_read[bank], "t_rtp")
                and self.legal(cycle, self.last_write[bank], "t_wr") and self.any_ok(cycle))

    def issue(self, cycle, kind, bank, address, entry=None):
        self.commands.append((cycle + PIPE_TO_PORT, kind, bank, address, entry))
        if kind == ACT:
            self.open[bank] = True
            self.open_row[bank] = address
            self.last_act[bank] = cycle
            self.last_act_any = cycle
            self.act_history.append(cycle)
        elif kind == PRE:
            self.open[bank] = False
            self.last_pre[bank] = cycle
        elif kind == PREA:
            for b in range(8):
                self.open[b] = False
                self.last_pre[b] = cycle
            self.last_prea = cycle
        elif kind == REF:
            self.last_ref = cycle
            self.refresh_count = self.timing["t_refi"]
        elif kind == READ:
            self.last_read[bank] = cycle
            self.last_read_any = cycle
        elif kind == WRITE:
            self.last_write[bank] = cycle
            self.last_write_any = cycle

    def step(self, cycle, arriving):
        freed_bank = None
        refresh_due = self.refresh and self.refresh_count <= 0

        # pick
        if self.second is not None:
            entry = self.second
            self.second = None
            self.issue(cycle, WRITE if entry.write else READ, entry.bank, (entry.line << 3) | 4, entry)
            self.retired.append((cycle + CREDIT_RETURN, entry.bank))
        else:
            heads = []
            for b in range(8):
                if self.slots[b] and self.slots[b][0][1] <= cycle:
                    heads.append((self.slots[b][0][0].head_since, b, self.slots[b][0][0]))
            heads.sort(key=lambda h: (h[0], h[1]))
            picked = False
            if refresh_due:
                if any(self.open):
                    if all(self.pre_ok(cycle, b) for b in range(8) if self.open[b]):
                        self.issue(cycle, PREA, 0, 1 << 10)
                elif self.any_ok(cycle):
                    self.issue(cycle, REF, 0, 0)
                picked = True
            if not picked:
                for _, b, entry in heads:
                    if self.column_ok(cycle, b, entry):
                        self.issue(cycle, WRITE if entry.write else READ, b, entry.line << 3, entry)
                        self.notices.append((cycle + PIPE_TO_PORT, entry))
                        self.second = entry
                        self.slots[b].pop(0)
                        freed_bank = b
                        picked = True
                        break
            if not picked:
                for _, b, entry in heads:
                    if not self.open[b] and self.act_ok(cycle, b):
                        self.issue(cycle, ACT, b, entry.row, entry)
                        break
                    if self.open[b] and self.open_row[b] != entry.row and self.pre_ok(cycle, b):
                        self.issue(cycle, PRE, b, 0, entry)
                        break
        if self.refresh and self.refresh_count > 0:
            self.refresh_count -= 1

        # refill
        wanting = []
        for b in range(8):
            free = self.head_depth - len(self.slots[b])
            flying = sum(1 for f in self.in_flight if f[1] == b)
            pointer = self.read_pointer[b]
            if free > flying and pointer < len(self.sram[b]) and self.sram[b][pointer].written < cycle:
                wanting.append(b)
        if wanting:
            chosen = freed_bank if freed_bank in wanting else wanting[0]
            entry = self.sram[chosen][self.read_pointer[chosen]]
            entry.refill_read = cycle
            self.read_pointer[chosen] += 1
            self.in_flight.append((cycle + 2, chosen, entry))

        # enqueue and bypass
        if arriving is not None:
            b = arriving.bank
            arriving.written = cycle
            bypass = (self.read_pointer[b] == len(self.sram[b])
                      and not any(f[1] == b for f in self.in_flight)
                      and len(self.slots[b]) + (1 if freed_bank == b else 0) < self.head_depth)
            self.sram[b].append(arriving)
            if bypass:
                self.read_pointer[b] += 1
                self.slots[b].append([arriving, cycle + 1])

        # refill landing
        for flight in [f for f in self.in_flight if f[0] == cycle]:
            self.in_flight.remove(flight)
            self.slots[flight[1]].append([flight[2], cycle + 1])

        # becoming head
        for b in range(8):
            if self.slots[b] and self.slots[b][0][0].head_since is None:
                self.slots[b][0][0].head_since = max(cycle + 1, self.slots[b][0][1])

    def idle(self):
        return (self.second is None and not self.in_flight
                and all(not s for s in self.slots)
                and all(self.read_pointer[b] == len(self.sram[b]) for b in range(8)))


class Channelled:
    """Ingress FIFOs, router and four cores, on the exact sched_clk and fab_clk edges."""

    def __init__(self, timing, head_depth, refresh, phase_ps, tie_state, variant=(0, 0, 1)):
        self.timing = dict(timing)
        self.cores = [Core(self.timing, head_depth, refresh) for _ in range(4)]
        self.phase_ps = phase_ps
        self.tie_state = tie_state
        self.fab_delay, self.sync_extra, self.drain_gap = variant

    def run(self, requests, cycles=4000):
        ports = [[r for r in requests if not r.write], [r for r in requests if r.write]]
        fab_edges = [self.phase_ps + FAB_PERIOD_PS * k for k in range(cycles)]

        # presentation: a request is pushed gap fab cycles after the previous one and valid
        # rises at the next fab edge
        pushed = []
        position = 0
        for r in requests:
            position += r.gap
            pushed.append((position, r))

        fifo = [[], []]
        write_count = [0, 0]
        read_count = [0, 0]
        read_seen_by_fab = [[(0, 0)], [(0, 0)]]
        presented = [None, None]
        waiting = [[r for p, r in pushed if r.write == port] for port in (0, 1)]
        push_time = {r.serial: p for p, r in pushed}
        credits = [[CREDITS] * 8 for _ in range(4)]
        pipeline = [[None, None] for _ in range(4)]
        sched_edge = 0
        fab_index = 0
        credit_events = []
        next_read = [0, 0]

        def read_count_at_fab(port, fab_time):
            count = 0
            for when, value in read_seen_by_fab[port]:
                if when <= fab_time:
                    count = value
            return count

        for sched_edge in range(1, cycles):
            now = sched_edge * SCHED_PERIOD_PS

            # fab edges up to now
            while fab_index < len(fab_edges) and fab_edges[fab_index] < now:
                edge_time = fab_edges[fab_index]
                for port in (0, 1):
                    p = presented[port]
                    if p is not None:
                        synced = read_count_at_fab(port, edge_time - 2 * FAB_PERIOD_PS + 1)
                        if write_count[port] - synced < FIFO_DEPTH:
                            p.handshake_edge = edge_time
                            fifo[port].append(p)
                            write_count[port] += 1
                            presented[port] = None
                    if presented[port] is None and waiting[port] and push_time[waiting[port][0].serial] < fab_index:
                        presented[port] = waiting[port].pop(0)
                fab_index += 1

            # credits come back from the checked stream
            for when, channel, bank in [c for c in credit_events if c[0] == sched_edge]:
                credits[channel][bank] += 1
            credit_events = [c for c in credit_events if c[0] != sched_edge]

            # router: a FIFO head is visible after two sched edges past its write edge
            cycle = sched_edge - 1
            cycle_start = (sched_edge - 1) * SCHED_PERIOD_PS
            heads = []
            for port in (0, 1):
                if (fifo[port] and cycle >= next_read[port] and self._edges_between(
                        fifo[port][0].handshake_edge + self.fab_delay * FAB_PERIOD_PS, cycle_start)
                        >= SYNC_DEPTH + self.sync_extra):
                    heads.append(fifo[port][0])
            taken = []
            for channel in range(4):
                candidates = [r for r in heads if r.channel == channel and credits[channel][r.bank] > 0]
                if not candidates:
                    continue
                if len(candidates) == 2:
                    read, write = candidates if not candidates[0].write else candidates[::-1]
                    if read.qos != write.qos:
                        winner = read if read.qos > write.qos else write
                    else:
                        winner = read if self.tie_state[channel] == 0 else write
                        self.tie_state[channel] = 1 if winner is read else 0
                else:
                    winner = candidates[0]
                credits[channel][winner.bank] -= 1
                taken.append(winner)
            for r in taken:
                port = 1 if r.write else 0
                fifo[port].pop(0)
                next_read[port] = cycle + self.drain_gap
                read_count[port] += 1
                read_seen_by_fab[port].append((now, read_count[port]))

            # partition pipeline: router register, input register, core cycle 3
            for channel in range(4):
                arriving = pipeline[channel][1]
                pipeline[channel][1] = pipeline[channel][0]
                pipeline[channel][0] = next((r for r in taken if r.channel == channel), None)
                core = self.cores[channel]
                core.step(cycle, arriving)
                for when, bank in core.retired:
                    credit_events.append((when + 1, channel, bank))
                core.retired = []

            if (not any(presented) and not waiting[0] and not waiting[1] and not fifo[0] and not fifo[1]
                    and all(p == [None, None] for p in pipeline) and all(c.idle() for c in self.cores)):
                break
        else:
            raise RuntimeError("model did not drain")
        return self.cores

    @staticmethod
    def _edges_between(start_ps, end_ps):
        first = start_ps // SCHED_PERIOD_PS + 1
        last = end_ps // SCHED_PERIOD_PS
        return max(0, last - first + 1)


def simulate(words, timing, head_depth, phase_ps, tie_state, refresh=False, variant=(0, 0, 1)):
    requests = [parse_request(w, i) for i, w in enumerate(words)]
    model = Channelled(timing, head_depth, refresh, phase_ps, tie_state, variant)
    cores = model.run(requests)
    streams = []
    for core in cores:
        commands = [(c[1], c[2], c[3]) for c in core.commands if c[1] in (ACT, PRE, READ, WRITE)]
        notices = [(n[1].ident, n[1].write) for n in core.notices]
        streams.append((commands, notices, core.commands))
    return streams, requests


def per_bank(commands):
    banks = [[] for _ in range(8)]
    for c in commands:
        banks[c[1]].append(c)
    return banks


class Case:
    """A directed case: its records in order, the requests among them and its register writes."""

    def __init__(self, name, words, registers=None, note="", window=None, records=None):
        self.window = window
        self.hits_window = False
        self.name = name
        self.note = note
        if records is None:
            records = [register_word(0, address, data) for address, data in registers or []] + list(words)
        self.records = records
        self.registers = [register_of(w) for w in records if opcode(w) == OP_REGISTER]
        self.fault = any(address == REG_FAULT_INJECT and (data >> 2) & 0x1F != FINJ_NONE
                         for address, data in self.registers)
        self.words = self._requests()

    def _requests(self):
        """Request words, each with the gaps of the control records since the previous request added."""
        words = []
        extra = 0
        for word in self.records:
            kind = opcode(word)
            if kind == OP_REQUEST:
                gap = gap_of(word) + extra
                if gap > 0xFFF:
                    raise RuntimeError(f"{self.name}: gap of {gap} fab_clk cycles does not fit")
                words.append((word & ~(0xFFF << 52)) | (gap << 52))
                extra = 0
            elif kind not in (OP_REGISTER, OP_RECOVERY, OP_CANCEL):
                raise RuntimeError(f"{self.name}: unknown opcode {kind:#x} in {word:016X}")
            elif self.fault:
                continue
            elif words and kind != OP_CANCEL:
                raise RuntimeError(f"{self.name}: a register write or recovery wait between requests is not modelled")
            elif kind == OP_REGISTER:
                self._check_register(*register_of(word))
            elif kind == OP_RECOVERY:
                raise RuntimeError(f"{self.name}: recovery wait in a case without a fault injection")
            else:
                extra += gap_of(word)
        return words

    def _check_register(self, address, data):
        if address == REG_CTRL and (data & (CTRL_ENABLE | CTRL_REFRESH)) != CTRL_ENABLE:
            raise RuntimeError(f"{self.name}: the model runs with CTRL.enable 1 and CTRL.refresh_en 0 only")
        if address == REG_INJECT:
            raise RuntimeError(f"{self.name}: injected commands are not modelled")


# The specification fixes the pipeline from the FIFO output on, but the FIFO crossing only to
# within a fab_clk edge and a few sched_clk edges, so every case also runs with a later and
# slower crossing, and only an order that all of them give is written as expected.
VARIANTS = [(fab, sync, gap) for fab in (0, 1) for sync in (0, 1, 2) for gap in (1, 2)]


def tie_choices(ties):
    """Every tie state that the known and unknown (None) entries of ties allow."""
    unknown = [c for c in range(4) if ties[c] is None]
    choices = []
    for mask in range(1 << len(unknown)):
        choice = list(ties)
        for k, c in enumerate(unknown):
            choice[c] = (mask >> k) & 1
        choices.append(choice)
    return choices


def evaluate(cases, strict):
    """Runs every case at each fab_clk phase and crossing variant and keeps the order that all agree on."""
    timing = dict(RESET_TIMING)
    ties = [0, 0, 0, 0]
    results = []
    for case in cases:
        for address, data in case.registers:
            unpack_register(timing, address, data)

        # a fault case is left to the bench's own checkers, and a channel that it sends both reads and
        # writes to may leave the router's tie state either way
        if case.fault:
            requests = [parse_request(w, i) for i, w in enumerate(case.words)]
            for channel in range(4):
                if len({r.write for r in requests if r.channel == channel}) == 2:
                    ties[channel] = None
            results.append((case, None, False, False, True, None))
            continue

        reference = None
        detail = None
        channel_fixed = True
        bank_fixed = True
        ties_after = None
        for start in tie_choices(ties):
            for variant in VARIANTS:
                phases = PHASES if variant == (0, 0, 1) else PHASES // 4
                for step in range(phases):
                    phase = (step * SCHED_PERIOD_PS) // phases + 1
                    trial_ties = list(start)
                    streams, _ = simulate(case.words, timing, 2, phase, trial_ties, variant=variant)
                    key = [(s[0], s[1]) for s in streams]
                    if reference is None:
                        reference = key
                        detail = streams
                        ties_after = trial_ties
                    else:
                        ties_after = [t if t == u else None for t, u in zip(ties_after, trial_ties)]
                        if key != reference:
                            channel_fixed = False
                            if [per_bank(k[0]) for k in key] != [per_bank(k[0]) for k in reference]:
                                bank_fixed = False
        if strict and not bank_fixed:
            raise RuntimeError(f"{case.name}: the order in a bank depends on the FIFO crossing")
        first_ties = tie_choices(ties)[0]
        case.hits_window = False
        if case.window is not None:
            _, requests = simulate(case.words, timing, 2, 1, list(first_ties))
            write_entry, read_entry = requests[case.window[0]], requests[case.window[1]]
            if write_entry.refill_read is None:
                case.note += ", and the write bypassed into a head slot"
            else:
                offset = read_entry.written - write_entry.refill_read
                case.note += f", written {offset} cycles after the refill read of the write"
                if 0 <= offset <= 2:
                    case.note += ", inside the refill"
                    case.hits_window = True
        deeper, _ = simulate(case.words, timing, 3, 1, list(first_ties))
        deeper_same = [(s[0], s[1]) for s in deeper] == reference
        ties = ties_after
        results.append((case, reference, channel_fixed, bank_fixed, deeper_same, detail))
    return results


def describe(command):
    kind, bank, address = command
    if kind == ACT:
        return f"ACT b{bank} r{address}"
    if kind == PRE:
        return f"PRE b{bank}"
    return f"{KIND_NAME[kind]} b{bank} c{address}"


def write_vectors(path, title, results):
    lines = [f"// generated by model/sched_ref.py (make vectors): {title}"]
    for number, (case, reference, channel_fixed, bank_fixed, deeper_same, detail) in enumerate(results):
        order = ("fault injection, order not fixed, checked by the bench's own checkers and the case's expectations"
                 if case.fault else "channel order fixed" if channel_fixed else "order fixed per bank" if bank_fixed
                 else "order not fixed, requests checked one by one")
        lines.append(f"// case {number} {case.name}: {order}" + ("" if deeper_same else ", HEAD_DEPTH 3 gives another order"))
        if case.note:
            lines.append(f"// {case.note}")
        flags = ((HEADER_CHANNEL_FIXED if channel_fixed else 0) | (HEADER_BANK_FIXED if bank_fixed else 0)
                 | (HEADER_NO_ORDER if case.fault else 0))
        lines.append(f"{(TAG_HEADER << 32) | (number << 16) | flags:016X}")
        for word in case.records:
            lines.append(f"{word:016X}")
        for channel, (commands, notices) in enumerate(reference or []):
            if commands:
                lines.append(f"// channel {channel}: " + ", ".join(describe(c) for c in commands))
            for kind, bank, address in commands:
                lines.append(f"{(TAG_COMMAND << 32) | (channel << 30) | (kind << 27) | (bank << 24) | address:016X}")
            for ident, write in notices:
                lines.append(f"{(TAG_NOTICE << 32) | (channel << 30) | (ident << 24) | (write << 23):016X}")
        lines.append(f"{END_OF_CASE:016X}")
    lines.append(f"{END_OF_FILE:016X}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timing_writes(**changes):
    timing = dict(RESET_TIMING)
    timing.update(changes)
    return [(REG_TIMING0, pack_fields(timing, TIMING0_FIELDS)), (REG_TIMING1, pack_fields(timing, TIMING1_FIELDS))]


def read(gap, channel, bank, row, line, ident, qos=0):
    return request_word(gap, 0, qos, ident, address_of(channel, bank, row, line))


def write(gap, channel, bank, row, line, ident, qos=0):
    return request_word(gap, 1, qos, ident, address_of(channel, bank, row, line))


def pick_cases():
    cases = []
    cases.append(Case(
        "age_is_head_order",
        [read(0, 0, 0, 1, 0, 1), read(1, 0, 0, 2, 1, 2), read(1, 0, 1, 3, 2, 3)],
        timing_writes(t_rcd=6, t_ras=12, t_rrd=12),
        "A0 and A1 to bank 0, then B0 to bank 1; B0's ACT and A1's PRE become legal in one cycle and B0 is older"))
    cases.append(Case(
        "age_example_reset_timing",
        [read(0, 1, 0, 1, 0, 4), read(1, 1, 0, 2, 1, 5), read(1, 1, 1, 3, 2, 6)],
        timing_writes(),
        "the example of the Pulsatilla-SCHED specification (Pick rule), at the reset timing values"))
    cases.append(Case(
        "row_hit_before_older_act",
        [read(0, 2, 0, 5, 1, 8), read(1, 2, 1, 7, 2, 9), write(8, 2, 0, 5, 3, 10)],
        timing_writes(t_rrd=15, t_rtw=11),
        "the write hit on bank 0 and the ACT of bank 1 become legal together; the column goes first"))
    cases.append(Case(
        "oldest_row_hit",
        [read(0, 3, 2, 1, 0, 10), read(1, 3, 3, 1, 1, 11), write(20, 3, 5, 4, 2, 12),
         read(6, 3, 3, 1, 3, 13), read(1, 3, 2, 1, 4, 14)],
        timing_writes(t_wtr=12),
        "two read hits wait for t_wtr after a write; the one to bank 3 became head first"))
    cases.append(Case(
        "oldest_row_hit_lower_bank",
        [read(0, 3, 2, 1, 0, 15), read(1, 3, 3, 1, 1, 16), write(20, 3, 5, 4, 2, 17),
         read(6, 3, 2, 1, 3, 18), read(1, 3, 3, 1, 4, 19)],
        timing_writes(t_wtr=12),
        "the same with the bank 2 hit arriving first"))
    cases.append(Case(
        "queue_behind_heads",
        [read(0, 0, 4, 9, k, 20 + k) for k in range(6)] + [read(0, 0, 6, 2, 9, 40), read(1, 0, 4, 10, 20, 41)],
        timing_writes(),
        "a bank queue deeper than its head slots, a second bank, and a row miss at the tail"))
    return cases


def order_cases():
    cases = []
    cases.append(Case("write_then_read", [write(0, 0, 0, 3, 5, 1), read(12, 0, 0, 3, 5, 1)], timing_writes(),
                      "the read of the same address is accepted 12 fab_clk cycles after the write"))
    cases.append(Case("read_then_write", [read(0, 1, 2, 3, 5, 2), write(12, 1, 2, 3, 5, 2)]))
    for delay in range(24, 45):
        cases.append(Case(
            f"refill_read_delay_{delay}",
            [read(0, 2, 0, 1, 0, 3), read(1, 2, 0, 3, 1, 4), read(1, 2, 0, 3, 2, 5), write(8, 2, 0, 3, 5, 6),
             read(delay, 2, 0, 3, 5, 7)],
            timing_writes(t_rcd=15, t_rp=15, t_ras=31, t_rc=40) if delay == 24 else [],
            "two reads hold the head slots of bank 0, the write to A waits in SRAM, and the read of A follows",
            window=(3, 4)))
    cases.append(Case("tie_write_higher_qos", [read(0, 3, 1, 7, 9, 7, qos=1), write(0, 3, 1, 7, 9, 7, qos=5)],
                      timing_writes()))
    cases.append(Case("tie_read_higher_qos", [read(0, 3, 1, 7, 10, 8, qos=6), write(0, 3, 1, 7, 10, 8, qos=2)]))
    cases.append(Case("tie_equal_qos_first", [read(0, 0, 5, 1, 1, 9), write(0, 0, 5, 1, 1, 9)],
                      note="first equal-QoS tie on channel 0 after reset: AR goes first"))
    cases.append(Case("tie_equal_qos_second", [read(0, 0, 5, 1, 2, 10), write(0, 0, 5, 1, 2, 10)],
                      note="second tie: AW goes first"))
    cases.append(Case("interleaved_same_address",
                      [write(0, 1, 6, 8, 3, 11), read(10, 1, 6, 8, 3, 11), write(10, 1, 6, 8, 3, 12),
                       read(10, 1, 6, 8, 3, 12)]))
    return cases


def read_case_files(folder):
    cases = []
    for path in sorted(glob.glob(os.path.join(folder, "*.hex"))):
        records = []
        ended = False
        with open(path) as handle:
            for line in handle:
                text = line.split("//")[0].strip()
                if not text:
                    continue
                word = int(text, 16)
                if word == END_OF_CASE:
                    ended = True
                    break
                records.append(word)
        if not ended:
            raise RuntimeError(f"{path}: no end marker")
        cases.append(Case(os.path.basename(path), [], records=records))
    return cases


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    vectors = os.path.join(root, "tests", "cases")
    verbose = "-v" in sys.argv
    for name, title, cases, strict in (
            ("pick", "pick rule cases", pick_cases(), True),
            ("order", "ordering cases", order_cases(), True),
            ("cases", "cases from tests/cases/directed", read_case_files(os.path.join(vectors, "directed")), False)):
        results = evaluate(cases, strict)
        write_vectors(os.path.join(vectors, name + ".hex"), title, results)
        for case, reference, channel_fixed, bank_fixed, deeper_same, detail in results:
            order = ("fault injection, no order" if case.fault else "channel order" if channel_fixed
                     else "bank order" if bank_fixed else "no order")
            print(f"{name} {case.name}: {order}" + ("" if deeper_same else ", HEAD_DEPTH 3 differs")
                  + (", read inside the refill" if case.hits_window else ""))
            if verbose:
                for channel, core in enumerate(detail):
                    for port_cycle, kind, bank, address, entry in core[2]:
                        print(f"    ch{channel} {port_cycle:5d} {describe((kind, bank, address)) if kind <= WRITE else KIND_NAME[kind]}")
        if not cases:
            print(f"{name}: no cases")


if __name__ == "__main__":
    main()
