import os
import random
import sys
import types
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oqs_model


def flow_entry(dest, traffic_class, valid=True):
    return (int(valid) << 31) | (traffic_class << 16) | dest


def port_tag(flow, length=64, start=1, end=1):
    return flow | ((length - 1) << 10) | (start << 16) | (end << 17)


def management_tag(dest, traffic_class, length=64, start=1, end=1):
    return dest | (traffic_class << 16) | ((length - 1) << 19) | (start << 25) | (end << 26)


def simulate(lines, free_delay=oqs_model.FREE_DELAY):
    stim = oqs_model.parse_stimulus(lines, "test")
    core = oqs_model.Core(free_delay=free_delay)
    sent = core.run(stim)
    return sent, core


def run_with_packet_mac(limit, packets=4):
    # one cell from each source every third frame stays below the port's one
    # cell in three cycles, so no cell is dropped while credits flow
    core = oqs_model.Core()
    for traffic_class in range(4):
        core.write(oqs_model.ADDR_FLOW + 4 * traffic_class, flow_entry(1, traffic_class))
    if limit is not None:
        core.write(oqs_model.ADDR_CREDIT, limit)
    offers = {}
    for source in range(16):
        for packet in range(packets):
            for index in range(24):
                cycle = oqs_model.FRAME_SLOTS * 3 * (24 * packet + index) + source
                tag = port_tag((source + packet) % 4, 64, int(index == 0), int(index == 23))
                offers[cycle] = (tag, (source << 16) | (packet << 8) | index)

    # reassembly by source and class; a start cell closes a cut packet
    open_cells = {}
    owed = 0
    done = 0
    seen = 0
    largest = 0
    for edge in range(max(offers) + 2000):
        while seen < len(core.sent) and core.sent[seen][0] < edge:
            _, _, tag, _ = core.sent[seen]
            seen += 1
            key = ((tag >> 8) & 0x1F, (tag >> 13) & 0x7)
            if tag & 0x40:
                owed += open_cells.pop(key, 0)
            open_cells[key] = open_cells.get(key, 0) + 1
            if tag & 0x80:
                owed += open_cells.pop(key)
                done += 1
        credit = 1 if owed else 0
        owed -= credit
        core.step(edge, offers.get(edge), credit)
        largest = max(largest, core.outstanding[0])
    return done, largest, core


class ExpressProbe(oqs_model.Core):
    # each express copy is kept with the bound that applies to it, or None,
    # and its rank among the copies of its cell. a unicast cell has 12. the
    # k-th express copy of a multicast cell admitted while no express port
    # waited has 8 + max(2, k - 1), and from the sixth copy on the search adds
    # the grants to ports that became express after the cell and went first
    def __init__(self):
        super().__init__()
        self.express_copies = {}
        self.waiting = {}
        self.admitted = {}
        self.express_grants = []

    def admit(self, edge, granted=None):
        word = self.accepted[2] if self.accepted else None
        queued = sum(self.pending)
        waiting = [port for port in self.express_order if port != granted and self.ready(port)]
        if word is not None:
            self.waiting[word] = waiting
            self.admitted[word] = edge
        super().admit(edge, granted)
        unicast = sum(self.pending) - queued == 1
        for rank, port in enumerate(self.new_express, 1):
            if unicast:
                bound = 12
            else:
                bound = None if waiting else 8 + max(2, rank - 1)
            self.express_copies[(word, port)] = (unicast, bound, rank)

    def step(self, edge, offer=None, credit_mask=0):
        express = [(port, self.express_since[port]) for port in self.express_order]
        super().step(edge, offer, credit_mask)
        self.express_grants += [(edge, since) for port, since in express if self.last_grant[port] == edge]


def oldest_express_first(core, edge):
    for port in core.express_order:
        if core.eligible(port, edge):
            return port
    for step in range(1, oqs_model.NUM_PORTS + 1):
        port = (core.last_granted_port + step) % oqs_model.NUM_PORTS
        if core.eligible(port, edge):
            return port
    return None


def round_robin_among_express(core, edge):
    order = [(core.last_granted_port + step) % oqs_model.NUM_PORTS for step in range(1, oqs_model.NUM_PORTS + 1)]
    for port in order:
        if port in core.express_order and core.eligible(port, edge):
            return port
    for port in order:
        if core.eligible(port, edge):
            return port
    return None


class NoLeads(dict):
    # a lead table that forgets every lead, for the search without the rule
    def update(self, other):
        pass


