# ==========================================================================
# txe_model.py: transaction-level reference model of lundy_txe
# ==========================================================================

import random
from collections import deque

# --------------------------------------------------------------------------
# Sizes and record fields, as in rtl/txe_pkg.sv and the interface document
# --------------------------------------------------------------------------

NUM_QUEUES = 128
NUM_PEERS = 64
FLOWS_PER_PEER = 4
NUM_FLOWS = NUM_PEERS * FLOWS_PER_PEER
WINDOW = 32
CHUNK_PACKETS = 32
PSN_MOD = 1 << 24

STATUS_OK = 0
STATUS_DISABLED = 1
STATUS_MALFORMED = 2
STATUS_NAMES = {STATUS_OK: "OK", STATUS_DISABLED: "DISABLED", STATUS_MALFORMED: "MALFORMED"}

RESET_MTU_CODE = 4
RESET_CREDIT = 32
RESET_RTX_TIMEOUT = 8
RESET_RTX_PRESCALE = 255

LATENCY_LIMIT = 9
RETRANSMIT_AFTER_ACK_LIMIT = 24
SCAN_DELAY = 64

# Register word addresses
REG_CONTROL = 0x0010
REG_RTX_TIMEOUT = 0x0011
REG_RTX_PRESCALE = 0x0012
REG_COUNTERS = {
    0x0020: "wr",
    0x0021: "desc_new",
    0x0022: "desc_rtx",
    0x0023: "ack",
    0x0024: "ack_drop",
    0x0025: "cpl",
}
REG_FLOW_CONFIG = 0x1000
REG_QC = 0x2000


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def mtu_bytes(code):
    return 256 << min(code, 4)


