#!/usr/bin/env python3
import argparse
import collections
import os
import shlex
import sys

PORTS = 8
EGRESS = 16
LINKS = 16
SLOTS = 512
BIG = 10 ** 9

# Hop table, indexed [message level][egress level]
HOP_TABLE = [[0, 0, 1], [0, 1, 2], [1, 2, 2]]

# Uncertainty of a tick boundary after a tick sync, in cycles
TICK_GUARD = 6

# Cycles after the init sync in which cong_in_ready is not compared
READY_SETTLE = 4

ID_VALUE = 0x564F5101

# TRACE RECORD CODES
OP_HEAD = 0
OP_DRIVE = 1
OP_EXPECT = 2
OP_MASK = 3
OP_SYNC = 4
OP_END = 5

F_RST = 0x01
F_PVALID = 0x02
F_PDESC = 0x03
F_GNT = 0x04
F_CREDIT = 0x05
F_CVALID = 0x06
F_CMSG = 0x07
F_UPREADY = 0x08
F_AHB = 0x09
F_HWDATA = 0x0A

F_PREADY = 0x11
F_THROTTLE = 0x12
F_REQ = 0x13
F_MORE = 0x14
F_DVALID = 0x15
F_DESC = 0x16
F_CREADY = 0x17
F_UPVALID = 0x18
F_UPMSG = 0x19
F_HREADYOUT = 0x1A
F_HRESP = 0x1B
F_HRDATA = 0x1C

SYNC_INIT = 1
SYNC_TICK = 2

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2

TOP_NAMES = {
    "ID": 0x000, "BL_THRESH": 0x004, "AGE": 0x008, "LINK_PATH": 0x00C,
    "RT_SEL": 0x010, "STATUS": 0x014, "MSG_IGNORED": 0x018,
    "FWD_DROP": 0x01C, "MSG_STALL": 0x020,
}


class CaseError(Exception):
    pass


class Timeline:
    # A value that changes at known cycles. Inside [lo, hi] of a change the
    # value is not fixed by the specification, and a read there is refused.
    def __init__(self, name, value):
        self.name = name
        self.changes = [(-BIG, -BIG, value)]

    def set(self, lo, hi, value):
        self.changes.append((lo, hi, value))

    def at(self, cycle, strict=True):
        value = self.changes[0][2]
        for lo, hi, new in self.changes[1:]:
            if cycle > hi:
                value = new
            elif cycle >= lo:
                if new != value:
                    if strict:
                        raise CaseError("%s is read in cycle %d, inside its change window %d..%d"
                                        % (self.name, cycle, lo, hi))
                    return None
        return value

    def possible(self, cycle):
        values = {self.changes[0][2]}
        for lo, hi, new in self.changes[1:]:
            if cycle > hi:
                values = {new}
            elif cycle >= lo:
                values.add(new)
        return values

    def stable(self, first, last):
        values = set()
        for cycle in range(first, last + 1):
            values.add(self.at(cycle, strict=False))
        if len(values) == 1:
            return values.pop()
        return None


class Count:
    # Saturating status count, held as a range where an event may or may not count
    def __init__(self, name):
        self.name = name
        self.history = [(-BIG, 0, 0)]

    def add(self, cycle, sure=True):
        _, lo, hi = self.history[-1]
        lo = min(lo + (1 if sure else 0), 0xFFFF)
        hi = min(hi + 1, 0xFFFF)
        self.history.append((cycle, lo, hi))

    def stable(self, first, last):
        value = None
        for cycle, lo, hi in self.history:
            if cycle <= first:
                value = (lo, hi)
            elif cycle <= last:
                return None
        if value is None or value[0] != value[1]:
            return None
        return value[0]


class History:
    # Plain value with the cycle from which each value holds
    def __init__(self, value):
        self.history = [(-BIG, value)]

    def set(self, cycle, value):
        if self.history[-1][1] != value:
            self.history.append((cycle, value))

    def stable(self, first, last):
        value = None
        for cycle, held in self.history:
            if cycle <= first:
                value = held
            elif cycle <= last:
                return None
        return value


class Descriptor:
    def __init__(self, data, serial, expect_egress=None, expect_throttle=None, line=0):
        self.data = data
        self.serial = serial
        self.expect_egress = expect_egress
        self.expect_throttle = expect_throttle
        self.line = line
        self.accepted = None
        self.egress = None
        self.queue = None

    @property
    def group(self):
        return (self.data >> 4) & 0xFF


class Partition:
    def __init__(self, index, classes):
        self.index = index
        self.classes = classes
        self.queues_total = EGRESS * classes
        self.reset(-BIG)

    def reset(self, cycle):
        self.queues = [collections.deque() for _ in range(self.queues_total)]
        self.credit = [0] * EGRESS
        self.loaded = [False] * EGRESS
        self.credit_hist = [History(0) for _ in range(EGRESS)]
        self.credit_loads = [[] for _ in range(EGRESS)]
        self.pending = [0] * EGRESS
        self.inflight = 0
        self.free = SLOTS - self.queues_total
        self.free_hist = History(self.free)
        self.pipe = {}
        self.throttle = 0
        self.drops = Count("DROP_COUNT")
        self.voids = Count("VOID_COUNT")
        self.enable = Timeline("CTRL.enable of partition %d" % self.index, False)
        self.pend_limit = Timeline("PEND_LIMIT of partition %d" % self.index, 32)
        self.age_limit = Timeline("AGE_LIMIT of partition %d" % self.index, 16)
        self.bubble = set()
        self.ready_unsure = set()
        self.req_unsure = {}
        self.grants = {}
        self.out_desc = {}
        self.freed = []
        self.ctrl_value = History(0)
        self.pend_value = History(32)
        self.ready_next = False
        self.credit_in = {}
        self.write_seen = {}