def search_express_latency(seed, trials, rule=None, cycles=120, classes=1, leads=True, multicast=True):
    # with one class every grant sends the oldest cell of its port
    rng = random.Random(seed)
    found = types.SimpleNamespace(unicast_cells=0, unicast_worst=0, multicast_copies=0, multicast_worst=0,
                                  multicast_bounded=0, first_five_worst=0, later_copies=0, later_passed=0,
                                  over_bound=None)
    for _ in range(trials):
        core = ExpressProbe()
        if rule is not None:
            core.arbitrate = types.MethodType(rule, core)
        if not leads:
            core.lead_class = NoLeads()
        for port in range(16):
            core.write(oqs_model.ADDR_FLOW + 4 * port, flow_entry(1 << port, 0))
            for traffic_class in range(1, classes):
                core.write(oqs_model.ADDR_FLOW + 4 * (32 + 4 * port + traffic_class), flow_entry(1 << port, traffic_class))
        destinations = [rng.randrange(1, 0x10000) for _ in range(4)]
        for index, dest in enumerate(destinations):
            core.write(oqs_model.ADDR_FLOW + 4 * (16 + index), flow_entry(dest, 0))

        load = rng.choice([0.3, 0.6, 0.9, 1.0])
        multicast_share = rng.choice([0, 0, 0.1, 0.3]) if multicast else 0
        busy_ports = rng.sample(range(16), rng.randrange(1, 17))
        offers = {}
        for cycle in range(cycles):
            if rng.random() > load:
                continue
            if rng.random() < multicast_share:
                index = rng.randrange(4)
                dest, flow = destinations[index], 16 + index
            else:
                port = rng.choice(busy_ports)
                traffic_class = rng.randrange(classes)
                dest, flow = 1 << port, (32 + 4 * port + traffic_class) if traffic_class else port
            tag = management_tag(dest, 0) if cycle % 17 == 16 else port_tag(flow)
            offers[cycle] = (tag, cycle)

        edge = 0
        while edge < cycles or core.busy():
            core.step(edge, offers.get(edge))
            edge += 1
        for cycle, port, _, word in core.sent:
            if (word, port) not in core.express_copies:
                continue
            unicast, bound, rank = core.express_copies[(word, port)]
            latency = cycle - word
            if unicast:
                found.unicast_cells += 1
                found.unicast_worst = max(found.unicast_worst, latency)
            else:
                found.multicast_copies += 1
                found.multicast_worst = max(found.multicast_worst, latency)
            if bound is None:
                continue
            if not unicast:
                found.multicast_bounded += 1
                if rank <= 5:
                    found.first_five_worst = max(found.first_five_worst, latency)
                else:
                    granted = cycle - oqs_model.DECISION_TO_SAMPLE - oqs_model.GRANT_TO_DECISION
                    admitted = core.admitted[word]
                    passed = sum(1 for grant, since in core.express_grants if since > admitted and grant < granted)
                    bound += passed
                    found.later_copies += 1
                    found.later_passed += int(passed > 0)
            if found.over_bound is None or latency - bound > found.over_bound:
                found.over_bound = latency - bound
    return found


def cycles_and_ports(sent):
    return [(cycle, port) for cycle, port, _, _ in sent]


