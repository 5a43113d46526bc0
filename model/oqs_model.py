#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

NUM_PORTS = 16
NUM_PARTITIONS = 4
PORTS_PER_PARTITION = 4
FRAME_SLOTS = 17
MANAGEMENT_SLOT = 16
FLOW_ENTRIES = 1024
NUM_CLASSES = 4
GUARD = 192
DRAIN_IDLE = 64

# gr_hold is not modelled, so a case must keep each port's link traffic light (no
# sustained incast while the port dequeues). a rough estimate of every
# pending-link fifo warns well below the hold level.
HOLD_LEVEL = 12
BACKLOG_WARNING = 8

# the last copy's E4 decision frees the entry, fr_valid is registered at E5, the
# top registers it again at E6, and occ and tot change at E7. the cases are built
# so that their results hold for any delay from 1 to 8.
FREE_DELAY = 3

LONGEST_PACKET = 24
CREDIT_LIMIT_MASK = 0xFFF

VISIBLE_AFTER = 4
GRANT_TO_DECISION = 2
DECISION_TO_SAMPLE = 4

# an express port granted this many edges or more after it became express
# misses 12 cycles anyway, so it ranks behind every one that can still meet them
OVERDUE_AFTER = 6

ADDR_ID = 0x0000
ADDR_PARAM = 0x0004
ADDR_CTRL = 0x0008
ADDR_STATUS = 0x000C
ADDR_THRESH = 0x0100
ADDR_QUANTUM = 0x0140
ADDR_CREDIT = 0x0180
ADDR_CNT_IN = 0x0200
ADDR_CNT_OUT = 0x0204
ADDR_DROP_MISS = 0x0208
ADDR_DROP_FULL = 0x020C
ADDR_OCC = 0x0240
ADDR_FLOW = 0x1000

ID_VALUE = 0x4F515301
COUNTER_ADDRESSES = [ADDR_CNT_IN, ADDR_CNT_OUT, ADDR_DROP_MISS, ADDR_DROP_FULL]
OCC_ADDRESSES = [ADDR_OCC + 4 * p for p in range(NUM_PARTITIONS)]


class StimulusError(Exception):
    pass


class Stimulus:
    def __init__(self):
        self.writes = []
        self.cells = {}
        self.credits = {}
        self.last_cycle = None


def parse_stimulus(lines, name="stimulus"):
    stim = Stimulus()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        where = "%s:%d" % (name, number)
        try:
            kind = fields[0]
            if stim.last_cycle is not None:
                raise StimulusError("%s: line after the R line" % where)
            if kind == "W" and len(fields) == 3:
                if stim.cells or stim.credits:
                    raise StimulusError("%s: W line after traffic" % where)
                stim.writes.append((int(fields[1], 16), int(fields[2], 16)))
            elif kind == "I" and len(fields) == 4:
                cycle = int(fields[1], 10)
                if cycle < 0 or cycle in stim.cells:
                    raise StimulusError("%s: bad or repeated cycle %d" % (where, cycle))
                stim.cells[cycle] = (int(fields[2], 16), int(fields[3], 16))
            elif kind == "C" and len(fields) == 3:
                cycle = int(fields[1], 10)
                if cycle < 0 or cycle in stim.credits:
                    raise StimulusError("%s: bad or repeated cycle %d" % (where, cycle))
                stim.credits[cycle] = int(fields[2], 16) & 0xFFFF
            elif kind == "R" and len(fields) == 2:
                stim.last_cycle = int(fields[1], 10)
            else:
                raise StimulusError("%s: cannot read '%s'" % (where, line))
        except ValueError:
            raise StimulusError("%s: bad number in '%s'" % (where, line))
    if stim.last_cycle is None:
        raise StimulusError("%s: no R line" % name)
    latest = max(list(stim.cells) + list(stim.credits) + [0])
    if latest > stim.last_cycle:
        raise StimulusError("%s: traffic in cycle %d after R %d" % (name, latest, stim.last_cycle))
    return stim


class Entry:
    def __init__(self, copies, traffic_class):
        self.copies = copies
        self.traffic_class = traffic_class


