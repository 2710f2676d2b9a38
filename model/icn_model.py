#!/usr/bin/env python3
import argparse
import math
import random
import sys
import time

CORES = 64
BANKS = 64
TILES = 8
SWITCHES = 16
STAGES = (1, 2, 3)
REPLAY_ENTRIES = 7
AGE_SHIFT = 3
MAX_AGE = 62
TOKEN_AGE = 63
SLOTS = 64
TOKEN_LEAD = 11
WINDOW = 9
NACK_RETURN = 9
RING = 32

# Replay bound of the periodic pattern. The victim loses to fresh competitors
# until its age is higher than theirs.
PERIODIC_REPLAY_BOUND = 5

# grant delay lines, cycles from a stage's grant to its response mux
RESPONSE_DELAY = {1: 14, 2: 8, 3: 4}

HOT_BANKS = (0, 1, 2, 3)
LATENCY_GAP = 16

# spinning cores, the sustained hot spot and the sweep behind cleared enables
SPIN_BANK = 22
SUSTAINED_BANK = 22
SUSTAINED_OFFER = 0.6
SUSTAINED_HOT = 0.4
SWEEP_DISABLED_BANKS = (22, 55)

FREE = 0
WAITING = 1
IN_FLIGHT = 2


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def digits(value):
    return (value >> 4) & 3, (value >> 2) & 3, value & 3


# topology from the tile link rules

def tile_links():
    forward = {1: [[None] * 4 for _ in range(SWITCHES)], 2: [[None] * 4 for _ in range(SWITCHES)]}

    for tile in range(TILES):
        for local in range(2):
            source = 2 * tile + local

            # long links, stage 1 to stage 2
            for b2 in range(4):
                relative = b2 ^ (tile >> 1)
                if relative == 0:
                    target_tile = tile
                    target_local = local
                else:
                    link = 3 * local + relative - 1
                    target_tile = tile ^ (2 * relative)
                    target_local = link // 3
                    relative = link % 3 + 1
                forward[1][source][b2] = (2 * target_tile + target_local, relative ^ (target_tile >> 1))

            # short links, stage 2 to stage 3
            for b1 in range(4):
                m = b1 & 1
                if (b1 >> 1) == (tile & 1):
                    target_tile = tile
                    target_local = m
                    sender_tile = target_tile
                    sender = local
                else:
                    outgoing = 2 * local + m
                    incoming = 2 * (outgoing % 2) + outgoing // 2
                    target_tile = tile ^ 1
                    target_local = incoming // 2
                    sender_tile = target_tile ^ 1
                    sender = incoming % 2
                c1 = 2 * (sender_tile & 1) + sender
                forward[2][source][b1] = (2 * target_tile + target_local, c1)

    return forward


def butterfly_links():
    forward = {1: [[None] * 4 for _ in range(SWITCHES)], 2: [[None] * 4 for _ in range(SWITCHES)]}
    for c2 in range(4):
        for c1 in range(4):
            for b2 in range(4):
                forward[1][4 * c2 + c1][b2] = (4 * b2 + c1, c2)
    for b2 in range(4):
        for c1 in range(4):
            for b1 in range(4):
                forward[2][4 * b2 + c1][b1] = (4 * b2 + b1, c1)
    return forward


def enable_index(stage, switch, output):
    return 64 * (stage - 1) + 4 * switch + output


class Request:
    __slots__ = ("ident", "core", "bank", "seq", "accepted", "replays", "bank_cycle",
                 "response_cycle", "responses", "age", "head", "route", "tokens")

    def __init__(self, ident, core, bank, seq, accepted):
        self.ident = ident
        self.core = core
        self.bank = bank
        self.seq = seq
        self.accepted = accepted
        self.replays = 0
        self.bank_cycle = None
        self.response_cycle = None
        self.responses = 0
        self.age = 0
        self.head = 1
        self.route = bank
        self.tokens = 0


class Entry:
    __slots__ = ("state", "request", "lead", "nacked", "passed", "token")

    def __init__(self):
        self.state = FREE
        self.request = None
        self.lead = False
        self.nacked = False
        self.passed = False
        self.token = False


class CorePort:
    def __init__(self, entries):
        self.entries = [Entry() for _ in range(entries)]
        self.ready = False
        self.in_flight = [None] * RING

    def held(self):
        return [entry for entry in self.entries if entry.state != FREE]

    def free_entry(self):
        for entry in self.entries:
            if entry.state == FREE:
                return entry
        return None