def run_multicast_after_enable(delay):
    # ports 1 to 4 and 6 to 15 fill while CTRL.EGR_EN is 0, and a multicast to
    # ports 0 and 5 follows the enable. the mac returns each credit 3 cycles
    # after its cell
    core = oqs_model.Core()
    for port in range(1, 16):
        core.write(oqs_model.ADDR_FLOW + 4 * port, flow_entry(1 << port, 0))
    core.write(oqs_model.ADDR_FLOW + 4 * 49, flow_entry(0x0021, 1))
    core.write(oqs_model.ADDR_CTRL, 0x1)

    targets = [1, 2, 3, 4] + list(range(6, 16))
    offers = {}
    for index in range(640):
        cycle = oqs_model.FRAME_SLOTS * (index // 16) + index % 16
        offers[cycle] = (port_tag(targets[index % len(targets)]), index)
    enable = max(offers) + 5
    accepted = enable + delay
    if accepted % oqs_model.FRAME_SLOTS == oqs_model.MANAGEMENT_SLOT:
        accepted += 1
    offers[accepted] = (port_tag(49), accepted)

    credits = {}
    seen = 0
    for edge in range(accepted + 60):
        if edge == enable:
            core.write(oqs_model.ADDR_CTRL, 0x3)
        while seen < len(core.sent):
            cycle, port, _, _ = core.sent[seen]
            credits[cycle + 3] = credits.get(cycle + 3, 0) | (1 << port)
            seen += 1
        core.step(edge, offers.get(edge), credits.pop(edge, 0))
    latency = [(port, cycle - accepted) for cycle, port, _, word in core.sent if word == accepted]
    return latency, core


class Latency(unittest.TestCase):

    def test_idle_cell_takes_eight_cycles(self):
        sent, _ = simulate([
            "W 1000 80000200",
            "I 0 00030000 a5a5a5a5",
            "R 0",
        ])
        self.assertEqual(sent, [(8, 9, 0x00c0, 0xa5a5a5a5)])

    def test_management_cell_tag(self):
        sent, _ = simulate([
            "I 16 %08x 00000001" % management_tag(1 << 14, 3, 1),
            "R 16",
        ])
        self.assertEqual(sent, [(24, 14, 0x70c0, 1)])

    def test_multicast_copies_one_per_cycle(self):
        sent, _ = simulate([
            "W 1004 %08x" % flow_entry(0x8421, 1),
            "I 1 %08x 00000002" % port_tag(1),
            "R 1",
        ])
        self.assertEqual(cycles_and_ports(sent), [(9, 0), (10, 5), (11, 10), (12, 15)])

    def test_same_port_every_third_cycle(self):
        sent, _ = simulate([
            "W 1000 %08x" % flow_entry(1 << 4, 0),
            "I 0 %08x 00000000" % port_tag(0),
            "I 1 %08x 00000001" % port_tag(0),
            "I 2 %08x 00000002" % port_tag(0),
            "R 2",
        ])
        self.assertEqual(cycles_and_ports(sent), [(8, 4), (11, 4), (14, 4)])

    def test_class_not_visible_for_three_cycles(self):
        # the class-2 cell is accepted one cycle after the class-3 cell
        sent, _ = simulate([
            "W 1000 %08x" % flow_entry(1 << 8, 3),
            "W 1004 %08x" % flow_entry(1 << 8, 2),
            "I 0 %08x 00000003" % port_tag(0),
            "I 1 %08x 00000002" % port_tag(1),
            "R 1",
        ])
        self.assertEqual([(cycle, word) for cycle, _, _, word in sent], [(8, 3), (11, 2)])


class ExpressGrant(unittest.TestCase):

    def test_unicast_into_empty_queue_beats_fifteen_backlogged_ports(self):
        # a multicast to ports 1 to 15 in cycles 0 to 39 keeps them backlogged
        # for several hundred cycles, and port 0 gets single cells
        lines = ["W 1000 %08x" % flow_entry(0xFFFE, 0), "W 1004 %08x" % flow_entry(1, 1)]
        lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
        probes = {60: 8, 61: 10, 100: 8, 102: 9, 135: 8, 150: 8, 151: 10, 203: 8}
        for cycle in sorted(probes):
            tag = management_tag(1, 2) if cycle % 17 == 16 else port_tag(1)
            lines.append("I %d %08x %08x" % (cycle, tag, cycle))
        lines.append("R 210")
        sent, _ = simulate(lines)

        latency = {word: cycle - word for cycle, port, _, word in sent if port == 0}
        self.assertEqual(latency, probes)
        self.assertLessEqual(max(latency.values()), 12)
        busy = set(cycle for cycle, _, _, _ in sent)
        self.assertTrue(all(cycle in busy for cycle in range(60, 300)))
        last = {}
        for cycle, port, _, _ in sent:
            last[port] = cycle
        self.assertTrue(all(last[port] > 450 for port in range(1, 16)))

    def test_second_cell_in_queue_is_not_express(self):
        # the cell of cycle 62 finds the cell of cycle 61 still pending
        lines = ["W 1000 %08x" % flow_entry(0xFFFE, 0), "W 1004 %08x" % flow_entry(1, 1)]
        lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
        lines += ["I %d %08x %08x" % (cycle, port_tag(1), cycle) for cycle in (60, 61, 62)]
        lines.append("R 62")
        sent, _ = simulate(lines)
        latency = [cycle - word for cycle, port, _, word in sent if port == 0]
        self.assertEqual(latency[:2], [8, 10])
        self.assertGreater(latency[2], 12)

    def test_multicast_copy_makes_its_port_express(self):
        # with ports 1 to 15 backlogged, the copy for port 0 of a multicast to
        # ports 0 and 5 is express as a unicast would be, while the copy for
        # port 5 finds cells pending
        latency = []
        for dest in (0x21, 0x01):
            lines = ["W 1000 %08x" % flow_entry(0xFFFE, 0), "W 1004 %08x" % flow_entry(dest, 1)]
            lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
            lines += ["I 61 %08x 0000003d" % port_tag(1), "R 61"]
            sent, _ = simulate(lines)
            latency += [cycle - word for cycle, port, _, word in sent if port == 0]
        self.assertEqual(latency, [8, 8])

    def test_multicast_after_egress_enable_passes_the_backlog(self):
        # both copies are express and granted at E2 and E3 whatever the round
        # robin position. with copies that are never express, the first would
        # take up to 17 cycles and the second up to 22
        found = {}
        for delay in range(3, 21):
            found[delay], core = run_multicast_after_enable(delay)
            self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 0)
        self.assertLessEqual(max(cycles for latency in found.values() for _, cycles in latency), 12)
        self.assertEqual(found, {delay: [(0, 8), (5, 9)] for delay in range(3, 21)})

    def test_later_express_cells_wait_behind_an_older_one(self):
        # the second cell for port 15 waits out its spacing while a new express
        # cell arrives in every cycle for a port between the last grant and port
        # 15. round robin among express ports let all 14 pass (23 cycles), and
        # the age order lets none
        lines = ["W %04x %08x" % (0x1000 + 4 * port, flow_entry(1 << port, 0)) for port in range(16)]
        lines += ["I 0 %08x 00000000" % port_tag(15), "I 2 %08x 00000002" % port_tag(15)]
        for port in range(1, 15):
            cycle = port + 2
            tag = management_tag(1 << port, 0) if cycle % 17 == 16 else port_tag(port)
            lines.append("I %d %08x %08x" % (cycle, tag, cycle))
        lines.append("R 16")
        sent, _ = simulate(lines)
        self.assertEqual(cycles_and_ports(sent[:2]), [(8, 15), (11, 15)])
        self.assertEqual([cycle - word for cycle, _, _, word in sent], [8] + [9] * 15)
        self.assertEqual([port for _, port, _, _ in sent[2:]], list(range(1, 15)))

    def test_ports_waiting_for_credit_leave_the_express_order(self):
        # ports 1 to 12 may have one cell outstanding and the mac holds the
        # credits of their first cells, so their second cells wait as plain
        # cells. the credits return together at 40, and a cell for port 15 one
        # or two cycles later is express and granted ahead of all twelve (17 or
        # 18 cycles if they kept their places in the age order)
        found = {}
        for accepted in (41, 42):
            lines = ["W %04x %08x" % (0x1000 + 4 * port, flow_entry(1 << port, 0)) for port in range(16)]
            lines += ["W %04x 00000001" % (0x0180 + 4 * port) for port in range(1, 13)]
            lines += ["I %d %08x %08x" % (port, port_tag(port), port) for port in range(1, 13)]
            lines += ["I %d %08x %08x" % (18 + port, port_tag(port), 18 + port) for port in range(1, 13)]
            lines += ["C 40 1ffe", "I %d %08x %08x" % (accepted, port_tag(15), accepted), "R 60"]
            sent, _ = simulate(lines)
            found[accepted] = [cycle - word for cycle, port, _, word in sent if port == 15]
            self.assertEqual(sorted(port for _, port, _, word in sent if 18 < word < 40), list(range(1, 13)))
        self.assertEqual(found, {41: [8], 42: [8]})

    def test_ports_held_by_egress_enable_leave_the_express_order(self):
        # ports 1 and 0 are express and held by their spacing when CTRL.EGR_EN
        # falls at 6. they wait as plain ports from then on, so the cell for
        # port 3 admitted at 10, when EGR_EN is back, is granted first (9
        # cycles, behind port 1, if they kept their places)
        core = oqs_model.Core()
        for port in range(4):
            core.write(oqs_model.ADDR_FLOW + 4 * port, flow_entry(1 << port, 0))
        offers = {cycle: (port_tag(flow), cycle) for cycle, flow in enumerate((0, 0, 1, 1, 0))}
        offers[9] = (port_tag(3), 9)
        for edge in range(40):
            if edge == 6:
                core.write(oqs_model.ADDR_CTRL, 0x1)
                self.assertEqual(core.express_order, [1, 0])
            if edge == 10:
                core.write(oqs_model.ADDR_CTRL, 0x3)
                self.assertEqual(core.express_order, [])
            core.step(edge, offers.get(edge))
        self.assertEqual([(port, cycle - word) for cycle, port, _, word in core.sent if word > 2],
                         [(1, 13), (3, 8), (0, 14)])

    def test_credit_at_the_admission_edge_makes_the_port_ready(self):
        # port 6 may have one cell outstanding. the credit of the cell of 49
        # changes the count at 60, the edge at which the cell of 59 is admitted,
        # so port 6 is ready there and the cell is express (13 cycles behind the
        # backlog if readiness were taken before that edge)
        lines = ["W 1000 %08x" % flow_entry(0xFFBE, 0), "W 1004 %08x" % flow_entry(1 << 6, 0), "W 0198 00000001"]
        lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
        lines += ["I 49 %08x 00000031" % port_tag(1), "I 59 %08x 0000003b" % port_tag(1), "C 60 0040", "R 60"]
        sent, _ = simulate(lines)
        self.assertEqual([(word, cycle - word) for cycle, port, _, word in sent if port == 6], [(49, 8), (59, 8)])

    def test_copies_for_all_ports_meet_their_bound_in_port_order(self):
        # a cell for all 16 idle ports makes each of them express, and its k-th
        # copy has 8 + max(2, k - 1) cycles. on an idle core the copies leave
        # one a cycle from 8 on. with ports 0 and 1 granted at E0 and E1, the
        # copy for port 2 goes first, and those for ports 1 and 3 to 15 take
        # their bound
        bounds = [8 + max(2, rank - 1) for rank in range(1, 17)]
        lines = ["W 1000 %08x" % flow_entry(0xFFFF, 0), "I 0 %08x 00000000" % port_tag(0), "R 0"]
        sent, _ = simulate(lines)
        self.assertEqual(cycles_and_ports(sent), [(8 + port, port) for port in range(16)])
        self.assertTrue(all(cycle <= bound for (cycle, _), bound in zip(cycles_and_ports(sent), bounds)))

        lines = ["W %04x %08x" % (0x1000 + 4 * port, flow_entry(1 << port, 0)) for port in range(2)]
        lines += ["W 1008 %08x" % flow_entry(0xFFFF, 0)]
        lines += ["I %d %08x %08x" % (cycle, port_tag(flow), cycle) for cycle, flow in ((1, 0), (2, 1), (3, 2))]
        lines.append("R 3")
        sent, _ = simulate(lines)
        latency = {port: cycle - word for cycle, port, _, word in sent if word == 3}
        self.assertEqual([latency[port] for port in range(16)], [9, 10, 8] + bounds[3:])
        self.assertEqual(latency[1], bounds[1])
        self.assertTrue(all(latency[port] <= bounds[port] for port in range(16)))

    def test_unicast_passes_the_overdue_copies_of_a_broadcast(self):
        # the unicast cell is admitted at the edge of the grant to port 0 for
        # the first copy, so it makes port 0 express again and waits out the
        # spacing. at E0 + 7 the copies for ports 5 to 15 are overdue and it is
        # granted first (23 cycles behind all of them in age order). each of
        # those copies, the k-th, takes 8 + (k - 1) + 1 cycles
        lines = ["W 1004 %08x" % flow_entry(0xFFFF, 1), "W 1008 %08x" % flow_entry(1, 0)]
        lines += ["I 0 %08x 00000000" % port_tag(1), "I 1 %08x 00000001" % port_tag(2), "R 1"]
        sent, _ = simulate(lines)
        unicast = [cycle - word for cycle, port, _, word in sent if word == 1]
        copies = {port: cycle - word for cycle, port, _, word in sent if word == 0}
        self.assertEqual(unicast, [12])
        self.assertEqual([copies[port] for port in range(16)], [8 + port + int(port >= 5) for port in range(16)])

    def test_unicast_after_a_multicast_to_other_ports(self):
        # a cell for port 0 one to three cycles after a cell for 6, 10 or 15
        # other ports is younger than every copy, and goes first once they
        # have waited six edges
        found = {}
        for copies in (6, 10, 15):
            for delay in (1, 2, 3):
                lines = ["W 1004 %08x" % flow_entry(((1 << copies) - 1) << 1, 0), "W 1008 %08x" % flow_entry(1, 0)]
                lines += ["I 0 %08x 00000000" % port_tag(1), "I %d %08x %08x" % (delay, port_tag(2), delay), "R 3"]
                sent, _ = simulate(lines)
                found[(copies, delay)] = [cycle - word for cycle, port, _, word in sent if port == 0]
        self.assertLessEqual(max(cycles for latency in found.values() for cycles in latency), 12, found)
        self.assertEqual(found, {key: [13 - key[1]] for key in found})

    def test_unicast_behind_two_waiting_express_ports(self):
        # the second cells for ports 0 and 1 and the third for port 0 make their
        # ports express while the spacing holds them. the cell of 5 for port 3
        # finds ports 1 and 0 waiting, both are granted first, and it takes 10
        # cycles
        lines = ["W %04x %08x" % (0x1000 + 4 * port, flow_entry(1 << port, 0)) for port in range(4)]
        lines += ["I %d %08x %08x" % (cycle, port_tag(flow), cycle) for cycle, flow in enumerate((0, 0, 1, 1, 0, 3))]
        lines.append("R 5")
        core = ExpressProbe()
        sent = core.run(oqs_model.parse_stimulus(lines, "test"))
        self.assertEqual(core.waiting[5], [1, 0])
        self.assertEqual(core.express_copies[(5, 3)], (True, 12, 1))
        self.assertEqual([(port, cycle - word) for cycle, port, _, word in sent if word == 5], [(3, 10)])

    def test_random_search_finds_no_express_cell_above_twelve(self):
        found = search_express_latency(seed=1, trials=200, multicast=False)
        self.assertGreater(found.unicast_cells, 2000)
        self.assertLessEqual(found.unicast_worst, 12)
        self.assertEqual(found.unicast_worst, 10)

        # the same search does find the fault of round robin among express ports
        found = search_express_latency(seed=1, trials=200, multicast=False, rule=round_robin_among_express)
        self.assertGreater(found.unicast_worst, 12)

    def test_random_search_with_multicast_keeps_each_bound(self):
        found = search_express_latency(seed=1, trials=200)
        self.assertGreater(found.unicast_cells, 2000)
        self.assertGreater(found.multicast_bounded, 2000)
        self.assertLessEqual(found.unicast_worst, 12)
        self.assertLessEqual(found.first_five_worst, 12)
        self.assertEqual(found.over_bound, 0)
        self.assertGreater(found.later_passed, 100)

        # with age order alone, waiting copies of an earlier multicast cell hold
        # a unicast cell past 12 cycles
        found = search_express_latency(seed=1, trials=200, rule=oldest_express_first)
        self.assertGreater(found.unicast_worst, 12)
        self.assertGreater(found.over_bound, 0)

        found = search_express_latency(seed=1, trials=200, rule=round_robin_among_express)
        self.assertGreater(found.over_bound, 0)

    def test_random_search_in_four_classes(self):
        # port cells in four classes; without lead grants the search finds
        # express cells sent after a later class
        found = search_express_latency(seed=2, trials=200, classes=4)
        self.assertGreater(found.unicast_cells, 2000)
        self.assertLessEqual(found.unicast_worst, 12)
        self.assertLessEqual(found.over_bound, 0)
        found = search_express_latency(seed=2, trials=200, classes=4, leads=False)
        self.assertGreater(found.unicast_worst, 12)
        self.assertGreater(found.over_bound, 0)

    def test_express_grant_sends_the_express_cell_before_a_later_class(self):
        # port 0 is granted for the class-1 cell of 60 at 62, so the class-1
        # cell of 61 turns it express again and waits out the spacing. the
        # decision for its grant at 65 also sees the class-2 cell of 62, which
        # the scheduler, past class 1 with no deficit, would send first (the
        # cell of 61 then took 26 cycles). the express grant is a lead grant and
        # sends the cell of 61, and the cell of 62 waits behind 15 backlogged ports
        lines = [
            "W 1000 %08x" % flow_entry(0xFFFE, 0),
            "W 1004 %08x" % flow_entry(1, 1),
            "W 1008 %08x" % flow_entry(1, 2),
        ]
        lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
        lines += ["I %d %08x %08x" % (cycle, port_tag(flow), cycle) for cycle, flow in ((60, 1), (61, 1), (62, 2))]
        lines.append("R 62")
        sent, _ = simulate(lines)
        self.assertEqual([(word, cycle - word) for cycle, port, _, word in sent if port == 0],
                         [(60, 8), (61, 10), (62, 25)])

    def test_lead_grant_of_a_multicast_copy(self):
        # the same order with a multicast to ports 0 and 5 in place of the cell
        # of 61 and a credit limit of 1 on port 0. the grant at 62 leaves port 0
        # without credit, so the copy is not express and waits for the credit of
        # 70 and its round-robin turn. it is the lead cell of port 0, so that
        # grant sends it ahead of the class-2 cell of 62, which plain DWRR sends
        # first
        lines = [
            "W 1000 %08x" % flow_entry(0xFFFE, 0),
            "W 1004 %08x" % flow_entry(1, 1),
            "W 1008 %08x" % flow_entry(1, 2),
            "W 100c %08x" % flow_entry(0x21, 1),
            "W 0180 00000001",
        ]
        lines += ["I %d %08x 00000000" % (cycle, port_tag(0)) for cycle in range(40) if cycle % 17 != 16]
        lines += ["I %d %08x %08x" % (cycle, port_tag(flow), cycle) for cycle, flow in ((60, 1), (61, 3), (62, 2))]
        lines += ["C 70 0001", "C 90 0001", "R 90"]
        stim = oqs_model.parse_stimulus(lines, "test")
        core = ExpressProbe()
        sent = core.run(stim)
        self.assertEqual([word for _, port, _, word in sent if port == 0], [60, 61, 62])
        self.assertNotIn((61, 0), core.express_copies)
        self.assertGreater([cycle - word for cycle, port, _, word in sent if port == 0][1], 12)

        plain = oqs_model.Core()
        plain.lead_class = NoLeads()
        sent = plain.run(stim)
        self.assertEqual([word for _, port, _, word in sent if port == 0], [60, 62, 61])

    def test_lead_grant_takes_other_queues_as_empty(self):
        # class 1 holds a 64-byte deficit after the cell of 60, so plain DWRR
        # would stay there; the lead grant for the class-0 cell of 64 moves the
        # pointer to class 0, clears the deficit of class 1 and adds the quantum
        # of class 0
        core = oqs_model.Core()
        core.schedulers[0].pointer = 1
        core.schedulers[0].deficit[1] = 64
        core.queues[0][1].append(oqs_model.Copy(0, 64, 0, 1, 0, oqs_model.Entry(1, 1)))
        lead = oqs_model.Copy(1, 64, 0, 2, 0, oqs_model.Entry(1, 0))
        core.queues[0][0].append(lead)
        self.assertEqual(core.choose_class(0, 10, 0), 0)
        self.assertEqual(core.schedulers[0].pointer, 0)
        self.assertEqual(core.schedulers[0].deficit[:2], [64, 0])
        plain = oqs_model.Core()
        plain.schedulers[0].pointer = 1
        plain.schedulers[0].deficit[1] = 64
        plain.queues[0][1].append(oqs_model.Copy(0, 64, 0, 1, 0, oqs_model.Entry(1, 1)))
        plain.queues[0][0].append(lead)
        self.assertEqual(plain.choose_class(0, 10), 1)