def packet_count(length, mtu_code):
    mtu = mtu_bytes(mtu_code)
    return max(1, -(-length // mtu))


# --------------------------------------------------------------------------
# Record decoding
# --------------------------------------------------------------------------

def decode_wr(value):
    mbz = field(value, 7, 1) | field(value, 14, 2) | field(value, 36, 12) | field(value, 64, 64)
    return {
        "queue": field(value, 0, 7),
        "peer": field(value, 8, 6),
        "length": field(value, 16, 20),
        "cookie": field(value, 48, 16),
        "malformed": mbz != 0,
    }


def decode_ack(value):
    return {
        "flow": field(value, 0, 8),
        "cum": field(value, 8, 24),
        "sack": field(value, 32, 32),
        "credit": field(value, 64, 6),
        "credit_valid": field(value, 70, 1),
        "malformed": field(value, 71, 25) != 0,
    }


def decode_desc(value):
    return {
        "flow": field(value, 0, 8),
        "psn": field(value, 8, 24),
        "queue": field(value, 32, 7),
        "cookie": field(value, 39, 16),
        "index": field(value, 55, 12),
        "first": field(value, 67, 1),
        "last": field(value, 68, 1),
        "retransmit": field(value, 69, 1),
        "mtu": field(value, 70, 3),
        "tag": field(value, 73, 10),
        "reserved": field(value, 83, 45),
    }


def decode_cpl(value):
    return {
        "queue": field(value, 0, 7),
        "status": field(value, 8, 2),
        "cookie": field(value, 16, 16),
        "reserved": field(value, 7, 1) | field(value, 10, 6) | field(value, 32, 32),
    }


def decode_frame(value):
    return {
        "kind": field(value, 62, 2),
        "node": field(value, 56, 6),
        "op": field(value, 54, 2),
        "tag": field(value, 48, 6),
        "address": field(value, 32, 16),
        "data": field(value, 0, 32),
    }


RECORD_WIDTHS = {"WR": 128, "ACK": 96, "DESC": 128, "CPL": 64, "RINGIN": 64, "RINGOUT": 64}


# --------------------------------------------------------------------------
# Settings whose change takes effect inside a window
# --------------------------------------------------------------------------

class Setting:
    """A value with a history. Inside the window of a change both the old and
    the new value are allowed, because the order against the pipelines is free
    there."""

    def __init__(self, value):
        self.changes = [(-1, -1, value)]

    def change(self, value, start, settle):
        self.changes.append((start, settle, value))

    def allowed(self, cycle):
        values = {self.settled(cycle)}
        previous = self.changes[0][2]
        for start, settle, value in self.changes[1:]:
            if start <= cycle < settle:
                values.add(previous)
                values.add(value)
            previous = value
        return values

    def settled(self, cycle):
        current = self.changes[0][2]
        for start, settle, value in self.changes[1:]:
            if settle <= cycle:
                current = value
        return current


# --------------------------------------------------------------------------
# Checker state
# --------------------------------------------------------------------------

class Message:
    def __init__(self, cycle, request, statuses, mtu_codes):
        self.cycle = cycle
        self.queue = request["queue"]
        self.peer = request["peer"]
        self.length = request["length"]
        self.cookie = request["cookie"]
        self.statuses = statuses
        self.mtu_codes = mtu_codes
        self.mtu_code = None
        self.next_index = 0
        self.packets = None
        self.first_desc_cycle = None
        self.first_desc = None
        self.uncontended = False
        self.chunk_tags = {}
        self.sent = []
        self.completed = False

    def possible_counts(self):
        codes = [self.mtu_code] if self.mtu_code is not None else self.mtu_codes
        return {packet_count(self.length, code) for code in codes}


class Flow:
    def __init__(self):
        self.next_psn = 0
        self.oldest = 0
        self.packets = {}
        self.retired = {}
        self.last_rtx = {}
        self.credit = Setting(RESET_CREDIT)
        self.enable = Setting(1)

    def span(self):
        return (self.next_psn - self.oldest) % PSN_MOD


class Check:
    def __init__(self, name):
        self.name = name
        self.events = 0
        self.failures = []


CHECK_NAMES = [
    "record format",
    "packet count",
    "packet index and flags",
    "message order on a queue",
    "psn order",
    "span limit",
    "retransmit",
    "completion order",
    "completion status",
    "ack outcome",
    "send latency",
]


class TraceChecker:
    # Acks are applied inside the engine a few cycles after their transfer.
    # The ack's own effects (credit) may be seen that much later.
    ACK_LAG = 16

    def __init__(self):
        self.checks = {name: Check(name) for name in CHECK_NAMES}
        self.queues = [deque() for _ in range(NUM_QUEUES)]
        self.unsent = [deque() for _ in range(NUM_QUEUES)]
        self.flows = [Flow() for _ in range(NUM_FLOWS)]
        self.mtu = Setting(RESET_MTU_CODE)
        self.enable = Setting(1)
        self.rtx_timeout = Setting(RESET_RTX_TIMEOUT)
        self.rtx_prescale = Setting(RESET_RTX_PRESCALE)
        self.queue_enable = [Setting(1) for _ in range(NUM_QUEUES)]
        self.counts = {name: [] for name in REG_COUNTERS.values()}
        self.ring_pending = {}
        self.messages = []
        self.activity = []
        self.notes = []

    # ----------------------------------------------------------------------
    # Reporting
    # ----------------------------------------------------------------------

    def expect(self, name, condition, cycle, text):
        check = self.checks[name]
        check.events += 1
        if not condition:
            check.failures.append(f"cycle {cycle}: {text}")
        return condition

    def count(self, name, cycle):
        self.counts[name].append(cycle)

    # ----------------------------------------------------------------------
    # Work requests
    # ----------------------------------------------------------------------

    def work_request(self, cycle, value):
        request = decode_wr(value)
        self.count("wr", cycle)
        if request["malformed"]:
            statuses = {STATUS_MALFORMED}
        else:
            statuses = set()
            for enabled in self.queue_enable[request["queue"]].allowed(cycle):
                statuses.add(STATUS_OK if enabled else STATUS_DISABLED)
        message = Message(cycle, request, statuses, sorted(self.mtu.allowed(cycle)))

        # Conditions of the latency limit: queue empty, an open flow, no ring change
        flows = self.flows[message.peer * FLOWS_PER_PEER:(message.peer + 1) * FLOWS_PER_PEER]
        open_flow = any(flow.enable.allowed(cycle) == {1}
                        and flow.span() < min(min(flow.credit.allowed(cycle)), WINDOW)
                        for flow in flows)
        message.uncontended = (not self.unsent[message.queue] and open_flow
                               and self.enable.allowed(cycle) == {1}
                               and len(self.mtu.allowed(cycle)) == 1
                               and len(statuses) == 1)

        self.queues[message.queue].append(message)
        if STATUS_OK in statuses:
            self.unsent[message.queue].append(message)
        self.messages.append(message)
        self.activity.append((cycle, "WR", message))

    # ----------------------------------------------------------------------
    # Descriptors
    # ----------------------------------------------------------------------

    def descriptor(self, cycle, value):
        desc = decode_desc(value)
        self.expect("record format", desc["reserved"] == 0, cycle,
                    f"descriptor bits 127:83 not zero ({value:032x})")
        if desc["retransmit"]:
            self.count("desc_rtx", cycle)
            self.retransmit(cycle, desc)
        else:
            self.count("desc_new", cycle)
            self.new_descriptor(cycle, desc)
        self.activity.append((cycle, "DESC", desc))


    def new_descriptor(self, cycle, desc):
        queue = desc["queue"]
        flow = self.flows[desc["flow"]]

        # Message of the packet: the oldest message of the queue with packets left
        pending = self.unsent[queue]
        if not self.expect("message order on a queue", len(pending) > 0, cycle,
                           f"new descriptor for queue {queue} with no message waiting"):
            return
        message = pending[0]

        # Requests that may have been taken as DISABLED send nothing
        while (len(pending) > 1 and desc["cookie"] != message.cookie
               and message.next_index == 0 and STATUS_DISABLED in message.statuses):
            message.statuses.discard(STATUS_OK)
            pending.popleft()
            message = pending[0]

        self.expect("message order on a queue", desc["cookie"] == message.cookie, cycle,
                    f"queue {queue}: descriptor cookie {desc['cookie']:#06x}, "
                    f"the waiting message has cookie {message.cookie:#06x}")
        self.expect("message order on a queue", desc["flow"] >> 2 == message.peer, cycle,
                    f"queue {queue}: flow {desc['flow']} is not a flow of peer {message.peer}")
        self.expect("message order on a queue", cycle > message.cycle, cycle,
                    "descriptor before its work request")

        # Status resolves to OK once a packet is sent
        if STATUS_OK not in message.statuses:
            self.expect("completion status", False, cycle,
                        f"queue {queue}: packet sent for a message that cannot complete OK")
        message.statuses = {STATUS_OK}

        # Packet count, index and flags
        if message.mtu_code is None:
            self.expect("packet count", desc["mtu"] in message.mtu_codes, cycle,
                        f"queue {queue}: MTU code {desc['mtu']}, allowed {message.mtu_codes}")
            message.mtu_code = desc["mtu"]
            message.packets = packet_count(message.length, message.mtu_code)
        else:
            self.expect("packet count", desc["mtu"] == message.mtu_code, cycle,
                        f"queue {queue}: MTU code changed within a message")
        index = desc["index"]
        self.expect("packet index and flags", index == message.next_index, cycle,
                    f"queue {queue} cookie {message.cookie:#06x}: index {index}, "
                    f"expected {message.next_index}")
        self.expect("packet index and flags", desc["first"] == (index == 0), cycle,
                    f"queue {queue}: FIRST {desc['first']} at index {index}")
        is_last = index == message.packets - 1
        self.expect("packet index and flags", desc["last"] == is_last, cycle,
                    f"queue {queue}: LAST {desc['last']} at index {index} of {message.packets}")
        self.expect("packet count", index < message.packets, cycle,
                    f"queue {queue}: index {index} beyond {message.packets} packets "
                    f"(length {message.length}, MTU code {message.mtu_code})")
        chunk = index // CHUNK_PACKETS
        tag = message.chunk_tags.setdefault(chunk, desc["tag"])
        self.expect("packet index and flags", tag == desc["tag"], cycle,
                    f"queue {queue}: tag {desc['tag']} changed within chunk {chunk}")
        if message.first_desc_cycle is None:
            message.first_desc_cycle = cycle
            message.first_desc = desc
        message.next_index = index + 1
        if is_last or index + 1 >= message.packets:
            pending.popleft()

        # Flow order and window
        self.expect("psn order", desc["psn"] == flow.next_psn, cycle,
                    f"flow {desc['flow']}: PSN {desc['psn']}, expected {flow.next_psn}")
        psn = desc["psn"]
        flow.next_psn = (psn + 1) % PSN_MOD
        limit = min(max(self.recent(flow.credit, cycle)), WINDOW)
        self.expect("span limit", flow.span() <= limit, cycle,
                    f"flow {desc['flow']}: span {flow.span()} above min(credit, 32) = {limit}")
        self.expect("span limit", 1 in self.recent(flow.enable, cycle)
                    and 1 in self.recent(self.enable, cycle), cycle,
                    f"flow {desc['flow']}: new descriptor while the flow or the engine is disabled")
        flow.packets[psn] = (message, desc)
        flow.retired.pop(psn, None)
        message.sent.append((desc["flow"], psn))

    def recent(self, setting, cycle):
        values = set()
        for moment in (cycle - self.ACK_LAG, cycle):
            values |= setting.allowed(moment)
        for start, settle, value in setting.changes[1:]:
            if cycle - self.ACK_LAG <= start <= cycle:
                values.add(value)
        return values

    def retransmit(self, cycle, desc):
        flow = self.flows[desc["flow"]]
        psn = desc["psn"]
        name = f"flow {desc['flow']} PSN {psn}"
        if not self.expect("retransmit", psn in flow.packets, cycle,
                           f"retransmit of {name}, which was never sent"):
            return
        message, original = flow.packets[psn]
        same = all(original[key] == desc[key] for key in
                   ("queue", "cookie", "index", "first", "last", "mtu", "tag"))
        self.expect("retransmit", same, cycle, f"retransmit of {name} changes its fields")
        retired = flow.retired.get(psn)
        self.expect("retransmit", retired is None or cycle - retired <= RETRANSMIT_AFTER_ACK_LIMIT,
                    cycle, f"retransmit of {name}, acknowledged at cycle {retired}")

        # One retransmission per timeout period
        previous = flow.last_rtx.get(psn)
        if previous is not None:
            ticks = max(1, min(self.rtx_timeout.allowed(cycle)))
            tick = max(15, min(self.rtx_prescale.allowed(cycle))) + 1
            period = ticks * tick - SCAN_DELAY
            self.expect("retransmit", cycle - previous >= period, cycle,
                        f"{name} retransmitted {cycle - previous} cycles after the last "
                        f"retransmission, below one timeout period")
        flow.last_rtx[psn] = cycle

    # ----------------------------------------------------------------------
    # Acks
    # ----------------------------------------------------------------------

    def ack(self, cycle, value):
        ack = decode_ack(value)
        flow = self.flows[ack["flow"]]
        self.activity.append((cycle, "ACK", ack))
        if ack["malformed"]:
            self.count("ack_drop", cycle)
            return
        distance = (ack["cum"] - flow.oldest) % PSN_MOD
        span = flow.span()
        if distance > span:
            self.count("ack_drop", cycle)
            return
        self.count("ack", cycle)

        if ack["credit_valid"]:
            credit = min(ack["credit"], WINDOW)
            flow.credit.change(credit, cycle, cycle + self.ACK_LAG)

        for offset in range(distance):
            self.retire(flow, (flow.oldest + offset) % PSN_MOD, cycle)

        for bit in range(32):
            if (ack["sack"] >> bit) & 1 and distance + 1 + bit < span:
                self.retire(flow, (ack["cum"] + 1 + bit) % PSN_MOD, cycle)
        for offset in range(distance):
            psn = (flow.oldest + offset) % PSN_MOD
            flow.last_rtx.pop(psn, None)
        flow.oldest = ack["cum"]

    def retire(self, flow, psn, cycle):
        if psn in flow.retired or psn not in flow.packets:
            return
        flow.retired[psn] = cycle

    # ----------------------------------------------------------------------
    # Completions
    # ----------------------------------------------------------------------

    def completion(self, cycle, value):
        cpl = decode_cpl(value)
        self.count("cpl", cycle)
        queue = cpl["queue"]
        self.expect("record format", cpl["reserved"] == 0, cycle,
                    f"completion reserved bits not zero ({value:016x})")
        if not self.expect("completion order", len(self.queues[queue]) > 0, cycle,
                           f"completion on queue {queue} with no request outstanding"):
            return
        message = self.queues[queue].popleft()
        self.expect("completion order", cpl["cookie"] == message.cookie, cycle,
                    f"queue {queue}: completion cookie {cpl['cookie']:#06x}, the oldest request "
                    f"(cycle {message.cycle}) has cookie {message.cookie:#06x}")
        status = cpl["status"]
        self.expect("completion status", status in message.statuses, cycle,
                    f"queue {queue} cookie {message.cookie:#06x}: status "
                    f"{STATUS_NAMES.get(status, status)}, expected "
                    f"{' or '.join(STATUS_NAMES[s] for s in sorted(message.statuses))}")
        if status == STATUS_OK:
            counts = message.possible_counts()
            sent = message.next_index
            self.expect("completion status", sent in counts, cycle,
                        f"queue {queue} cookie {message.cookie:#06x}: completed OK after "
                        f"{sent} of {sorted(counts)} packets were sent")
            unretired = []
            for flow_number, psn in message.sent:
                retired = self.flows[flow_number].retired.get(psn)
                if retired is None or retired >= cycle:
                    unretired.append(f"flow {flow_number} PSN {psn}")
            self.expect("completion status", not unretired, cycle,
                        f"queue {queue} cookie {message.cookie:#06x}: completed OK before "
                        f"{', '.join(unretired[:4])} {'...' if len(unretired) > 4 else ''}"
                        f"was acknowledged")
        elif message in self.unsent[queue]:
            self.unsent[queue].remove(message)
        message.completed = True
        self.activity.append((cycle, "CPL", cpl))

    # ----------------------------------------------------------------------
    # Register ring
    # ----------------------------------------------------------------------

    def ring_in(self, cycle, value):
        frame = decode_frame(value)
        if frame["kind"] == 1:
            key = (frame["node"], frame["tag"], frame["address"])
            self.ring_pending[key] = (cycle, frame)

    def ring_out(self, cycle, value):
        frame = decode_frame(value)
        if frame["kind"] != 2:
            return
        key = (frame["node"], frame["tag"], frame["address"])
        if key not in self.ring_pending:
            return
        start, request = self.ring_pending.pop(key)
        if frame["op"] != 0:
            return
        self.activity.append((start, "RING", request))
        address = request["address"]
        if request["op"] == 1:
            self.ring_write(address, request["data"], start, cycle)
        elif address in REG_COUNTERS:
            self.counter_read(REG_COUNTERS[address], frame["data"], start, cycle)

    def ring_write(self, address, data, start, settle):
        if address == REG_CONTROL:
            self.enable.change(data & 1, start, settle)
            self.mtu.change(min(field(data, 4, 3), 4), start, settle)
        elif address == REG_RTX_TIMEOUT:
            self.rtx_timeout.change(field(data, 0, 5), start, settle)
        elif address == REG_RTX_PRESCALE:
            self.rtx_prescale.change(field(data, 0, 16), start, settle)
        elif REG_FLOW_CONFIG <= address < REG_FLOW_CONFIG + NUM_FLOWS:
            flow = self.flows[address - REG_FLOW_CONFIG]
            flow.credit.change(min(field(data, 0, 6), WINDOW), start, settle)
            flow.enable.change(field(data, 8, 1), start, settle)
        elif REG_QC <= address < REG_QC + 2 * NUM_QUEUES and (address - REG_QC) % 2 == 0:
            queue = (address - REG_QC) // 2
            self.queue_enable[queue].change(data & 1, start, settle)

    def counter_read(self, name, value, start, end):
        # Counters of work requests and descriptors count at the port. Acks
        # and completions may be counted inside the engine up to ACK_LAG
        # cycles after or before their transfer.
        lag = self.ACK_LAG if name in ("ack", "ack_drop") else 0
        low = sum(1 for cycle in self.counts[name] if cycle < start - lag)
        high = sum(1 for cycle in self.counts[name] if cycle <= end)
        check = "ack outcome" if name.startswith("ack") else "record format"
        self.expect(check, low <= value <= high, end,
                    f"counter {name} read {value}, expected {low} to {high}")

    # ----------------------------------------------------------------------
    # Send latency, decided after the whole trace is read
    # ----------------------------------------------------------------------

    def latency(self):
        for message in self.messages:
            if message.statuses != {STATUS_OK} or not message.uncontended:
                continue
            start = message.cycle
            others = [entry for entry in self.activity
                      if start - LATENCY_LIMIT - 1 <= entry[0] <= start + LATENCY_LIMIT
                      and entry[2] is not message
                      and not (entry[1] == "DESC" and entry[2]["queue"] == message.queue
                               and entry[2]["cookie"] == message.cookie)]
            if others:
                continue
            if message.first_desc_cycle is None:
                self.expect("send latency", False, start,
                            f"queue {message.queue}: uncontended request sent nothing within "
                            f"{LATENCY_LIMIT} cycles")
            else:
                delay = message.first_desc_cycle - start
                self.expect("send latency", delay <= LATENCY_LIMIT, start,
                            f"queue {message.queue}: first descriptor {delay} cycles after "
                            f"the request, limit {LATENCY_LIMIT}")


# --------------------------------------------------------------------------
# PMM bank demand with flows in step from reset
# --------------------------------------------------------------------------

def plan_bank(psn, flow, peer):
    return (psn + flow) % 4


def candidate_bank(psn, flow, peer):
    return (psn + flow + peer) % 4


def bank_demand(bank_function, workload, cycles=4096, round_trip=32, windows=(64, 256), seed=1):
    """One descriptor per cycle. A slot update reads the packet's bank and
    writes it two cycles later, and the packet's ack, round_trip cycles after
    the descriptor, retires it with one more read. Returns per bank the worst
    demand over any window of each length (accesses per cycle) and the peak
    backlog of a bank that serves one access per cycle."""
    generator = random.Random(seed)
    span = [0] * NUM_FLOWS
    next_psn = [0] * NUM_FLOWS
    accesses = [[0] * (cycles + round_trip + 3) for _ in range(4)]
    acks = {}
    queue_pointer = 0

    for cycle in range(cycles):
        for flow in acks.pop(cycle, []):
            span[flow] -= 1

        if workload == "full_load":
            peer = generator.randrange(NUM_PEERS)
        else:
            peer = queue_pointer % NUM_PEERS
            queue_pointer = (queue_pointer + 1) % NUM_QUEUES

        flows = range(peer * FLOWS_PER_PEER, (peer + 1) * FLOWS_PER_PEER)
        flow = min(flows, key=lambda number: (span[number], number))
        if span[flow] >= WINDOW:
            continue
        psn = next_psn[flow]
        next_psn[flow] += 1
        span[flow] += 1
        bank = bank_function(psn, flow % FLOWS_PER_PEER, peer)
        accesses[bank][cycle] += 1
        accesses[bank][cycle + 2] += 1
        accesses[bank][cycle + round_trip] += 1
        acks.setdefault(cycle + round_trip, []).append(flow)

    worst = {window: [] for window in windows}
    backlog = []
    for bank in range(4):
        series = accesses[bank][:cycles]
        for window in windows:
            total = sum(series[:window])
            peak = total
            for cycle in range(window, cycles):
                total += series[cycle] - series[cycle - window]
                peak = max(peak, total)
            worst[window].append(peak / window)
        waiting = 0
        most = 0
        for demand in series:
            waiting = max(0, waiting + demand - 1)
            most = max(most, waiting)
        backlog.append(most)
    return worst, backlog


def bank_throughput(bank_function, workload, cycles=4096, round_trip=32, depth=16, seed=1):
    """Descriptors per 1,000 cycles when each bank has a request queue of the
    given depth and serves one access per cycle. A descriptor whose slot
    update does not fit in its bank's queue waits a cycle."""
    generator = random.Random(seed)
    span = [0] * NUM_FLOWS
    next_psn = [0] * NUM_FLOWS
    backlog = [0] * 4
    arrivals = {}
    acks = {}
    queue_pointer = 0
    peer = None
    sent = 0

    for cycle in range(cycles):
        for flow in acks.pop(cycle, []):
            span[flow] -= 1
        for bank in arrivals.pop(cycle, []):
            backlog[bank] += 1

        if peer is None:
            if workload == "full_load":
                peer = generator.randrange(NUM_PEERS)
            else:
                peer = queue_pointer % NUM_PEERS
                queue_pointer = (queue_pointer + 1) % NUM_QUEUES

        flows = range(peer * FLOWS_PER_PEER, (peer + 1) * FLOWS_PER_PEER)
        flow = min(flows, key=lambda number: (span[number], number))
        psn = next_psn[flow]
        bank = bank_function(psn, flow % FLOWS_PER_PEER, peer)
        if span[flow] < WINDOW and backlog[bank] + 1 <= depth:
            next_psn[flow] += 1
            span[flow] += 1
            backlog[bank] += 1
            arrivals.setdefault(cycle + 2, []).append(bank)
            arrivals.setdefault(cycle + round_trip, []).append(bank)
            acks.setdefault(cycle + round_trip, []).append(flow)
            sent += 1
            peer = None

        for bank in range(4):
            backlog[bank] = max(0, backlog[bank] - 1)

    return sent * 1000 // cycles


def bank_study():
    rows = []
    for workload in ("full_load", "round_robin"):
        for name, function in (("plan", plan_bank), ("candidate", candidate_bank)):
            worst, backlog = bank_demand(function, workload)
            rate = bank_throughput(function, workload)
            rows.append((workload, name, worst, backlog, rate))
    return rows


def main():
    print("PMM bank demand over the first 4,096 cycles, flows in step from reset")
    print("slot update: read and write of one bank; ack 32 cycles later: one retire read")
    print("throughput: bank queues of 16 accesses, a descriptor waits while its bank's queue is full")
    print()
    print(f"{'workload':12s} {'function':10s} {'worst 64-cycle window, per bank':32s} "
          f"{'peak backlog':13s} desc per kcycle")
    verdicts = {}
    for workload, name, worst, backlog, rate in bank_study():
        short = " ".join(f"{value:4.2f}" for value in worst[64])
        print(f"{workload:12s} {name:10s} {short:32s} {max(backlog):<13d} {rate}")
        holds = rate >= 995
        verdicts.setdefault(workload, []).append(f"{name} {'holds' if holds else 'fails'}")
    print()
    for workload, text in verdicts.items():
        print(f"{workload}: {', '.join(text)} (one descriptor per cycle: at least 995 per kcycle)")


if __name__ == "__main__":
    main()