class Network:
    def __init__(self, entries, enables, replay_bound, token):
        self.enables = enables
        self.replay_bound = replay_bound
        self.token = token
        self.over_bound = []
        self.forward = tile_links()
        check(self.forward == butterfly_links(), "tile links do not form the butterfly")

        self.cores = [CorePort(entries) for _ in range(CORES)]
        self.hold = False

        self.stage_input = {s: {} for s in STAGES}
        self.bank_input = {}
        self.grant = {s: [[-1] * 64 for _ in range(RING)] for s in STAGES}
        self.nack = {s: [[False] * 64 for _ in range(RING)] for s in STAGES}
        self.window_until = {s: [-1] * 256 for s in STAGES}
        self.pointer = {s: [0] * 64 for s in STAGES}

        self.long_return = [[False] * 64 for _ in range(RING)]
        self.bank_register = [[None] * BANKS for _ in range(RING)]
        self.stage3_response = [[None] * 64 for _ in range(RING)]
        self.stage2_response = [[None] * 64 for _ in range(RING)]
        self.core_response = [None] * CORES
        self.core_nack = [False] * CORES

        self.nack_count = {s: 0 for s in STAGES}
        self.nack_cause = {"arbitration": 0, "window": 0, "disabled": 0}
        self.bank_order = {}
        self.response_order = {}
        self.requests = []
        self.outstanding = 0
        self.sequence = 0

    # request switches

    def arbitrate(self, stage, cycle):
        slot = cycle % RING
        grant = self.grant[stage][slot]
        nack = self.nack[stage][slot]
        for index in range(64):
            grant[index] = -1
            nack[index] = False

        arrivals = self.stage_input[stage].pop(cycle, [])
        if not arrivals:
            return

        shift = {1: 4, 2: 2, 3: 0}[stage]
        contenders = {}
        for switch, port, request in arrivals:
            output = (request.route >> shift) & 3
            contenders.setdefault((switch, output), []).append((port, request))

        window = self.window_until[stage]
        for (switch, output), group in contenders.items():
            key = 4 * switch + output
            enabled = self.enables[enable_index(stage, switch, output)]
            candidates = []
            losers = []
            ports = set()
            for port, request in group:
                check(port not in ports, "two requests on one switch input")
                ports.add(port)
                if not enabled:
                    losers.append((port, request, "disabled"))
                elif not request.head and window[16 * switch + 4 * port + output] >= cycle:
                    losers.append((port, request, "window"))
                else:
                    candidates.append((port, request))

            tokens = [request for _, request in group if request.age == TOKEN_AGE]
            check(len(tokens) <= 1, "two token requests at stage %d switch %d" % (stage, switch))
            for _, request, cause in losers:
                check(request.age != TOKEN_AGE or cause == "disabled",
                      "token request %d nacked by %s at stage %d" % (request.ident, cause, stage))

            # highest age, then round robin from the pointer
            winner = None
            if candidates:
                top = max(request.age for _, request in candidates)
                start = self.pointer[stage][key]
                best = None
                for port, request in candidates:
                    if request.age != top:
                        continue
                    distance = (port - start) % 4
                    if best is None or distance < best[0]:
                        best = (distance, port, request)
                winner = (best[1], best[2])
                self.pointer[stage][key] = (best[1] + 1) % 4
                for port, request in candidates:
                    if port != winner[0]:
                        check(request.age != TOKEN_AGE, "token request %d lost stage %d" % (request.ident, stage))
                        losers.append((port, request, "arbitration"))

            if winner is not None:
                port, request = winner
                grant[4 * switch + port] = output
                self.advance(stage, switch, port, output, request, cycle)

            for port, request, cause in losers:
                nack[4 * switch + port] = True
                window[16 * switch + 4 * port + output] = cycle + WINDOW
                self.nack_count[stage] += 1
                self.nack_cause[cause] += 1

    def advance(self, stage, switch, port, output, request, cycle):
        high, middle, low = digits(request.route)
        if stage == 1:
            request.route = (port << 4) | (middle << 2) | low
            target = self.forward[1][switch][output]
            self.stage_input[2].setdefault(cycle + 3, []).append((target[0], target[1], request))
        elif stage == 2:
            request.route = (high << 4) | (port << 2) | low
            target = self.forward[2][switch][output]
            self.stage_input[3].setdefault(cycle + 2, []).append((target[0], target[1], request))
        else:
            c0, c2 = high, middle
            source = 16 * c2 + 4 * port + c0
            bank = 4 * switch + output
            check(source == request.core, "bank_req_source %d for core %d" % (source, request.core))
            check(bank == request.bank, "request for bank %d reached bank %d" % (request.bank, bank))
            arrivals = self.bank_input.setdefault(cycle + 1, {})
            check(bank not in arrivals, "two requests at bank %d in one cycle" % bank)
            arrivals[bank] = request

    # banks and the bank-port register

    def banks(self, cycle):
        slot = (cycle + 3) % RING
        register = self.bank_register[slot]
        for bank in range(BANKS):
            register[bank] = None

        for bank, request in self.bank_input.pop(cycle, {}).items():
            check(request.bank_cycle is None, "request %d reached a bank twice" % request.ident)
            request.bank_cycle = cycle
            pair = (request.core, bank)
            last = self.bank_order.get(pair, -1)
            check(request.seq > last, "core %d, bank %d: request %d overtook an older one" % (request.core, bank, request.ident))
            self.bank_order[pair] = request.seq
            register[bank] = request

    # nack return, mirrored

    def nack_return(self, cycle):
        # tile B steers stage-3 nacks in cycle e+6 towards the link stage
        granted = self.grant[2][(cycle - 3) % RING]
        own = self.nack[2][(cycle - 3) % RING]
        later = self.nack[3][(cycle - 1) % RING]
        driven = self.long_return[(cycle + 1) % RING]
        for switch in range(SWITCHES):
            for port in range(4):
                index = 4 * switch + port
                returned = False
                if granted[index] >= 0:
                    target, target_port = self.forward[2][switch][granted[index]]
                    returned = later[4 * target + target_port]
                check(not (returned and own[index]), "two nacks on one stage-2 return")
                driven[index] = own[index] or returned

        # tile A steers in cycle e+9, one link stage later, straight into the core port
        granted = self.grant[1][(cycle - 9) % RING]
        own = self.nack[1][(cycle - 9) % RING]
        received = self.long_return[(cycle - 2) % RING]
        for switch in range(SWITCHES):
            for port in range(4):
                index = 4 * switch + port
                returned = False
                if granted[index] >= 0:
                    target, target_port = self.forward[1][switch][granted[index]]
                    returned = received[4 * target + target_port]
                check(not (returned and own[index]), "two nacks on one stage-1 return")
                self.core_nack[index] = own[index] or returned

    # response path, no arbitration

    def responses(self, cycle):
        slot = cycle % RING
        stage3 = self.stage3_response[slot]
        granted = self.grant[3][(cycle - RESPONSE_DELAY[3]) % RING]
        register = self.bank_register[slot]
        for index in range(64):
            output = granted[index]
            stage3[index] = register[4 * (index >> 2) + output] if output >= 0 else None

        stage2 = self.stage2_response[slot]
        granted = self.grant[2][(cycle - RESPONSE_DELAY[2]) % RING]
        received = self.stage3_response[(cycle - 2) % RING]
        for index in range(64):
            output = granted[index]
            word = None
            if output >= 0:
                target, target_port = self.forward[2][index >> 2][output]
                word = received[4 * target + target_port]
            stage2[index] = word

        granted = self.grant[1][(cycle - RESPONSE_DELAY[1]) % RING]
        received = self.stage2_response[(cycle - 3) % RING]
        core_response = [None] * CORES
        for index in range(64):
            output = granted[index]
            if output >= 0:
                target, target_port = self.forward[1][index >> 2][output]
                core_response[index] = received[4 * target + target_port]
        return core_response

    # core ports

    def core_step(self, cycle, offers, responses):
        for core in range(CORES):
            port = self.cores[core]

            # response, registered at the previous edge
            request = self.core_response[core]
            if request is not None:
                check(request.core == core, "response of core %d at core %d" % (request.core, core))
                check(request.responses == 0, "second response for request %d" % request.ident)
                check(cycle == request.bank_cycle + 9, "response of request %d out of step" % request.ident)
                pair = (core, request.bank)
                check(request.seq > self.response_order.get(pair, -1), "responses out of order at core %d" % core)
                self.response_order[pair] = request.seq
                request.responses += 1
                request.response_cycle = cycle
                self.outstanding -= 1
            self.core_response[core] = responses[core]

            # acceptance, into an entry free since the last edge
            new_entry = None
            offer = offers[core]
            if offer is not None and port.ready:
                new_entry = port.free_entry()
                check(new_entry is not None, "core %d ready without a free entry" % core)
                request = Request(len(self.requests), core, offer, self.sequence, cycle)
                self.sequence += 1
                self.requests.append(request)
                self.outstanding += 1
                new_entry.state = WAITING
                new_entry.request = request
                new_entry.lead = False
                new_entry.passed = True
                new_entry.token = False

            # nack or confirmation of the issue nine cycles back
            slot = (cycle - NACK_RETURN) % RING
            entry = port.in_flight[slot]
            port.in_flight[slot] = None
            if entry is None:
                check(not self.core_nack[core], "nack at core %d with nothing issued" % core)
            elif self.core_nack[core]:
                entry.state = WAITING
                entry.nacked = True
                entry.request.replays += 1
                # recorded rather than raised, so the figures of a failing run still print
                if self.replay_bound is not None and entry.request.replays == self.replay_bound + 1:
                    self.over_bound.append(entry.request)
                bank = entry.request.bank
                older = [other for other in port.entries
                         if other.state != FREE and other.request.bank == bank and other.request.seq < entry.request.seq]
                if not older:
                    entry.lead = True
            else:
                entry.state = FREE
                entry.request = None
                entry.lead = False
                entry.token = False

            # entries free to issue, oldest first
            held = [other for other in port.entries if other.state != FREE]
            held.sort(key=lambda other: other.request.seq)
            ready = []
            blocked_banks = set()
            held_banks = set()
            for other in held:
                bank = other.request.bank
                # a nacked entry blocks its bank at once but replays from the next cycle
                if other.state == WAITING and bank not in blocked_banks and not other.nacked:
                    ready.append((other, 0 if bank in held_banks else 1))
                held_banks.add(bank)
                if other.state != IN_FLIGHT or other.lead:
                    blocked_banks.add(bank)
            for other in held:
                other.nacked = False

            # token cycle, then the oldest entry not waiting for its token
            slot = cycle % SLOTS
            chosen = None
            age = None
            if self.token and slot == core:
                for other, head in ready:
                    if other.token:
                        check(head == 1, "token entry of core %d is not a chain head" % core)
                        chosen, age = other, TOKEN_AGE
                        other.request.tokens += 1
                for other in held:
                    other.token = False
            if chosen is None:
                for other, head in ready:
                    if not other.token:
                        chosen = other
                        break
            if chosen is not None:
                chosen.state = IN_FLIGHT
                request = chosen.request
                if age is None:
                    age = min(MAX_AGE, (cycle >> AGE_SHIFT) - (request.accepted >> AGE_SHIFT))
                request.age = age
                request.head = 0 if any(other.request.bank == request.bank for other in held
                                        if other.request.seq < request.seq) else 1
                request.route = request.bank
                port.in_flight[(cycle + 1) % RING] = chosen
                self.stage_input[1].setdefault(cycle + 1, []).append((core >> 2, core & 3, request))

            # token choice, oldest chain head not chosen in this pass
            if self.token and slot == (core - TOKEN_LEAD) % SLOTS:
                heads = []
                banks = set()
                for other in held:
                    if other is new_entry:
                        continue
                    if other.request.bank not in banks:
                        heads.append(other)
                    banks.add(other.request.bank)
                pool = [other for other in heads if not other.passed]
                if not pool:
                    for other in port.entries:
                        if other is not new_entry:
                            other.passed = False
                    pool = heads
                for other in port.entries:
                    other.token = False
                if pool:
                    pool[0].passed = True
                    pool[0].token = True

            port.ready = (not self.hold) and any(other.state == FREE for other in port.entries)

    def step(self, cycle, offers):
        for stage in STAGES:
            self.arbitrate(stage, cycle)
        self.banks(cycle)
        self.nack_return(cycle)
        responses = self.responses(cycle)
        self.core_step(cycle, offers, responses)

    def idle(self):
        return self.outstanding == 0 and all(not port.held() for port in self.cores)