class Credits(unittest.TestCase):

    def test_pulse_releases_next_grant(self):
        sent, core = simulate([
            "W 1000 %08x" % flow_entry(1 << 6, 0),
            "W 0198 00000001",
            "I 0 %08x 00000000" % port_tag(0),
            "I 1 %08x 00000001" % port_tag(0),
            "C 20 0040",
            "R 20",
        ])
        self.assertEqual(cycles_and_ports(sent), [(8, 6), (27, 6)])
        self.assertEqual(core.outstanding[6], 1)

    def test_pulse_on_zero_count_is_ignored(self):
        sent, core = simulate([
            "W 1000 %08x" % flow_entry(1 << 6, 0),
            "W 0198 00000001",
            "I 0 %08x 00000000" % port_tag(0),
            "C 10 0040",
            "C 12 0040",
            "I 17 %08x 00000001" % port_tag(0),
            "I 18 %08x 00000002" % port_tag(0),
            "C 40 0040",
            "R 40",
        ])
        self.assertEqual(cycles_and_ports(sent), [(8, 6), (25, 6), (47, 6)])

    def test_incast_with_credits_only_for_whole_packets_never_stops(self):
        # sixteen sources interleave 24-cell packets to port 0, each source
        # changing class from packet to packet, and the mac returns the credits
        # of a packet only when its end cell arrives
        done, largest, core = run_with_packet_mac(None)
        self.assertEqual(done, 64)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 0)
        self.assertEqual(sum(core.pending), 0)
        self.assertGreater(largest, 0xFF)
        self.assertLess(largest, oqs_model.minimum_mac_room(4))

        # the old eight-bit limit stops the port for good
        done, largest, core = run_with_packet_mac(0xFF)
        self.assertEqual(done, 0)
        self.assertEqual(largest, 0xFF)
        self.assertGreater(sum(core.pending), 0)