class Copy:
    def __init__(self, accepted, length, tag, word, partition, entry):
        self.accepted = accepted
        self.length = length
        self.tag = tag
        self.word = word
        self.partition = partition
        self.entry = entry


class Packet:
    def __init__(self, bitmap, traffic_class, missed):
        self.bitmap = bitmap
        self.traffic_class = traffic_class
        self.missed = missed


def minimum_mac_room(num_classes):
    return FRAME_SLOTS * num_classes * (LONGEST_PACKET - 1) + 1


class Scheduler:
    def __init__(self, num_classes):
        self.pointer = 0
        self.deficit = [0] * num_classes


def partition_of(port):
    return port // PORTS_PER_PARTITION


def partition_mask(partition):
    return 0xF << (PORTS_PER_PARTITION * partition)


class Core:
    def __init__(self, num_classes=NUM_CLASSES, free_delay=FREE_DELAY):
        if not 4 <= num_classes <= 8:
            raise ValueError("NUM_CLASSES must be 4 to 8")
        self.num_classes = num_classes
        self.free_delay = free_delay
        self.warnings = []

        # registers keep all eight classes whatever the class count
        self.ctrl = 0x3
        self.thresh = [0x01000100] * 8
        self.quantum = [0x40] * 8
        self.credit_limit = [minimum_mac_room(num_classes)] * NUM_PORTS
        self.flow = [0] * FLOW_ENTRIES
        self.cnt_in = 0
        self.cnt_out = 0
        self.drop_miss = 0
        self.drop_full = 0

        # admission
        self.occ = [[0] * num_classes for _ in range(NUM_PARTITIONS)]
        self.tot = [0] * NUM_PARTITIONS
        self.open_packet = [None] * FRAME_SLOTS
        self.frees = {}

        # queues and schedulers
        self.queues = [[deque() for _ in range(num_classes)] for _ in range(NUM_PORTS)]
        self.schedulers = [Scheduler(num_classes) for _ in range(NUM_PORTS)]

        # egress arbiter
        self.pending = [0] * NUM_PORTS
        self.outstanding = [0] * NUM_PORTS
        self.last_grant = [None] * NUM_PORTS
        self.last_granted_port = NUM_PORTS - 1
        self.express_order = []
        self.express_since = {}
        self.new_express = []
        self.lead_class = {}
        self.new_leads = {}
        self.decisions = {}

        # pending-link estimate
        self.link_writes = {}
        self.link_reads = {}
        self.link_backlog = [0] * NUM_PORTS
        self.max_link_backlog = [0] * NUM_PORTS

        self.accepted = None
        self.sent = []

    def warn(self, text):
        self.warnings.append(text)

    # register access

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 0x3
        elif ADDR_THRESH <= address < ADDR_THRESH + 32:
            self.thresh[(address - ADDR_THRESH) // 4] = data & 0x01FF01FF
        elif ADDR_QUANTUM <= address < ADDR_QUANTUM + 32:
            self.quantum[(address - ADDR_QUANTUM) // 4] = data & 0xFFF
        elif ADDR_CREDIT <= address < ADDR_CREDIT + 4 * NUM_PORTS:
            self.credit_limit[(address - ADDR_CREDIT) // 4] = data & CREDIT_LIMIT_MASK
        elif ADDR_FLOW <= address < ADDR_FLOW + 4 * FLOW_ENTRIES:
            self.flow[(address - ADDR_FLOW) // 4] = data

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_PARAM:
            return (NUM_PARTITIONS << 16) | (NUM_PORTS << 8) | self.num_classes
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return 1
        if ADDR_THRESH <= address < ADDR_THRESH + 32:
            return self.thresh[(address - ADDR_THRESH) // 4]
        if ADDR_QUANTUM <= address < ADDR_QUANTUM + 32:
            return self.quantum[(address - ADDR_QUANTUM) // 4]
        if ADDR_CREDIT <= address < ADDR_CREDIT + 4 * NUM_PORTS:
            return self.credit_limit[(address - ADDR_CREDIT) // 4]
        if address == ADDR_CNT_IN:
            return self.cnt_in & 0xFFFFFFFF
        if address == ADDR_CNT_OUT:
            return self.cnt_out & 0xFFFFFFFF
        if address == ADDR_DROP_MISS:
            return self.drop_miss & 0xFFFFFFFF
        if address == ADDR_DROP_FULL:
            return self.drop_full & 0xFFFFFFFF
        if ADDR_OCC <= address < ADDR_OCC + 4 * NUM_PARTITIONS:
            return self.tot[(address - ADDR_OCC) // 4] & 0x1FF
        if ADDR_FLOW <= address < ADDR_FLOW + 4 * FLOW_ENTRIES:
            return self.flow[(address - ADDR_FLOW) // 4]
        return 0

    def egress_enabled(self):
        return (self.ctrl >> 1) & 1 == 1

    def effective_quantum(self, traffic_class):
        return max(self.quantum[traffic_class], 64)

    # admission

    def admit(self, edge, granted=None):
        if self.accepted is None:
            return
        accepted_edge, tag, word = self.accepted
        self.accepted = None
        source = accepted_edge % FRAME_SLOTS

        if source == MANAGEMENT_SLOT:
            length = ((tag >> 19) & 0x3F) + 1
            start = (tag >> 25) & 1
            end = (tag >> 26) & 1
        else:
            length = ((tag >> 10) & 0x3F) + 1
            start = (tag >> 16) & 1
            end = (tag >> 17) & 1

        if start:
            packet = self.open_by_start_cell(source, tag)
        else:
            packet = self.open_packet[source]
            if packet is not None and not packet.missed:
                for partition in range(NUM_PARTITIONS):
                    if packet.bitmap & partition_mask(partition) and self.tot[partition] > GUARD:
                        packet.bitmap &= ~partition_mask(partition)
        if end:
            self.open_packet[source] = None
        else:
            self.open_packet[source] = packet

        if packet is None:
            self.drop_full += 1
            return
        if packet.missed:
            self.drop_miss += 1
            return
        if packet.bitmap == 0:
            self.drop_full += 1
            return

        traffic_class = packet.traffic_class
        out_tag = (length - 1) | (start << 6) | (end << 7) | (source << 8) | (traffic_class << 13)
        for partition in range(NUM_PARTITIONS):
            local = (packet.bitmap >> (PORTS_PER_PARTITION * partition)) & 0xF
            if local == 0:
                continue
            entry = Entry(bin(local).count("1"), traffic_class)
            self.occ[partition][traffic_class] += 1
            self.tot[partition] += 1
            for index in range(PORTS_PER_PARTITION):
                if not (local >> index) & 1:
                    continue
                port = PORTS_PER_PARTITION * partition + index
                queue = self.queues[port][traffic_class]
                if queue:
                    self.link_writes.setdefault(edge + 2, set()).add(port)
                queue.append(Copy(accepted_edge, length, out_tag, word, partition, entry))
                # A copy for a port with nothing else pending is its lead cell, and
                # makes a ready port express. The counts already hold this edge's
                # grant and credits, as credit_ok does in the cycle after admission.
                if self.pending[port] - (1 if port == granted else 0) == 0:
                    self.new_leads[port] = (traffic_class, queue[-1])
                    if self.ready(port):
                        self.new_express.append(port)
                self.pending[port] += 1

    def open_by_start_cell(self, source, tag):
        if source == MANAGEMENT_SLOT:
            dest = tag & 0xFFFF
            traffic_class = (tag >> 16) & 0x7
            valid = True
        else:
            entry = self.flow[tag & 0x3FF]
            dest = entry & 0xFFFF
            traffic_class = (entry >> 16) & 0x7
            valid = (entry >> 31) & 1 == 1
        if not valid or traffic_class >= self.num_classes:
            return Packet(0, traffic_class, True)

        admit_limit = self.thresh[traffic_class] & 0x1FF
        bitmap = 0
        for partition in range(NUM_PARTITIONS):
            local = dest & partition_mask(partition)
            if local == 0:
                continue
            if self.occ[partition][traffic_class] < admit_limit and self.tot[partition] <= GUARD:
                bitmap |= local
        return Packet(bitmap, traffic_class, False)

    # egress arbiter

    def ready(self, port):
        return self.outstanding[port] < self.credit_limit[port] and self.egress_enabled()

    def eligible(self, port, edge):
        if self.pending[port] == 0 or not self.ready(port):
            return False
        last = self.last_grant[port]
        return last is None or last < edge - 2

    # timely express ports oldest first, then overdue ones oldest first, then
    # the plain round robin
    def arbitrate(self, edge):
        timely = [port for port in self.express_order if edge - self.express_since[port] < OVERDUE_AFTER]
        overdue = [port for port in self.express_order if port not in timely]
        for port in timely + overdue:
            if self.eligible(port, edge):
                return port
        for step in range(1, NUM_PORTS + 1):
            port = (self.last_granted_port + step) % NUM_PORTS
            if self.eligible(port, edge):
                return port
        return None

    # a pulse in cycle n changes the count at edge n, so the grant that it allows
    # is registered at edge n + 1 at the earliest.
    def update_outstanding(self, granted, credit_mask):
        for port in range(NUM_PORTS):
            grant = 1 if port == granted else 0
            credit = (credit_mask >> port) & 1
            if credit and self.outstanding[port] == 0:
                if grant:
                    self.warn("credit pulse with a zero count in the cycle of a grant to port %d" % port)
                credit = 0
            self.outstanding[port] += grant - credit

    # class scheduler

    def head_visible(self, port, traffic_class, edge):
        queue = self.queues[port][traffic_class]
        return bool(queue) and queue[0].accepted <= edge - VISIBLE_AFTER

    # a lead grant sees only the lead cell's class, and every other queue as empty
    def choose_class(self, port, edge, lead_class=None):
        def offered(traffic_class):
            return self.head_visible(port, traffic_class, edge) and lead_class in (None, traffic_class)

        scheduler = self.schedulers[port]
        current = scheduler.pointer
        queue = self.queues[port][current]
        if offered(current) and scheduler.deficit[current] >= queue[0].length:
            return current

        if not offered(current):
            scheduler.deficit[current] = 0
        for step in range(1, self.num_classes + 1):
            candidate = (current + step) % self.num_classes
            if offered(candidate):
                scheduler.pointer = candidate
                scheduler.deficit[candidate] += self.effective_quantum(candidate)
                return candidate
        raise RuntimeError("port %d granted with no cell queued at edge %d" % (port, edge))

    def decide(self, edge):
        port, lead = self.decisions.pop(edge, (None, None))
        if port is None:
            return
        served = self.choose_class(port, edge, lead[0] if lead else None)
        scheduler = self.schedulers[port]
        queue = self.queues[port][served]
        copy = queue.popleft()
        if lead and copy is not lead[1]:
            raise RuntimeError("port %d lead grant at edge %d found its cell behind another" % (port, edge))
        scheduler.deficit[served] -= copy.length
        if not self.head_visible(port, served, edge):
            scheduler.deficit[served] = 0
        if queue:
            self.link_reads.setdefault(edge + 1, set()).add(port)

        copy.entry.copies -= 1
        if copy.entry.copies == 0:
            self.frees.setdefault(edge + self.free_delay, []).append((copy.partition, copy.entry.traffic_class))

        self.cnt_out += 1
        self.sent.append((edge + DECISION_TO_SAMPLE, port, copy.tag, copy.word))

    def apply_frees(self, edge):
        for partition, traffic_class in self.frees.pop(edge, []):
            self.occ[partition][traffic_class] -= 1
            self.tot[partition] -= 1

    def track_link_backlog(self, edge):
        writes = self.link_writes.pop(edge, set())
        reads = self.link_reads.pop(edge, set())
        for port in range(NUM_PORTS):
            write = 1 if port in writes else 0
            if port in reads:
                self.link_backlog[port] += write
            elif self.link_backlog[port] > 0:
                self.link_backlog[port] += write - 1
            if self.link_backlog[port] > self.max_link_backlog[port]:
                self.max_link_backlog[port] = self.link_backlog[port]

    # one clock edge

    def step(self, edge, offer=None, credit_mask=0):
        ready = [self.ready(port) for port in range(NUM_PORTS)]
        granted = self.arbitrate(edge)
        self.update_outstanding(granted, credit_mask)
        self.admit(edge, granted)
        self.decide(edge)
        self.apply_frees(edge)
        self.track_link_backlog(edge)

        if granted is not None:
            self.pending[granted] -= 1
            self.last_grant[granted] = edge
            self.last_granted_port = granted
            self.decisions[edge + GRANT_TO_DECISION] = (granted, self.lead_class.pop(granted, None))

        # a port that was not ready for this grant leaves the express order and
        # its cell waits as a plain one
        self.express_order = [port for port in self.express_order if ready[port] and port != granted]
        self.express_order += self.new_express
        for port in self.new_express:
            self.express_since[port] = edge
        self.new_express = []
        self.lead_class.update(self.new_leads)
        self.new_leads = {}

        if offer is not None:
            self.cnt_in += 1
            self.accepted = (edge, offer[0], offer[1])

    def busy(self):
        if self.accepted is not None or self.decisions or self.frees:
            return True
        for port in range(NUM_PORTS):
            if self.pending[port] and self.outstanding[port] < self.credit_limit[port] and self.egress_enabled():
                return True
        return False

    def run(self, stim):
        for address, data in stim.writes:
            self.write(address, data)
        if self.ctrl & 1 == 0:
            raise StimulusError("CTRL.ING_EN is 0, so cycle 0 never comes")

        edge = 0
        while edge <= stim.last_cycle or self.busy():
            self.step(edge, stim.cells.get(edge), stim.credits.get(edge, 0))
            edge += 1

        stuck = sum(self.pending)
        if stuck:
            self.warn("%d cells still queued after draining" % stuck)
        for port in range(NUM_PORTS):
            if self.max_link_backlog[port] >= BACKLOG_WARNING:
                self.warn("port %d pending-link estimate reached %d (hold at %d)"
                          % (port, self.max_link_backlog[port], HOLD_LEVEL))
        previous = stim.last_cycle
        for cycle, _, _, _ in self.sent:
            if cycle > previous + DRAIN_IDLE:
                self.warn("no cell for %d cycles after cycle %d ends the drain early" % (DRAIN_IDLE, previous))
                break
            previous = max(previous, cycle)
        return self.sent


def register_checks(core, stim):
    addresses = []
    for address, _ in stim.writes:
        address &= 0xFFFC
        if address not in addresses:
            addresses.append(address)
    for address in COUNTER_ADDRESSES + OCC_ADDRESSES:
        if address not in addresses:
            addresses.append(address)
    return [(address, core.read(address)) for address in addresses]


def expected_lines(stim, num_classes=NUM_CLASSES, free_delay=FREE_DELAY, source="stimulus"):
    core = Core(num_classes, free_delay)
    sent = core.run(stim)
    lines = ["# generated by model/oqs_model.py from %s with NUM_CLASSES = %d" % (source, num_classes)]
    for cycle, port, tag, word in sent:
        lines.append("O %d %d %08x %08x" % (cycle, port, tag, word))
    for address, value in register_checks(core, stim):
        lines.append("K %04x %08x" % (address, value))
    return lines, core


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write NAME.expect from NAME.stim.")
    parser.add_argument("stim", help="case stimulus, NAME.stim")
    parser.add_argument("--stdout", action="store_true", help="print instead of writing NAME.expect")
    parser.add_argument("--classes", type=int, default=NUM_CLASSES, help="NUM_CLASSES (4 to 8)")
    parser.add_argument("--free-delay", type=int, default=FREE_DELAY,
                        help="edges from the last dequeue decision to the change of occ and tot")
    parser.add_argument("--strict", action="store_true", help="fail on any warning")
    args = parser.parse_args(argv)

    with open(args.stim) as handle:
        stim = parse_stimulus(handle.read().splitlines(), args.stim)
    lines, core = expected_lines(stim, args.classes, args.free_delay, os.path.basename(args.stim))

    for text in core.warnings:
        print("warning: %s" % text, file=sys.stderr)
    if args.strict and core.warnings:
        return 1

    text = "\n".join(lines) + "\n"
    if args.stdout:
        sys.stdout.write(text)
    else:
        base, _ = os.path.splitext(args.stim)
        with open(base + ".expect", "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