# traffic

class Traffic:
    def __init__(self, pattern, seed):
        self.pattern = pattern
        self.random = random.Random(seed)
        self.pending = [None] * CORES
        self.active = list(range(CORES))
        if pattern == "periodic":
            self.active = [0, 1, 2]
        if pattern == "latency":
            self.active = []
        self.sample = 0
        self.next_sample = 10
        self.sweep = []
        if pattern == "sweep":
            for core in range(CORES):
                order = list(range(BANKS))
                self.random.shuffle(order)
                self.sweep.append(order)

    def offers(self, cycle, network, stopped):
        offers = [None] * CORES
        if stopped:
            return offers

        if self.pattern == "latency":
            if cycle >= self.next_sample and network.idle():
                core = self.sample % CORES
                bank = (core * 37 + 11 * (self.sample // CORES)) % BANKS
                offers[core] = bank
                if network.cores[core].ready:
                    self.sample += 1
                    self.next_sample = cycle + LATENCY_GAP
            return offers

        if self.pattern == "periodic":
            if cycle % 2 == 0:
                offers[1] = 1
            else:
                offers[2] = 2
            if not network.cores[0].held() and network.cores[0].ready:
                offers[0] = 8
            return offers

        for core in self.active:
            if self.pending[core] is None:
                self.pending[core] = self.draw(core)
            offers[core] = self.pending[core]
            if offers[core] is not None and network.cores[core].ready:
                self.pending[core] = None
        return offers

    def draw(self, core):
        if self.pattern == "permutation":
            c2, c1, c0 = digits(core)
            return 16 * c0 + 4 * c2 + c1
        if self.pattern == "random":
            return self.random.randrange(BANKS)
        if self.pattern == "hotspot":
            return self.random.choice(HOT_BANKS)
        if self.pattern == "spin":
            return SPIN_BANK
        if self.pattern == "sustained":
            if self.random.random() >= SUSTAINED_OFFER:
                return None
            if self.random.random() < SUSTAINED_HOT:
                return SUSTAINED_BANK
            return self.random.randrange(BANKS)
        if self.sweep[core]:
            return self.sweep[core].pop(0)
        return None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def wait_bound(entries):
    # the entry is chosen at the latest at its core's (2 * entries - 1)th choice while held
    return SLOTS * (2 * entries - 1) + TOKEN_LEAD + 16


def path_enables(core, bank):
    b2, b1, _ = digits(bank)
    c1 = (core >> 2) & 3
    return (enable_index(1, core >> 2, b2), enable_index(2, 4 * b2 + c1, b1), enable_index(3, bank >> 2, bank & 3))


def longest_silence(requests):
    # longest time a core held a request and had no response
    longest = 0
    by_core = {}
    for request in requests:
        by_core.setdefault(request.core, []).append(request)
    for own in by_core.values():
        own.sort(key=lambda request: request.response_cycle)
        earliest = [0] * len(own)
        low = None
        for index in range(len(own) - 1, -1, -1):
            low = own[index].accepted if low is None else min(low, own[index].accepted)
            earliest[index] = low
        previous = 0
        for index, request in enumerate(own):
            longest = max(longest, request.response_cycle - max(previous, earliest[index]))
            previous = request.response_cycle
    return longest


def run(pattern, entries, cycles, seed, replay_bound, disabled, enable_at, drain_limit, token):
    enables = [True] * 192
    for index in disabled:
        enables[index] = False
    bound = replay_bound if not disabled else None
    network = Network(entries, enables, bound, token)
    traffic = Traffic(pattern, seed)
    # the first few thousand cycles run above the steady rate while the replay traffic builds up
    warm = cycles // 4
    accepted_window = 0

    cycle = 0
    while True:
        stopped = cycle >= cycles
        if stopped and not network.hold:
            network.hold = True
        if disabled and cycle == enable_at:
            for index in disabled:
                enables[index] = True
        if stopped and network.idle():
            break
        check(cycle < cycles + drain_limit, "not idle %d cycles after hold (deadlock or livelock)" % drain_limit)

        offers = traffic.offers(cycle, network, stopped)
        before = len(network.requests)
        network.step(cycle, offers)
        if warm <= cycle < cycles:
            accepted_window += len(network.requests) - before
        cycle += 1

    for request in network.requests:
        check(request.responses == 1, "request %d got %d responses" % (request.ident, request.responses))

    figures = {}
    requests = network.requests
    active = len(traffic.active)
    if active and pattern != "sweep":
        figures[pattern + "_rate"] = accepted_window / (active * (cycles - warm))
    if pattern == "spin":
        arrivals = sum(1 for request in requests if warm <= request.bank_cycle < cycles)
        figures["spin_bank_rate"] = arrivals / (cycles - warm)
    if pattern == "latency":
        figures["request_latency"] = max(request.bank_cycle - request.accepted for request in requests)
        figures["response_latency"] = max(request.response_cycle - request.bank_cycle - 2 for request in requests)
    replays = [request.replays for request in requests]
    turnaround = [request.response_cycle - request.accepted for request in requests]
    figures[pattern + "_replays_max"] = max(replays)
    figures[pattern + "_replays_mean"] = sum(replays) / len(replays)
    figures[pattern + "_turnaround_p999"] = percentile(turnaround, 0.999)
    figures[pattern + "_turnaround_max"] = max(turnaround)

    # waits count from acceptance, or from the return of the last disabled output on the path
    held_off = set(disabled)
    waits = []
    returned = []
    enabled = []
    for request in requests:
        if held_off.intersection(path_enables(request.core, request.bank)):
            returned.append(request.response_cycle - max(request.accepted, enable_at))
        else:
            waits.append(request.response_cycle - request.accepted)
            enabled.append(request)
    figures[pattern + "_wait_max"] = max(waits)
    if returned:
        figures[pattern + "_wait_after_enable_max"] = max(returned)
    figures[pattern + "_over_wait_bound"] = sum(1 for wait in waits + returned if wait > wait_bound(entries))
    figures[pattern + "_silence_max"] = longest_silence(enabled)
    figures[pattern + "_tokens_max"] = max(request.tokens for request in requests)

    for stage in STAGES:
        figures["%s_nacks_stage%d" % (pattern, stage)] = network.nack_count[stage]
    for cause, count in network.nack_cause.items():
        figures["%s_nacks_%s" % (pattern, cause)] = count
    return figures, network, cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", required=True,
                        choices=["permutation", "random", "hotspot", "periodic", "latency", "spin", "sustained", "sweep"])
    parser.add_argument("--entries", type=int, default=REPLAY_ENTRIES)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replay-bound", type=int, default=None)
    parser.add_argument("--disable", type=str, default=None, help="output enables held at 0, comma separated")
    parser.add_argument("--enable-at", type=int, default=None, help="cycle at which the disabled outputs return")
    parser.add_argument("--drain-limit", type=int, default=20000)
    parser.add_argument("--no-token", dest="token", action="store_false", help="issue without the token")
    options = parser.parse_args()
    if options.replay_bound is None and options.pattern == "periodic":
        options.replay_bound = PERIODIC_REPLAY_BOUND
    if options.disable is None:
        options.disable = ""
        if options.pattern == "sweep":
            options.disable = ",".join(str(enable_index(3, bank >> 2, bank & 3)) for bank in SWEEP_DISABLED_BANKS)

    check(4 <= options.entries <= 8, "entries must be 4 to 8")
    disabled = [int(item) for item in options.disable.split(",") if item]
    enable_at = options.enable_at if options.enable_at is not None else options.cycles

    started = time.time()
    try:
        figures, network, last = run(options.pattern, options.entries, options.cycles, options.seed,
                                     options.replay_bound, disabled, enable_at, options.drain_limit, options.token)
    except ModelError as error:
        print("MODEL FAIL: %s" % error)
        return 1
    elapsed = time.time() - started

    for name, value in figures.items():
        if isinstance(value, float):
            print("FIGURE %s %.4f" % (name, value))
        else:
            print("FIGURE %s %d" % (name, value))

    requests = network.requests
    print("pattern %s, %d entries, seed %d, token %s, %d cycles of traffic, idle at cycle %d, %.1f s"
          % (options.pattern, options.entries, options.seed, "on" if options.token else "off",
             options.cycles, last, elapsed))
    print("%d requests, each answered once, order per core and bank held at the banks and cores"
          % len(requests))

    status = 0
    bound = wait_bound(options.entries)
    over = figures[options.pattern + "_over_wait_bound"]
    longest = max(figures[options.pattern + "_wait_max"], figures.get(options.pattern + "_wait_after_enable_max", 0))
    if not options.token:
        print("wait bound not checked without the token, %d requests over %d cycles, longest wait %d"
              % (over, bound, longest))
    elif over:
        print("MODEL FAIL: %d requests waited more than %d cycles, longest wait %d" % (over, bound, longest))
        status = 1
    else:
        print("wait bound %d held, longest wait %d" % (bound, longest))

    most = figures[options.pattern + "_replays_max"]
    if options.replay_bound is None:
        print("replay bound not checked, most replays %d" % most)
    elif disabled:
        print("replay bound not checked (outputs %s disabled until cycle %d), most replays %d"
              % (options.disable, enable_at, most))
    elif network.over_bound:
        print("MODEL FAIL: %d requests replayed more than %d times, most replays %d (request %d, core %d, bank %d)"
              % (len(network.over_bound), options.replay_bound, most, network.over_bound[0].ident,
                 network.over_bound[0].core, network.over_bound[0].bank))
        status = 1
    else:
        print("replay bound %d held, most replays %d" % (options.replay_bound, most))
    return status


if __name__ == "__main__":
    sys.exit(main())