class Scheduler(unittest.TestCase):

    def test_worked_dwrr_order(self):
        # class 0 quantum 64, class 1 quantum 128, all cells queued before the
        # first credit: 0:a64 1:b64 1:c64 0:d20 0:e64 1:f10
        lines = [
            "W 1000 %08x" % flow_entry(1 << 5, 0),
            "W 1004 %08x" % flow_entry(1 << 5, 1),
            "W 1008 %08x" % flow_entry(1 << 5, 3),
            "W 0144 00000080",
            "W 0194 00000001",
            "I 0 %08x 000000ff" % port_tag(2),
            "I 1 %08x 0000000a" % port_tag(0, 64),
            "I 2 %08x 0000000b" % port_tag(1, 64),
            "I 3 %08x 0000000c" % port_tag(1, 64),
            "I 4 %08x 0000000d" % port_tag(0, 20),
            "I 5 %08x 0000000e" % port_tag(0, 64),
            "I 6 %08x 0000000f" % port_tag(1, 10),
        ]
        lines += ["C %d 0020" % (30 + 3 * index) for index in range(6)]
        lines.append("R 45")
        sent, _ = simulate(lines)
        # after the plug: 0 gets 64 and sends a; 1 gets 128 and sends b, c;
        # 0 gets 64 and sends d (44 left) but not e; 1 sends f and empties;
        # 0 gets 64 more (108) and sends e
        self.assertEqual([word for _, _, _, word in sent], [0xff, 0xa, 0xb, 0xc, 0xd, 0xf, 0xe])
        self.assertEqual(sent[1][0], 37)

    def test_small_quantum_counts_as_64(self):
        _, core = simulate(["W 0148 00000010", "W 014c 00000fff", "R 0"])
        self.assertEqual(core.effective_quantum(2), 64)
        self.assertEqual(core.effective_quantum(3), 0xFFF)