class Block:
    def __init__(self, classes, name):
        self.classes = classes
        self.name = name
        self.queues_total = EGRESS * classes
        self.queue_bits = max(1, (self.queues_total - 1).bit_length())
        self.parts = [Partition(i, classes) for i in range(PORTS)]
        self.now = 0
        self.records = []
        self.last_drive = {}
        self.last_expect = {}
        self.last_mask = {}
        self.serial = 0
        self.line = 0

        # stimulus
        self.rst_plan = {}
        self.port_queue = [collections.deque() for _ in range(PORTS)]
        self.link_queue = [collections.deque() for _ in range(LINKS)]
        self.grant_plan = {}
        self.credit_plan = {}
        self.auto_xbar = [False] * PORTS
        self.xbar_pending = []
        self.xbar_next = [0] * PORTS
        self.xbar_last = [None] * PORTS
        self.auto_return = [None] * PORTS
        self.return_due = collections.defaultdict(list)
        self.upready = Timeline("cong_up_ready", 1)
        self.ahb_queue = collections.deque()
        self.syncs = {}

        # route table, kept once because writes are broadcast
        self.route = [Timeline("route entry %d" % g, None) for g in range(256)]
        self.route_value = [None] * 256

        self.in_reset = False
        self.reset_fall = None
        self.top_reset(-BIG)
        self.initialised = False

    # TOP STATE

    def top_reset(self, cycle):
        self.bl_events = [collections.defaultdict(int) for _ in range(EGRESS)]
        self.bl_count = [0] * EGRESS
        self.bl_hist = [{} for _ in range(EGRESS)]
        self.bl_thresh = Timeline("BL_THRESH", (64, 256))
        self.bl_thresh_value = History(0x01000040)
        self.age_value = History(0x00010010)
        self.age_pending = None
        self.link_path = Timeline("LINK_PATH", 0xE4E4E4E4)
        self.link_path_value = 0xE4E4E4E4
        self.rt_sel = 0
        self.candidates = [Timeline("candidate copy %d" % g, (None,) * 4) for g in range(256)]
        self.link_fifo = [collections.deque() for _ in range(LINKS)]
        self.combine = {}
        self.up_fifo = collections.deque()
        self.map_writes = collections.defaultdict(list)
        self.map_bank_load = collections.defaultdict(int)
        self.msg_ignored = Count("MSG_IGNORED")
        self.fwd_drop = Count("FWD_DROP")
        self.msg_stall = Count("MSG_STALL")
        self.cready_next = 0
        # ticks
        self.tick_known = False
        self.tick_period = 256
        self.epoch_period = 256
        self.tick_period_writes = []
        self.boundaries = []
        self.tick_base = None
        self.init_cycle = None
        # ahb slave
        self.dphase = {}
        self.ahb_master = None
        self.ahb_current = None

    # TIME AND AGE

    def tick_sync(self, cycle, tick):
        self.tick_known = True
        self.boundaries = [(cycle - 3, tick, self.tick_period)]
        self.epoch_period = self.tick_period
        self.sync_period = self.tick_period
        self.extend_ticks(cycle + 1)

    def extend_ticks(self, cycle):
        if not self.tick_known:
            return
        while self.boundaries[-1][0] <= cycle + TICK_GUARD:
            start, tick, _ = self.boundaries[-1]
            next_tick = tick + 1
            if next_tick % 16 == 0:
                period_now = self.epoch_period
                boundary = start + period_now
                for effect, value in self.tick_period_writes:
                    if abs(effect - boundary) <= TICK_GUARD + 2:
                        raise CaseError("TICK_PERIOD write lands on an epoch boundary (cycle %d)" % boundary)
                chosen = self.epoch_period
                for effect, value in self.tick_period_writes:
                    if effect < boundary:
                        chosen = value
                self.epoch_period = chosen
                self.boundaries.append((boundary, next_tick, chosen))
            else:
                self.boundaries.append((start + self.epoch_period, next_tick, self.epoch_period))

    def tick_start(self, tick):
        if not self.tick_known:
            raise CaseError("at_tick needs a tick sync")
        while self.boundaries[-1][1] < tick:
            self.extend_ticks(self.boundaries[-1][0] + 1)
        for start, number, _ in self.boundaries:
            if number == tick:
                return start
        raise CaseError("tick %d is before the tick sync" % tick)

    def tick_range(self, cycle):
        if not self.tick_known:
            return None
        self.extend_ticks(cycle)
        first_start, first_tick, _ = self.boundaries[0]
        # Before the sync the period is taken as constant, which the TICK_PERIOD rule enforces
        earlier = []
        back = 1
        while first_start - back * self.sync_period >= cycle - TICK_GUARD - self.sync_period:
            earlier.insert(0, (first_start - back * self.sync_period, first_tick - back))
            back += 1
        lo = hi = None
        for start, tick, _ in [(b[0], b[1], 0) for b in earlier] + self.boundaries:
            if start + TICK_GUARD <= cycle:
                lo = tick
            if start - TICK_GUARD <= cycle:
                hi = tick
        if lo is None:
            lo = (earlier + self.boundaries)[0][1] - 1
        if hi is None:
            hi = lo
        return lo, hi

    def ages(self, written, looked):
        if self.tick_known:
            first = self.tick_range(written)
            last = self.tick_range(looked)
            return last[0] - first[1], last[1] - first[0]
        if self.tick_period_writes:
            raise CaseError("an age is looked up across a TICK_PERIOD change without a tick sync")
        span = looked - written
        return span // self.tick_period, -(-span // self.tick_period)

    # BACKLOG LEVELS

    def bl_counter(self, egress, cycle):
        hist = self.bl_hist[egress]
        for c in range(cycle, cycle - 8, -1):
            if c in hist:
                return hist[c]
        return 0

    def bl_level(self, egress, cycle):
        # bl_hist[c] is the counter after the end of cycle c
        count = self.bl_counter(egress, cycle - 2)
        levels = set()
        for medium, high in self.bl_thresh.possible(cycle):
            levels.add(2 if count >= high else 1 if count >= medium else 0)
        if len(levels) != 1:
            raise CaseError("the level of egress %d in cycle %d depends on when BL_THRESH changes" % (egress, cycle))
        return levels.pop()

    # MAP

    def map_level(self, part, group, path, accepted):
        writes = [w for w in self.map_writes[(group, path)] if w[0] + 1 <= accepted]
        if not writes:
            return 1
        presented, level, _ = writes[-1]
        limit = part.age_limit.at(accepted + 1)
        lo, hi = self.ages(presented, accepted + 1)
        aged_lo = lo > limit
        aged_hi = hi > limit
        if aged_lo != aged_hi and level != 1:
            raise CaseError("the age of map entry (%d, %d) is %d..%d ticks in cycle %d, across AGE_LIMIT %d"
                            % (group, path, lo, hi, accepted + 1, limit))
        if aged_hi:
            return 1
        return min(level, 2)

    # OUTPUTS OF A CYCLE

    def outputs(self, k):
        exp = {}
        mask = {}
        resetting = self.in_reset or (self.reset_fall is not None and k >= self.reset_fall)
        early = self.reset_fall is not None and k < self.reset_fall + 3
        # Ready outputs fall with the registered reset, a cycle before the edge that resets their logic
        gated = self.reset_fall is not None and k >= self.reset_fall + 2
        for part in self.parts:
            i = part.index
            if resetting:
                zero = not early
                for field, width in ((F_REQ, self.queues_total), (F_MORE, self.queues_total), (F_DVALID, 1)):
                    exp[(field, i)] = 0
                    mask[(field, i)] = (1 << width) - 1 if zero else 0
                exp[(F_PREADY, i)] = 0
                mask[(F_PREADY, i)] = 1 if gated else 0
                exp[(F_THROTTLE, i)] = 0
                mask[(F_THROTTLE, i)] = 0
                exp[(F_DESC, i)] = 0
                mask[(F_DESC, i)] = 0
                continue
            ready = part.ready_next
            exp[(F_PREADY, i)] = 1 if ready else 0
            mask[(F_PREADY, i)] = 0 if ready is None else 1
            exp[(F_THROTTLE, i)] = part.throttle if part.throttle is not None else 0
            mask[(F_THROTTLE, i)] = 0 if part.throttle is None else 3
            req, more, unsure = self.requests(part)
            exp[(F_REQ, i)] = req
            exp[(F_MORE, i)] = more
            full = (1 << self.queues_total) - 1
            mask[(F_REQ, i)] = full & ~unsure
            mask[(F_MORE, i)] = full & ~unsure
            out = part.out_desc.get(k)
            exp[(F_DVALID, i)] = 1 if out is not None else 0
            mask[(F_DVALID, i)] = 1
            exp[(F_DESC, i)] = out.data if out is not None else 0
            mask[(F_DESC, i)] = (1 << 48) - 1 if out is not None else 0
        if resetting:
            exp[(F_CREADY, 0)] = 0
            mask[(F_CREADY, 0)] = 0xFFFF if gated else 0
            exp[(F_UPVALID, 0)] = 0
            mask[(F_UPVALID, 0)] = 0 if early else 1
            exp[(F_UPMSG, 0)] = 0
            mask[(F_UPMSG, 0)] = 0
            exp[(F_HREADYOUT, 0)] = 0
            mask[(F_HREADYOUT, 0)] = 1 if gated else 0
            exp[(F_HRESP, 0)] = 0
            mask[(F_HRESP, 0)] = 0
            exp[(F_HRDATA, 0)] = 0
            mask[(F_HRDATA, 0)] = 0
            return exp, mask
        settle = self.init_cycle is not None and k < self.init_cycle + READY_SETTLE
        exp[(F_CREADY, 0)] = self.cready_next
        mask[(F_CREADY, 0)] = 0 if settle else 0xFFFF
        if self.up_fifo:
            exp[(F_UPVALID, 0)] = 1
            exp[(F_UPMSG, 0)] = self.up_fifo[0]
            mask[(F_UPMSG, 0)] = 0xFFF
        else:
            exp[(F_UPVALID, 0)] = 0
            exp[(F_UPMSG, 0)] = 0
            mask[(F_UPMSG, 0)] = 0
        mask[(F_UPVALID, 0)] = 1
        ready, resp, data, data_mask = self.slave_output(k)
        exp[(F_HREADYOUT, 0)] = ready
        mask[(F_HREADYOUT, 0)] = 1
        exp[(F_HRESP, 0)] = resp
        mask[(F_HRESP, 0)] = 1
        exp[(F_HRDATA, 0)] = data
        mask[(F_HRDATA, 0)] = data_mask
        return exp, mask

    def requests(self, part):
        req = more = unsure = 0
        for q in range(self.queues_total):
            egress = q % EGRESS
            count = len(part.queues[q])
            credit = part.credit[egress]
            if count >= 1 and credit >= 1:
                req |= 1 << q
            if count >= 2 and credit >= 2:
                more |= 1 << q
            if egress in part.req_unsure.get(self.now, ()):
                unsure |= 1 << q
        return req, more, unsure

    # AHB SLAVE

    def slave_output(self, k):
        if not self.initialised:
            return 0, 0, 0, 0
        phase = self.dphase.get(k)
        if phase is None:
            return 1, 0, 0, 0
        if callable(phase[2]):
            # read data is taken when it is driven, once the whole access window is known
            value, value_mask = phase[2]()
            phase = (phase[0], phase[1], value, value_mask)
            self.dphase[k] = phase
        return phase

    def decode(self, addr, size, write):
        # returns (kind, detail) where kind is error, top, route or port
        if size != 2 or addr & 3:
            return ("error", None)
        addr &= 0xFFF
        if addr < 0x400:
            if addr in TOP_NAMES.values():
                return ("top", addr)
            return ("error", None)
        if addr < 0x800:
            return ("route", (addr - 0x400) >> 2)
        index = (addr - 0x800) >> 8
        reg = (addr & 0xFF) >> 2
        if reg in (0, 1, 2, 32, 33, 34) or 16 <= reg < 32:
            return ("port", (index, reg))
        return ("error", None)

    def schedule(self, a, cycles):
        for offset, value in enumerate(cycles):
            self.dphase[a + 1 + offset] = value

    def address_phase(self, a, trans):
        kind, detail = self.decode(trans["addr"], trans["size"], trans["write"])
        okay_wait = (0, 0, 0, 0)
        error = [(0, 1, 0, 0), (1, 1, 0, 0)]
        trans["sampled"] = a
        if kind == "error":
            self.schedule(a, error)
            trans["result"] = "ERR"
            return 2
        if trans["write"]:
            data = trans["data"]
            if kind == "top":
                if detail == 0x008:
                    period = (data >> 8) & 0xFFFF
                    if period < 64:
                        self.schedule(a, [okay_wait] + error)
                        trans["result"] = "ERR"
                        return 3
                    self.schedule(a, [okay_wait, (1, 0, 0, 0)])
                    self.write_age(a, data)
                    trans["result"] = "OK"
                    return 2
                self.schedule(a, [(1, 0, 0, 0)])
                self.write_top(a, detail, data)
                trans["result"] = "OK"
                return 1
            if kind == "route":
                if not self.plane_rule(data, a):
                    self.schedule(a, [okay_wait] + error)
                    for part in self.parts:
                        part.ready_unsure.add(a + 3)
                    trans["result"] = "ERR"
                    return 3
                self.schedule(a, [okay_wait, (1, 0, 0, 0)])
                self.write_route(a, detail, data)
                trans["result"] = "OK"
                return 2
            self.schedule(a, [okay_wait, (1, 0, 0, 0)])
            self.write_port(a, detail[0], detail[1], data)
            trans["result"] = "OK"
            return 2
        def later(read):
            def evaluate():
                trans["read"] = read()
                return trans["read"]
            return evaluate
        trans["result"] = "OK"
        if kind == "top":
            self.schedule(a, [(1, 0, later(lambda: self.read_top(a, detail)), 0)])
            return 1
        if kind == "route":
            part = self.parts[self.rt_sel]
            part.bubble.add(a + 2)
            value = self.route_value[detail]
            if value is None:
                raise CaseError("route entry %d is read before it is written" % detail)
            self.schedule(a, [okay_wait] * 8 + [(1, 0, later(lambda: (value, 0xFFFFFFFF)), 0)])
        else:
            self.schedule(a, [okay_wait] * 8 + [(1, 0, later(lambda: self.read_port(a, detail[0], detail[1])), 0)])
        return 9

    def plane_rule(self, data, a):
        for path in range(4):
            byte = (data >> (8 * path)) & 0xFF
            if byte & 0x80:
                egress = byte & 0xF
                if (self.link_path_value >> (2 * egress)) & 3 != path:
                    return False
        return True

    def write_top(self, a, addr, data):
        if addr == 0x004:
            medium = data & 0x1FFF
            high = (data >> 16) & 0x1FFF
            self.bl_thresh.set(a + 1, a + 5, (medium, high))
            self.bl_thresh_value.set(a + 1, data & 0x1FFF1FFF)
        elif addr == 0x00C:
            self.link_path.set(a + 1, a + 4, data)
            self.link_path_value = data
        elif addr == 0x010:
            self.rt_sel = data & 7
        else:
            raise CaseError("write to read-only register 0x%03x" % addr)

    def write_age(self, a, data):
        limit = data & 0x1F
        period = (data >> 8) & 0xFFFF
        for part in self.parts:
            part.age_limit.set(a + 2, a + 6, limit)
            part.write_seen[2] = a + 7
        self.age_value.set(a + 1, data & 0x00FFFF1F)
        if period != self.tick_period:
            if not self.tick_known:
                raise CaseError("TICK_PERIOD is changed before a tick sync")
            self.tick_period_writes.append((a + 2, period))
            self.tick_period = period
            # boundaries laid out ahead of this write are laid out again
            while len(self.boundaries) > 1 and self.boundaries[-1][0] > a:
                self.boundaries.pop()
            self.epoch_period = self.boundaries[-1][2]

    def write_route(self, a, group, data):
        c = a + 2
        for part in self.parts:
            part.bubble.add(c + 1)
        self.route[group].set(c + 1, c + 1, data)
        self.route_value[group] = data
        entry = []
        for path in range(4):
            byte = (data >> (8 * path)) & 0xFF
            entry.append(byte & 0xF if byte & 0x80 else None)
        self.candidates[group].set(a + 1, a + 4, tuple(entry))

    def write_port(self, a, index, reg, data):
        part = self.parts[index]
        c = a + 2
        # a later read sees this write, so its window starts once the write has landed
        part.write_seen[reg] = c + 2
        if reg == 0:
            part.enable.set(c + 2, c + 2, bool(data & 1))
            part.ready_unsure.add(c + 2)
            part.ctrl_value.set(c + 2, data & 1)
        elif reg == 1:
            part.pend_limit.set(c + 1, c + 2, data & 0x1FF)
            part.pend_value.set(c + 2, data & 0x1FF)
        elif 16 <= reg < 32:
            egress = reg - 16
            part.credit_loads[egress].append((c + 1, data & 0x3F))
            part.req_unsure.setdefault(c + 2, set()).add(egress)
        else:
            raise CaseError("write to read-only partition register %d" % reg)

    def read_top(self, a, addr):
        # a read that follows a write on the bus sees it, so the window starts at the address phase
        first, last = a, a + 1
        if addr == 0x000:
            return ID_VALUE, 0xFFFFFFFF
        if addr == 0x004:
            value = self.bl_thresh_value.stable(first, last)
            return (value or 0), (0x1FFF1FFF if value is not None else 0)
        if addr == 0x008:
            value = self.age_value.stable(first, last)
            if value is None:
                return 0, 0
            value_mask = 0x1F if self.age_pending_at(a) else 0x00FFFF1F
            return value, value_mask
        if addr == 0x00C:
            return self.link_path_value, 0xFFFFFFFF
        if addr == 0x010:
            return self.rt_sel, 0x7
        if addr == 0x014:
            value = 1
            value_mask = 1
            ticks = [self.tick_range(c) for c in (a, a + 1)]
            if ticks[0] is not None and ticks[0] == ticks[1] and ticks[0][0] == ticks[0][1]:
                tick = ticks[0][0]
                value |= (tick % 64) << 2 | ((tick // 16) % 4) << 8
                value_mask |= 0x3FC
            return value, value_mask
        count = {0x018: self.msg_ignored, 0x01C: self.fwd_drop, 0x020: self.msg_stall}[addr]
        value = count.stable(first, last)
        return (value or 0), (0xFFFF if value is not None else 0)

    def age_pending_at(self, a):
        for effect, value in self.tick_period_writes:
            passed = any(tick % 16 == 0 and effect < start <= a for start, tick, _ in self.boundaries)
            if not passed:
                return True
        return False

    def read_port(self, a, index, reg):
        part = self.parts[index]
        first, last = max(a - 1, part.write_seen.get(reg, -BIG)), a + 9
        if reg == 0:
            value = part.ctrl_value.stable(first, last)
            value_mask = 1
        elif reg == 1:
            value = part.pend_value.stable(first, last)
            value_mask = 0x1FF
        elif reg == 2:
            value = part.age_limit.stable(first, last)
            value_mask = 0x1F
        elif 16 <= reg < 32:
            egress = reg - 16
            count = part.credit_hist[egress].stable(first, last)
            value = None if count is None else count
            value_mask = 0x13F
        elif reg == 32:
            value = part.drops.stable(first, last)
            value_mask = 0xFFFF
        elif reg == 33:
            value = part.voids.stable(first, last)
            value_mask = 0xFFFF
        else:
            value = part.free_hist.stable(first, last)
            value_mask = 0x3FF
        if value is None:
            return 0, 0
        return int(value), value_mask

    # DRIVERS

    def ahb_drive(self, k):
        # Address phase held until sampled, next transfer issued while the
        # previous one is in its data phase.
        drive = {"hsel": 0, "trans": HTRANS_IDLE, "addr": 0, "write": 0, "size": 2, "burst": 0, "prot": 3}
        trans = self.ahb_master
        if trans is None and self.ahb_queue and self.ahb_queue[0]["not_before"] <= k:
            trans = self.ahb_queue.popleft()
            self.ahb_master = trans
        if trans is not None:
            drive.update({"hsel": trans.get("hsel", 1), "trans": trans.get("trans", HTRANS_NONSEQ),
                          "addr": trans["addr"], "write": 1 if trans["write"] else 0,
                          "size": trans["size"], "burst": trans.get("burst", 0), "prot": trans.get("prot", 3)})
        current = self.ahb_current
        wdata = current["data"] if current is not None and current["write"] else 0
        return drive, wdata

    def pack_ahb(self, drive):
        return (drive["addr"] & 0xFFFFFFFF) | drive["trans"] << 32 | drive["write"] << 34 | \
            drive["size"] << 35 | drive["burst"] << 38 | drive["prot"] << 41 | drive["hsel"] << 45

    def xbar_choose(self, part, k, exp, mask):
        req = exp[(F_REQ, part.index)] & mask[(F_REQ, part.index)]
        more = exp[(F_MORE, part.index)] & mask[(F_MORE, part.index)]
        last = self.xbar_last[part.index]
        for step in range(self.queues_total):
            q = (self.xbar_next[part.index] + step) % self.queues_total
            if not (req >> q) & 1:
                continue
            if last is not None and last[0] == k - 1 and last[1] == q % EGRESS and not (more >> q) & 1:
                continue
            self.xbar_next[part.index] = (q + 1) % self.queues_total
            return q
        return None

    # ONE CYCLE

    def step(self):
        k = self.now
        rst_n = self.rst_plan.get(k, 1)
        if rst_n == 0 and not self.in_reset:
            self.enter_reset(k)
        if rst_n == 1 and self.in_reset:
            self.in_reset = False
        sync = self.syncs.get(k)
        if sync is not None and sync[0] == SYNC_INIT:
            self.finish_init(k)
        exp, mask = self.outputs(k)
        drive = {}
        drive[(F_RST, 0)] = rst_n

        # ports
        handshakes = {}
        for part in self.parts:
            i = part.index
            queue = self.port_queue[i]
            valid = bool(queue) and queue[0][0] <= k
            drive[(F_PVALID, i)] = 1 if valid else 0
            drive[(F_PDESC, i)] = queue[0][1].data if valid else self.last_drive.get((F_PDESC, i), 0)
            if valid:
                if mask[(F_PREADY, i)] == 0:
                    raise CaseError("port %d presents a descriptor (line %d) in cycle %d, where port_ready is not fixed"
                                    % (i, queue[0][1].line, k))
                if exp[(F_PREADY, i)]:
                    handshakes[i] = queue.popleft()[1]

        # crossbar
        self.xbar_switch(k)
        grants = {}
        for part in self.parts:
            i = part.index
            q = self.grant_plan.get((k, i))
            if q is None and self.auto_xbar[i] and not self.in_reset and self.reset_fall is None:
                q = self.xbar_choose(part, k, exp, mask)
            if q is not None:
                grants[i] = q
                self.xbar_last[i] = (k, q % EGRESS)
            drive[(F_GNT, i)] = (0x100 | q) if q is not None else 0
            credits = self.credit_plan.get((k, i), 0)
            for egress in range(EGRESS):
                due = self.return_due[(i, egress)]
                if due and due[0] <= k:
                    due.pop(0)
                    credits |= 1 << egress
            drive[(F_CREDIT, i)] = credits

        # links
        messages = {}
        for e in range(LINKS):
            queue = self.link_queue[e]
            valid = bool(queue) and queue[0][0] <= k
            drive[(F_CVALID, e)] = 1 if valid else 0
            drive[(F_CMSG, e)] = queue[0][1] if valid else self.last_drive.get((F_CMSG, e), 0)
            if valid:
                if mask[(F_CREADY, 0)] == 0 or (mask[(F_CREADY, 0)] >> e) & 1 == 0:
                    raise CaseError("link %d presents a message in cycle %d, where cong_in_ready is not fixed" % (e, k))
                if (exp[(F_CREADY, 0)] >> e) & 1:
                    messages[e] = queue.popleft()[1]
        up_ready = self.upready.at(k)
        drive[(F_UPREADY, 0)] = up_ready

        # ahb
        ahb, wdata = self.ahb_drive(k)
        drive[(F_AHB, 0)] = self.pack_ahb(ahb)
        drive[(F_HWDATA, 0)] = wdata

        self.emit(k, drive, exp, mask)
        self.update(k, rst_n, handshakes, grants, drive, messages, up_ready, ahb, exp)
        self.now += 1

    def enter_reset(self, k):
        self.in_reset = True
        self.reset_fall = k
        self.initialised = False
        for part in self.parts:
            part.reset(k)
        self.top_reset(k)
        if self.ahb_master is not None or self.ahb_current is not None:
            raise CaseError("reset in cycle %d cuts an AHB transfer" % k)
        self.return_due.clear()

    def finish_init(self, k):
        # A grant just before the sync may meet the block still in reset
        for part in self.parts:
            for cycle in list(part.grants):
                part.grants.pop(cycle)
                part.voids.add(k, sure=False)
        self.reset_fall = None
        self.initialised = True
        self.init_cycle = k
        self.cready_next = 0xFFFF

    def update(self, k, rst_n, handshakes, grants, drive, messages, up_ready, ahb, exp):
        if self.in_reset or self.reset_fall is not None:
            if handshakes or messages:
                raise CaseError("traffic accepted during reset in cycle %d" % k)
            for i, q in grants.items():
                self.parts[i].grants[k] = q
            for part in self.parts:
                g = part.grants.pop(k - 1, None)
                if g is not None:
                    part.voids.add(k, sure=False)
            return

        # AHB data phase and address phase
        ready_now = exp[(F_HREADYOUT, 0)]
        if ready_now:
            if self.ahb_current is not None:
                self.complete_transfer(self.ahb_current, k)
                self.ahb_current = None
            if ahb["hsel"] and ahb["trans"] >= HTRANS_NONSEQ:
                trans = self.ahb_master
                self.address_phase(k, trans)
                self.ahb_current = trans
                self.ahb_master = None
            elif ahb["hsel"]:
                self.dphase[k + 1] = (1, 0, 0, 0)
                if self.ahb_master is not None and ahb["trans"] < HTRANS_NONSEQ:
                    self.ahb_master = None

        # partitions
        for part in self.parts:
            self.partition_cycle(part, k, handshakes.get(part.index), grants.get(part.index),
                                 drive[(F_CREDIT, part.index)])

        # top backlog counters
        for egress in range(EGRESS):
            delta = self.bl_events[egress].pop(k - 2, 0)
            self.bl_count[egress] += delta
            self.bl_hist[egress][k] = self.bl_count[egress]

        self.top_messages(k, messages, up_ready)
        self.extend_ticks(k)

    def xbar_switch(self, k):
        # A switch waits for the bus transfer queued before it, whose write
        # reaches the counts at the end of the cycle after it completes.
        waiting = []
        for trans, targets, auto in self.xbar_pending:
            if trans.get("done") is not None and k >= trans["done"] + 2:
                for index in targets:
                    self.auto_xbar[index] = auto
            else:
                waiting.append((trans, targets, auto))
        self.xbar_pending = waiting

    def complete_transfer(self, trans, k):
        trans["done"] = k
        expect = trans.get("expect")
        result = trans.get("result")
        if expect is not None:
            if expect in ("ERR", "OK"):
                if expect != result:
                    raise CaseError("line %d: the model answers %s, the case expects %s" % (trans["line"], result, expect))
            else:
                value, value_mask = trans.get("read", (None, 0))
                if value_mask == 0 or (value & value_mask) != (expect & value_mask):
                    raise CaseError("line %d: the model reads 0x%x (mask 0x%x), the case expects 0x%x"
                                    % (trans["line"], value or 0, value_mask, expect))

    def partition_cycle(self, part, k, handshake, grant, credits):
        i = part.index

        # grant processing (grant of cycle k-1)
        processed = part.grants.pop(k - 1, None)
        good = None
        if processed is not None:
            egress = processed % EGRESS
            if processed < self.queues_total and part.queues[processed] and part.credit[egress] >= 1:
                good = processed
            else:
                part.voids.add(k)

        # path select (accepted k-2)
        chosen = None
        entry = part.pipe.get(k - 2)
        if entry is not None:
            chosen = self.path_select(part, entry, k)

        # enqueue (accepted k-3)
        entered = part.pipe.pop(k - 3, None)

        # end of cycle updates
        if good is not None:
            desc = part.queues[good].popleft()
            egress = good % EGRESS
            part.credit[egress] -= 1
            part.pending[egress] -= 1
            part.out_desc[k + 2] = desc
            self.bl_events[egress][k + 1] -= 1
            part.freed.append(k + 1)
            if self.auto_return[i] is not None:
                due = self.return_due[(i, egress)]
                when = k + 2 + self.auto_return[i]
                while when in due:
                    when += 1
                due.append(when)
                due.sort()
        if chosen is not None:
            desc, egress = chosen
            if egress is None:
                part.inflight -= 1
                part.drops.add(k)
                part.pipe.pop(k - 2)
            else:
                part.pending[egress] += 1
        if entered is not None and entered.egress is not None:
            part.queues[entered.queue].append(entered)
            part.free -= 1
            part.inflight -= 1
            self.bl_events[entered.egress][k + 1] += 1
        while part.freed and part.freed[0] <= k:
            part.freed.pop(0)
            part.free += 1
        part.free_hist.set(k + 1, part.free)

        # credits of cycle k-1 count now
        previous = part.credit_in.pop(k - 1, 0)
        for egress in range(EGRESS):
            for effect, value in part.credit_loads[egress]:
                if effect == k:
                    part.credit[egress] = value
                    part.loaded[egress] = True
            # A credit that would count at the edge of a load is replaced by it
            replaced = any(effect == k for effect, _ in part.credit_loads[egress])
            if (previous >> egress) & 1 and not replaced:
                if part.loaded[egress]:
                    part.credit[egress] += 1
                    if part.credit[egress] > 63:
                        raise CaseError("partition %d egress %d gets more than 63 credits" % (i, egress))
            part.credit_hist[egress].set(k + 1, part.credit[egress] | (0x100 if part.loaded[egress] else 0))
        part.credit_in[k] = credits

        # grants of this cycle
        if grant is not None:
            part.grants[k] = grant

        # intake
        if handshake is not None:
            handshake.accepted = k
            part.pipe[k] = handshake
            part.inflight += 1

        # port_ready of the next cycle
        if k + 1 in part.ready_unsure:
            part.ready_next = None
        else:
            enabled = part.enable.at(k + 1)
            room = part.free - part.inflight >= 1
            # A slot read in cycle k may count as free one cycle early
            early = part.free - part.inflight + sum(1 for c in part.freed if c <= k + 1) >= 1
            if enabled and room != early and (k + 1) not in part.bubble:
                part.ready_next = None
            else:
                part.ready_next = bool(enabled and room and (k + 1) not in part.bubble)

    def path_select(self, part, desc, k):
        t = desc.accepted
        route = self.route[desc.group].at(t)
        if route is None:
            raise CaseError("line %d: group 0x%02x is looked up before its route entry is written" % (desc.line, desc.group))
        limit = part.pend_limit.at(k)
        best = None
        code = None
        for path in range(4):
            byte = (route >> (8 * path)) & 0xFF
            if not byte & 0x80:
                continue
            egress = byte & 0xF
            map_level = self.map_level(part, desc.group, path, t)
            level = self.bl_level(egress, t)
            if part.pending[egress] >= limit:
                level = min(2, level + 1)
            cost = map_level + level
            if best is None or cost < best[0]:
                best = (cost, path, egress)
            high = max(map_level, level)
            code = high if code is None else min(code, high)
        klass = min((desc.data >> 12) & 3, self.classes - 1)
        if best is None:
            desc.egress = None
            code = 3
            chosen = (desc, None)
        else:
            desc.egress = best[2]
            desc.queue = klass * EGRESS + best[2]
            chosen = (desc, best[2])
        part.throttle = code
        if desc.expect_egress is not None:
            want = None if desc.expect_egress == "drop" else desc.expect_egress
            if want != desc.egress:
                raise CaseError("line %d: the model picks egress %s, the case expects %s"
                                % (desc.line, desc.egress, desc.expect_egress))
        if desc.expect_throttle is not None and desc.expect_throttle != code:
            raise CaseError("line %d: the model gives throttle %d, the case expects %d"
                            % (desc.line, code, desc.expect_throttle))
        return chosen

    def top_messages(self, k, messages, up_ready):
        # upstream output pops first
        before = len(self.up_fifo)
        popped = False
        if self.up_fifo and up_ready:
            self.up_fifo.popleft()
            popped = True

        # combine, two cycles after the arbiter
        job = self.combine.pop(k, None)
        if job is not None:
            link, msg, taken = job
            group = msg & 0xFF
            level = min((msg >> 8) & 3, 2)
            hops = (msg >> 10) & 3
            levels = {self.bl_level(link, c) for c in (k - 1, k, k + 1)}
            if len(levels) != 1:
                raise CaseError("the level of egress %d changes while its message is combined (cycle %d)" % (link, k))
            combined = HOP_TABLE[level][levels.pop()]
            paths = {(self.link_path.at(c) >> (2 * link)) & 3 for c in (k - 1, k)}
            if len(paths) != 1:
                raise CaseError("LINK_PATH changes while a message of link %d is combined" % link)
            path = paths.pop()
            # The entry of the link's path is written whenever the link is a
            # valid candidate of the group, at whatever position.
            if link in self.candidates[group].at(k):
                self.map_writes[(group, path)].append((k + 1, combined, k + 1))
                bank = group >> 7
                self.map_bank_load[(bank, k // 1024)] += 1
                if self.map_bank_load[(bank, k // 1024)] > 1024 - 160:
                    raise CaseError("bank %d is saturated with messages, the sweep may stall them" % bank)
            else:
                self.msg_ignored.add(k)
            if hops < 3:
                forward = group | combined << 8 | (hops + 1) << 10
                if before >= 2 and popped:
                    raise CaseError("a forward meets a full upstream buffer that empties in the same cycle %d" % k)
                if before >= 2:
                    self.fwd_drop.add(k)
                else:
                    self.up_fifo.append(forward)

        # arbiter
        ready = [e for e in range(LINKS) if self.link_fifo[e] and self.link_fifo[e][0][1] < k]
        if len(ready) > 1:
            raise CaseError("links %s contend for the arbiter in cycle %d" % (ready, k))
        if ready:
            e = ready[0]
            msg, taken = self.link_fifo[e].popleft()
            self.combine[k + 1] = (e, msg, taken)

        # link buffers take this cycle's messages
        for e, msg in messages.items():
            self.link_fifo[e].append((msg, k))
        ready_bits = 0
        for e in range(LINKS):
            if len(self.link_fifo[e]) < 2:
                ready_bits |= 1 << e
        self.cready_next = ready_bits

    # RECORDS

    def emit(self, k, drive, exp, mask):
        for key, value in sorted(drive.items()):
            if self.last_drive.get(key) != value:
                self.records.append((k, OP_DRIVE, key[0], key[1], value))
                self.last_drive[key] = value
        for key in sorted(exp):
            value = exp[key] & mask[key]
            if self.last_mask.get(key) != mask[key]:
                self.records.append((k, OP_MASK, key[0], key[1], mask[key]))
                self.last_mask[key] = mask[key]
            if self.last_expect.get(key) != value:
                self.records.append((k, OP_EXPECT, key[0], key[1], value))
                self.last_expect[key] = value
        sync = self.syncs.get(k)
        if sync is not None:
            self.records.append((k, OP_SYNC, sync[0], 0, sync[1]))

    def run_until(self, cycle):
        while self.now < cycle:
            self.step()

    def quiet(self):
        if any(self.port_queue[i] for i in range(PORTS)) or any(self.link_queue):
            return False
        if self.ahb_queue or self.ahb_master is not None or self.ahb_current is not None:
            return False
        if any(c >= self.now - 1 for c in self.dphase):
            return False
        for part in self.parts:
            if part.pipe or part.grants or any(c >= self.now for c in part.out_desc):
                return False
            if self.auto_xbar[part.index]:
                for q in range(self.queues_total):
                    if part.queues[q] and part.credit[q % EGRESS] > 0:
                        return False
        if self.combine or any(self.link_fifo) or self.up_fifo or self.xbar_pending:
            return False
        if any(due for due in self.return_due.values()):
            return False
        if any(c >= self.now - 2 for e in range(EGRESS) for c in self.bl_events[e]):
            return False
        return True

    # STIMULUS COMMANDS

    def next_serial(self):
        self.serial += 1
        return self.serial

    def queue_ahb(self, addr, write, data=0, size=2, expect=None, **extra):
        trans = {"addr": addr, "write": write, "data": data, "size": size, "expect": expect,
                 "not_before": self.now, "line": self.line}
        trans.update(extra)
        self.ahb_queue.append(trans)
        return trans

    def command(self, words):
        op = words[0]
        args = [w for w in words[1:] if "=" not in w]
        opts = dict(w.split("=", 1) for w in words[1:] if "=" in w)
        names = {"STORAGE": SLOTS - self.queues_total, "NUM_QUEUES": self.queues_total,
                 "NUM_CLASSES": self.classes}

        def number(text):
            # names of sizes, NAME-N, and CLASS:EGRESS for a queue number
            if text in names:
                return names[text]
            if text.split("-", 1)[0] in names:
                name, less = text.split("-", 1)
                return names[name] - int(less, 0)
            if ":" in text:
                klass, egress = (int(part, 0) for part in text.split(":"))
                return min(klass, self.classes - 1) * EGRESS + egress
            return int(text, 0)
        expect = opts.get("expect")
        if expect in names:
            opts["expect"] = expect = str(names[expect])
        if op == "reset":
            length = number(args[0])
            if length < 4:
                raise CaseError("rst_n must be low for at least four cycles")
            for c in range(self.now, self.now + length):
                self.rst_plan[c] = 0
            self.run_until(self.now + length + 1)
            self.syncs[self.now] = (SYNC_INIT, 0)
            self.run_until(self.now + 1)
        elif op == "sync":
            if not self.quiet():
                raise CaseError("line %d: tick sync while the block is busy" % self.line)
            tick = number(args[1])
            # ticks count from reset, and the init sync hides up to 72 cycles of it
            if not self.tick_known and self.init_cycle is not None and \
                    self.now - self.init_cycle + 72 + 16 >= tick * self.tick_period:
                raise CaseError("line %d: tick %d may be past already" % (self.line, tick))
            self.syncs[self.now] = (SYNC_TICK, tick)
            self.tick_sync(self.now, tick)
            self.run_until(self.now + 1)
        elif op == "wait":
            self.run_until(self.now + number(args[0]))
        elif op == "at_tick":
            target = self.tick_start(number(args[0])) + number(args[1] if len(args) > 1 else "16")
            if target < self.now:
                raise CaseError("line %d: cycle %d of tick %s is already past (now %d)"
                                % (self.line, target, args[0], self.now))
            self.run_until(target)
        elif op == "at":
            target = number(args[0])
            if target < self.now:
                raise CaseError("line %d: cycle %d is already past (now %d)" % (self.line, target, self.now))
            self.run_until(target)
        elif op == "idle":
            limit = self.now + 20000
            while not self.quiet():
                if self.now > limit:
                    raise CaseError("line %d: the block does not go quiet" % self.line)
                self.step()
            if args:
                self.run_until(self.now + number(args[0]))
        elif op == "write":
            extra = {k: number(opts[k]) for k in ("burst", "prot", "trans") if k in opts}
            self.queue_ahb(number(args[0]), True, number(args[1]), number(opts.get("size", "2")), expect, **extra)
        elif op == "read":
            extra = {k: number(opts[k]) for k in ("burst", "prot", "trans") if k in opts}
            self.queue_ahb(number(args[0]), False, 0, number(opts.get("size", "2")),
                           None if expect is None else (expect if expect in ("ERR", "OK") else number(expect)),
                           **extra)
        elif op == "idle_select":
            self.queue_ahb(number(args[0]), False, 0, 2, None, trans=HTRANS_IDLE)
        elif op == "reg":
            self.queue_ahb(TOP_NAMES[args[0]], True, number(args[1]), 2, expect)
        elif op == "route":
            group = number(args[0])
            data = 0
            for path, text in enumerate(args[1:5]):
                if text != "-":
                    data |= (0x80 | number(text)) << (8 * path)
            self.queue_ahb(0x400 + 4 * group, True, data, 2, expect)
        elif op == "preg":
            targets = range(PORTS) if args[0] == "*" else [number(args[0])]
            for index in targets:
                self.queue_ahb(0x800 + 0x100 * index + 4 * number(args[1]), True, number(args[2]), 2, expect)
        elif op == "pread":
            self.queue_ahb(0x800 + 0x100 * number(args[0]) + 4 * number(args[1]), False, 0, 2,
                           None if expect is None else number(expect))
        elif op == "enable":
            for index in range(PORTS):
                self.queue_ahb(0x800 + 0x100 * index, True, 1, 2, None)
        elif op == "credits":
            targets = range(PORTS) if args[0] == "*" else [number(args[0])]
            egresses = range(EGRESS) if args[1] == "*" else [number(args[1])]
            for index in targets:
                for egress in egresses:
                    self.queue_ahb(0x800 + 0x100 * index + 4 * (16 + egress), True, number(args[2]), 2, None)
        elif op == "desc":
            ports = range(PORTS) if args[0] == "*" else [number(args[0])]
            for port in ports:
                self.add_desc(port, number(args[1]), number(opts.get("class", "0")),
                              opts.get("expect"), opts.get("throttle"), opts.get("payload"))
        elif op == "burst":
            ports = range(PORTS) if args[0] == "*" else [number(args[0])]
            count = number(args[1])
            groups = [number(g) for g in args[2:]]
            for port in ports:
                for n in range(count):
                    # class=cycle gives classes 0, 1, 2, 3 in turn
                    klass = (n + port) % 4 if opts.get("class") == "cycle" else number(opts.get("class", "0"))
                    self.add_desc(port, groups[(n + port) % len(groups)], klass, None, None, None)
        elif op == "msg":
            link, group, level, hops = (number(a) for a in args[:4])
            self.link_queue[link].append((self.now, group | level << 8 | hops << 10))
        elif op == "gnt":
            self.grant_plan[(self.now, number(args[0]))] = number(args[1])
        elif op == "credit":
            key = (self.now, number(args[0]))
            self.credit_plan[key] = self.credit_plan.get(key, 0) | 1 << number(args[1])
        elif op == "xbar":
            targets = range(PORTS) if args[0] == "*" else [number(args[0])]
            if args[1] not in ("auto", "off"):
                raise CaseError("line %d: xbar takes auto or off" % self.line)
            # in the order of the case: after the bus commands above it
            last = self.ahb_queue[-1] if self.ahb_queue else self.ahb_master or self.ahb_current
            if last is not None or self.xbar_pending:
                self.xbar_pending.append((last if last is not None else self.xbar_pending[-1][0],
                                          list(targets), args[1] == "auto"))
            else:
                for index in targets:
                    self.auto_xbar[index] = args[1] == "auto"
        elif op == "return":
            targets = range(PORTS) if args[0] == "*" else [number(args[0])]
            for index in targets:
                self.auto_return[index] = None if args[1] == "off" else number(args[1])
        elif op == "upready":
            self.upready.set(self.now, self.now - 1, number(args[0]))
        elif op == "rst":
            self.rst_plan[self.now] = number(args[0])
        else:
            raise CaseError("line %d: unknown command %s" % (self.line, op))

    def add_desc(self, port, group, klass, expect, throttle, payload):
        serial = self.next_serial()
        if payload is None:
            payload = (serial * 0x9E3779B1 + port * 0x1234567) & 0x3FFFFFFFF
        else:
            payload = int(payload, 0)
        data = (payload << 14) | (klass & 3) << 12 | group << 4 | (serial & 0xF)
        if expect not in (None, "drop"):
            expect = int(expect, 0)
        desc = Descriptor(data, serial, expect, None if throttle is None else int(throttle, 0), self.line)
        self.port_queue[port].append((self.now, desc))

    def finish(self):
        self.run_until(self.now + 1)
        self.records.append((self.now - 1, OP_END, 0, 0, 0))


def read_case(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if text:
                lines.append((number, shlex.split(text)))
    return lines


def run_case(stim, classes):
    name = os.path.splitext(os.path.basename(stim))[0]
    block = Block(classes, name)
    for number, words in read_case(stim):
        block.line = number
        try:
            block.command(words)
        except CaseError as error:
            raise CaseError("%s:%d: %s" % (stim, number, error))
        except (KeyError, ValueError, IndexError) as error:
            raise CaseError("%s:%d: cannot read %r (%s)" % (stim, number, " ".join(words), error))
    block.finish()
    return block


def write_trace(block, path, command):
    head = (len(block.records) + 1, OP_HEAD, 0, 0, block.classes)
    with open(path, "w") as handle:
        handle.write("// Generated by %s; do not edit.\n" % command)
        handle.write("// Case %s, %d cycles, NUM_CLASSES %d.\n" % (block.name, block.now, block.classes))
        for cycle, op, field, index, value in [head] + block.records:
            handle.write("%016x\n%016x\n" % ((cycle << 32) | (op << 24) | (field << 16) | index,
                                             value & 0xFFFFFFFFFFFFFFFF))


FIELD_NAMES = {
    F_RST: "rst_n", F_PVALID: "port_valid", F_PDESC: "port_desc", F_GNT: "gnt", F_CREDIT: "xbar_credit",
    F_CVALID: "cong_in_valid", F_CMSG: "cong_in_msg", F_UPREADY: "cong_up_ready", F_AHB: "ahb",
    F_HWDATA: "hwdata", F_PREADY: "port_ready", F_THROTTLE: "port_throttle", F_REQ: "xbar_req",
    F_MORE: "xbar_req_more", F_DVALID: "xbar_desc_valid", F_DESC: "xbar_desc", F_CREADY: "cong_in_ready",
    F_UPVALID: "cong_up_valid", F_UPMSG: "cong_up_msg", F_HREADYOUT: "hreadyout", F_HRESP: "hresp",
    F_HRDATA: "hrdata",
}


def show(block):
    ops = {OP_DRIVE: "drive", OP_EXPECT: "expect", OP_MASK: "mask", OP_SYNC: "sync", OP_END: "end"}
    for cycle, op, field, index, value in block.records:
        if op == OP_MASK:
            continue
        name = FIELD_NAMES.get(field, str(field)) if op in (OP_DRIVE, OP_EXPECT) else ""
        print("%6d %-6s %-14s %2d %x" % (cycle, ops[op], name, index, value))


def package_classes(path="rtl/voq_pkg.sv"):
    try:
        with open(path) as handle:
            for text in handle:
                words = text.replace(";", " ").split()
                if "NUM_CLASSES" in words and "=" in words:
                    return int(words[words.index("=") + 1])
    except OSError:
        pass
    return 2


def main():
    parser = argparse.ArgumentParser(description="Predict the port trace of directed cases.")
    parser.add_argument("stim", nargs="+", help="case files (NAME.stim)")
    parser.add_argument("--classes", type=int, default=None, help="NUM_CLASSES (default: from rtl/voq_pkg.sv)")
    parser.add_argument("--list", help="write the names of the cases to this file")
    parser.add_argument("--show", action="store_true", help="print the trace instead of writing it")
    args = parser.parse_args()
    if args.classes is None:
        args.classes = package_classes()
    names = []
    failed = False
    for stim in args.stim:
        try:
            block = run_case(stim, args.classes)
        except CaseError as error:
            print("error: %s" % error, file=sys.stderr)
            failed = True
            continue
        if args.show:
            show(block)
            continue
        target = os.path.splitext(stim)[0] + ".expect"
        command = "python3 model/solstice_voq.py --classes %d %s" % (args.classes, " ".join(
            os.path.relpath(s) for s in [stim]))
        write_trace(block, target, command)
        names.append(os.path.splitext(os.path.basename(stim))[0])
        print("%s: %d cycles, %d records" % (target, block.now, len(block.records)))
    if args.list and not failed:
        with open(args.list, "w") as handle:
            handle.write("// Generated by python3 model/solstice_voq.py %s; do not edit.\n"
                         % " ".join(sys.argv[1:]))
            for name in names:
                handle.write("%s\n" % name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