class Admission(unittest.TestCase):

    def test_drop_counters(self):
        sent, core = simulate([
            "W 1000 %08x" % flow_entry(1 << 2, 0),
            "W 1004 %08x" % flow_entry(1 << 2, 0, valid=False),
            "I 0 %08x 00000000" % port_tag(0, start=0, end=0),
            "I 1 %08x 00000001" % port_tag(1, start=1, end=0),
            "I 18 %08x 00000002" % port_tag(1, start=0, end=1),
            "I 35 %08x 00000003" % port_tag(0, start=0, end=1),
            "I 2 %08x 00000004" % port_tag(0),
            "R 35",
        ])
        self.assertEqual([word for _, _, _, word in sent], [4])
        self.assertEqual(core.read(oqs_model.ADDR_CNT_IN), 5)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_MISS), 2)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 2)

    def test_class_codes_from_four_up_are_missed(self):
        # source 0 sends a class-4 packet of two cells, sources 1 to 3 single
        # cells of classes 5 to 7, and the management source a class-5 packet
        # whose end cell names class 1, then classes 6, 7 and 4. the class-2
        # management packet after them is kept, and its end cell's class 7 is
        # ignored.
        lines = ["W %04x %08x" % (0x1000 + 4 * code, flow_entry(1 << 3, code)) for code in range(4, 8)]
        lines += [
            "I 0 %08x 00000000" % port_tag(4, start=1, end=0),
            "I 17 %08x 00000001" % port_tag(4, start=0, end=1),
            "I 1 %08x 00000002" % port_tag(5),
            "I 2 %08x 00000003" % port_tag(6),
            "I 3 %08x 00000004" % port_tag(7),
            "I 16 %08x 00000005" % management_tag(1 << 3, 5, start=1, end=0),
            "I 33 %08x 00000006" % management_tag(1 << 3, 1, start=0, end=1),
            "I 50 %08x 00000007" % management_tag(1 << 3, 6),
            "I 67 %08x 00000008" % management_tag(1 << 3, 7),
            "I 84 %08x 00000009" % management_tag(1 << 3, 4),
            "I 101 %08x 0000000a" % management_tag(1 << 3, 2, start=1, end=0),
            "I 118 %08x 0000000b" % management_tag(0, 7, start=0, end=1),
            "R 118",
        ]
        sent, core = simulate(lines)
        self.assertEqual(sent, [(109, 3, 0x507f, 0xa), (126, 3, 0x50bf, 0xb)])
        self.assertEqual(core.read(oqs_model.ADDR_CNT_IN), 12)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_MISS), 10)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 0)

        stim = oqs_model.parse_stimulus(lines, "test")
        core = oqs_model.Core(num_classes=8)
        self.assertEqual(len(core.run(stim)), 12)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_MISS), 0)

    def test_free_reaches_counts_three_edges_after_decision(self):
        # threshold 1: a is decided at 4, its report is registered at 5 and 6,
        # and the counts drop at 7. b and c are admitted at 6 and 7 and still
        # see a, d is admitted at 8 and does not
        sent, core = simulate([
            "W 1000 %08x" % flow_entry(1 << 2, 0),
            "W 0100 01000001",
            "I 0 %08x 0000000a" % port_tag(0),
            "I 5 %08x 0000000b" % port_tag(0),
            "I 6 %08x 0000000c" % port_tag(0),
            "I 7 %08x 0000000d" % port_tag(0),
            "R 7",
        ])
        self.assertEqual([word for _, _, _, word in sent], [0xa, 0xd])
        self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 2)

        # the same cells with the free report taken at the partition's own
        # register, as before the top registered it again
        sent, _ = simulate(lines=[
            "W 1000 %08x" % flow_entry(1 << 2, 0),
            "W 0100 01000001",
            "I 0 %08x 0000000a" % port_tag(0),
            "I 5 %08x 0000000b" % port_tag(0),
            "I 6 %08x 0000000c" % port_tag(0),
            "I 7 %08x 0000000d" % port_tag(0),
            "R 7",
        ], free_delay=2)
        self.assertEqual([word for _, _, _, word in sent], [0xa, 0xc])

    def test_guard_stops_at_193_entries(self):
        # port 12 never gets a grant, so the k-th port cell sees k entries
        lines = ["W 1000 %08x" % flow_entry(1 << 12, 0), "W 01b0 00000000"]
        cycles = [cycle for cycle in range(220) if cycle % 17 != 16]
        lines += ["I %d %08x %08x" % (cycle, port_tag(0), cycle) for cycle in cycles]
        lines.append("R 219")
        _, core = simulate(lines)
        self.assertEqual(len(cycles), 208)
        self.assertEqual(core.read(oqs_model.ADDR_OCC + 12), 193)
        self.assertEqual(core.read(oqs_model.ADDR_DROP_FULL), 15)

    def test_guard_cuts_one_partition_of_a_packet(self):
        # partition 3 is full; a packet for ports 0 and 12 opened before that
        # keeps only port 0 from then on
        lines = [
            "W 1000 %08x" % flow_entry(1 << 12, 0),
            "W 1004 %08x" % flow_entry((1 << 12) | 1, 1),
            "W 01b0 00000000",
            "I 0 %08x 00000000" % port_tag(1, start=1, end=0),
        ]
        cycles = [cycle for cycle in range(1, 220) if cycle % 17 not in (0, 16)]
        lines += ["I %d %08x %08x" % (cycle, port_tag(0), cycle) for cycle in cycles]
        lines.append("I 221 %08x 00000011" % port_tag(1, start=0, end=1))
        lines.append("R 221")
        sent, core = simulate(lines)
        self.assertEqual([(port, word) for _, port, _, word in sent], [(0, 0), (0, 0x11)])
        self.assertEqual(core.read(oqs_model.ADDR_OCC + 12), 193)


class Registers(unittest.TestCase):

    def test_fields_and_reserved(self):
        core = oqs_model.Core()
        for address in (0x0000, 0x0008, 0x0104, 0x0144, 0x0184, 0x0010, 0x0200):
            core.write(address, 0xFFFFFFFF)
        self.assertEqual(core.read(0x0000), 0x4F515301)
        self.assertEqual(core.read(0x0004), 0x00041004)
        self.assertEqual(core.read(0x0008), 0x3)
        self.assertEqual(core.read(0x0104), 0x01FF01FF)
        self.assertEqual(core.read(0x0144), 0xFFF)
        self.assertEqual(core.read(0x0184), 0xFFF)
        self.assertEqual(core.read(0x0010), 0)
        self.assertEqual(core.read(0x0200), 0)
        self.assertEqual(core.read(0x0108), 0x01000100)

    def test_credit_limit_resets_to_the_minimum_mac_room(self):
        self.assertEqual(oqs_model.Core().read(0x0180), 0x61D)
        self.assertEqual(oqs_model.Core(num_classes=8).read(0x01BC), 3129)
        core = oqs_model.Core()
        core.write(0x0180, 0x0000F123)
        self.assertEqual(core.read(0x0180), 0x123)

    def test_class_count_option(self):
        self.assertEqual(oqs_model.Core(num_classes=8).read(0x0004), 0x00041008)
        with self.assertRaises(ValueError):
            oqs_model.Core(num_classes=3)


class Cases(unittest.TestCase):

    def test_committed_cases_match_the_model(self):
        directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        names = sorted(name[:-5] for name in os.listdir(directory) if name.endswith(".stim"))
        self.assertTrue(names)
        for name in names:
            with open(os.path.join(directory, name + ".stim")) as handle:
                stim = oqs_model.parse_stimulus(handle.read().splitlines(), name)
            lines, _ = oqs_model.expected_lines(stim, source=name + ".stim")
            with open(os.path.join(directory, name + ".expect")) as handle:
                self.assertEqual(handle.read().splitlines(), lines, name)


if __name__ == "__main__":
    unittest.main()
