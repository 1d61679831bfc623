#!/usr/bin/env python3
"""Generate the bench runs: stimulus and expected outputs for one core_clk period."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bpu_env as env  # noqa: E402
from bpu_env import bm  # noqa: E402

GENERATOR = "tests/gen_cases.py"
PERIOD_NS = 1.0666

RUNS = ["workload", "redirect", "reset_core", "reset_csr", "queue_full", "saturation",
        "threshold", "enable", "clear", "index_lag", "seed_reset", "training"]
NEGATIVE_RUNS = ["redirect_window"]


# Common steps

def start(h, program, bubble=0.0):
    h.fetch.set_program(program, h.core.retired_index if program is h.fetch.program else 0)
    h.fetch.enabled = True
    h.fetch.bubble = bubble


def done(*ops):
    return lambda: all(op.done for op in ops)


def seed_write(h, value):
    """Write SEED with retires held, so that no threshold update meets the seed load."""
    h.core.retire_hold = True
    op = h.software.write(bm.ADDR_SEED, value)
    yield done(op)
    h.core.retire_hold = False


def drain(h):
    """Stop fetch and wait until every block has retired and trained."""
    h.fetch.enabled = False
    h.core.retire_hold = False
    yield lambda: h.core.outstanding() == 0 and h.core.presenting is None and h.training_idle()
    yield 10


def next_slot(model):
    """Kind of slot the next core edge will choose, from the model's registers."""
    stages = model.stages
    if stages[3] is not None and stages[3].kind == "read":
        return "write"
    if model.clear_running:
        return "clear"
    update_open = any(stages[k] is not None and stages[k].kind == "read" for k in (0, 1, 2))
    if model.clear_pending and not update_open:
        return "clear"
    if model.queue and not update_open and not model.clear_pending:
        return "read"
    return "req"


def token_at(model, kind, stage):
    slot = model.stages[stage]
    return slot is not None and slot.kind == kind


def after_core_reset(h):
    yield h.model.core_in_reset
    yield h.core_ready


def latest_target(h, age=0):
    """A delivered block on the current path whose tag is still in the window."""
    candidates = [f for f in h.core.path if f.tag is not None and h.core.in_window(f.tag)]
    if len(candidates) <= age:
        return None
    return candidates[-1 - age]


def force_redirect(h, target):
    h.core.forced = (target, None, None)


# Runs

def workload(h):
    h.core.exec_delay = (3, 10)
    yield h.core_ready
    program = env.Program(h.rng, size=48)
    start(h, program, bubble=0.05)
    for addr in (bm.ADDR_PREDICTIONS, bm.ADDR_TRAINED, bm.ADDR_MISPREDICTED):
        h.software.read(addr, gap=20)
    yield 500
    yield from drain(h)

    # No training: retires wait, so the queue stays empty
    h.core.retire_hold = True
    h.core.redirects = False
    h.fetch.max_outstanding = 10 ** 6
    start(h, program)
    h.phase = 1
    yield 300
    h.phase = 0
    yield from drain(h)

    # One update per eight blocks: seven blocks without branches and one
    # mispredicted block
    items = []
    base = h.rng.getrandbits(36) << 12
    for i in range(8):
        mask = 0x0104 if i == 7 else 0
        items.append((base + 64 * i, mask, 0))
    sparse = env.ListProgram(items)

    def against_prediction(flight):
        fields = bm.unpack_meta(flight.meta, h.num_features)
        if fields["first_taken"] != bm.NONE_POS:
            return 0
        return 1 << bm.first_set(flight.block.mask) if flight.block.mask else 0

    h.core.outcome_rule = against_prediction
    h.core.exec_delay = (3, 3)
    h.core.retire_delay = (2, 2)
    h.fetch.set_program(sparse)
    h.fetch.enabled = True
    h.fetch.bubble = 0.0
    yield 80
    h.phase = 2
    yield 400
    h.phase = 0
    yield from drain(h)

    # Mixed traffic again, with redirects and register reads
    h.core.outcome_rule = None
    h.core.redirects = True
    h.core.exec_delay = (2, 9)
    h.core.retire_delay = (1, 6)
    h.fetch.max_outstanding = 40
    start(h, program, bubble=0.1)
    for addr in (bm.ADDR_PREDICTIONS, bm.ADDR_TRAINED, bm.ADDR_MISPREDICTED, bm.ADDR_LOWMARGIN,
                 bm.ADDR_REDIRECTS, bm.ADDR_THRESHOLD):
        h.software.read(addr, gap=6)
    yield 500


def redirect(h):
    h.core.exec_delay = (3, 12)
    yield h.core_ready
    program = env.Program(h.rng, size=40)
    start(h, program)
    yield 300

    # A lone block flushed in each stage
    h.core.redirects = False
    for stage in range(1, 7):
        h.core.retire_hold = True
        h.fetch.stop_after = 5
        yield lambda: h.fetch.stop_after == 0 and not h.core.pending
        target = latest_target(h)
        yield lambda: h.model.req_ready == 1
        h.fetch.stop_after = 1
        if stage > 1:
            yield stage - 1
        force_redirect(h, target)
        yield 1
        lone = h.model.stages[stage]
        if h.model.redirect_reg is None or lone is None or lone.kind != "pred" or not lone.valid:
            raise env.EnvError(f"the lone block is not in stage {stage} when the redirect acts")
        yield 11
        h.fetch.stop_after = None
        h.core.retire_hold = False
        yield 20

    # Redirects against read, write and clear tokens in each stage
    h.core.redirects = True
    yield 100
    h.core.redirects = False
    for kind in ("read", "write"):
        for stage in range(0, 7):
            if stage == 0:
                ready = lambda: next_slot(h.model) == kind and latest_target(h) is not None
            else:
                ready = lambda: token_at(h.model, kind, stage - 1) and latest_target(h) is not None
            yield ready
            force_redirect(h, latest_target(h))
            yield 3
    h.core.retire_hold = True
    clear = h.software.write(bm.ADDR_CLEAR, 1)
    yield lambda: h.model.clear_running and h.model.clear_row > 20
    force_redirect(h, latest_target(h))
    yield lambda: h.model.clear_running and h.model.clear_row > 200
    force_redirect(h, latest_target(h))
    yield done(clear)
    yield 30

    # Two redirects in consecutive cycles, the second to an older block
    h.core.retire_hold = False
    yield 60
    for _ in range(3):
        h.core.retire_hold = True
        yield lambda: latest_target(h, 4) is not None
        younger, older = latest_target(h), latest_target(h, 3)
        force_redirect(h, younger)
        yield 1
        force_redirect(h, older)
        yield 2
        h.core.retire_hold = False
        yield 30

    # The oldest safe tag
    for _ in range(2):
        h.core.retire_hold = True
        yield lambda: len(h.core.window) == env.WINDOW and oldest_on_path(h) is not None
        force_redirect(h, oldest_on_path(h))
        yield 2
        h.core.retire_hold = False
        yield 40

    # Blocks whose address bits 7:6 agree and whose bits 23:22 differ, so that
    # their path bits differ through bits 23:22 alone. Redirects into three of
    # them repair the path from the bits kept in each checkpoint.
    yield from drain(h)
    base = (h.rng.getrandbits(36) << 12) & ~(0x3 << 22) | h.rng.randrange(4) << 6
    quad = env.ListProgram([(base | k << 22, 0x1110, 1 << 8) for k in range(4)])
    h.fetch.set_program(quad)
    h.fetch.enabled = True
    h.core.retire_hold = True

    def upper_target(bits):
        candidates = [f for f in h.core.path if f.tag is not None and h.core.in_window(f.tag)
                      and (f.block.addr >> 22) & 0x3 == bits]
        return candidates[-1] if candidates else None

    for bits, pos, taken in ((1, 8, 1), (2, 4, 0), (3, 12, 0)):
        yield lambda: upper_target(bits) is not None
        h.core.forced = (upper_target(bits), pos, taken)
        yield 12
    yield from drain(h)

    start(h, program)
    h.core.redirects = True
    yield 200


def oldest_on_path(h, extra=0):
    window = list(h.core.window)
    if len(window) < env.WINDOW:
        return None
    path = [f for f in h.core.path if f.tag is not None]
    if len(path) < env.WINDOW + extra:
        return None
    candidate = path[-env.WINDOW - extra]
    # Every delivery since the candidate must still be on the path
    if [f.tag for f in path[-env.WINDOW:]] != window:
        return None
    return candidate


def redirect_window(h):
    """Negative run: a redirect to the sixteenth most recent tag."""
    h.allow_bad_redirect = True
    h.core.exec_delay = (20, 20)
    yield h.core_ready
    start(h, env.Program(h.rng, size=40))
    h.core.redirects = False
    h.core.retire_hold = True
    yield lambda: oldest_on_path(h, extra=1) is not None
    force_redirect(h, oldest_on_path(h, extra=1))
    yield 40


def odd_even(h, parity):
    if h.software.completed % 2 != parity:
        raise env.EnvError(f"{h.software.completed} register commands before the reset")


def first_edge_retires(h):
    """Record whether a retire completes on the first edge after each core reset."""
    seen = []
    state = {"before": 0}

    def watch(cycle, out):
        running = state["before"] == 1 and h.model.core_rst_r3 == 1
        if running and state.get("was_reset"):
            seen.append(bool(h.core_in.ret_valid and h.previous_core["ret_ready"]))
        state["was_reset"] = state["before"] == 0
        state["before"] = h.model.core_rst_r3

    h.monitors.append(watch)
    return seen


def handshake_resets(h):
    """Core acknowledge and synchronized request level as each core reset starts and ends."""
    seen = {"start": None, "end": None}
    state = {"running": h.model.core_rst_r3 == 1}

    def watch(cycle, out):
        m = h.model
        running = m.core_rst_r3 == 1
        if state["running"] and not running:
            seen["start"] = (m.ack, m.req_s2)
        elif running and not state["running"]:
            seen["end"] = (m.ack, m.req_s2)
        state["running"] = running

    h.monitors.append(watch)
    return seen


def replay_rounds(h):
    edges = handshake_resets(h)
    yield h.core_ready

    # A core reset 0 to 4 cycles after the clear's acknowledge rises. When the
    # reset starts with the acknowledge and the request level up, the core must
    # not take the finished clear again, or that clear would acknowledge the
    # SEED write without loading the seed.
    met = []
    still_up = []
    for i in range(10):
        delay = i % 5
        seed = 0x31 + 2 * i
        clear = h.software.write(bm.ADDR_CLEAR, 1)
        yield lambda: (h.model.state == bm.XREQ and h.model.cmd[0] == "clear"
                       and h.model.ack == 1)
        if delay:
            yield delay
        h.core_reset(4)
        load = h.software.write(bm.ADDR_SEED, seed)
        read = h.software.read(bm.ADDR_THRESHOLD)
        yield done(clear, load, read)
        if read.result != seed:
            raise env.EnvError(f"round {i}: THRESHOLD {read.result:#x} after SEED {seed:#x}")
        if edges["start"] == (1, 1):
            met.append(i)
            if edges["end"][1]:
                still_up.append(i)
    if not still_up:
        raise env.EnvError("no core reset met the clear's acknowledge with the request level "
                           "up through the reset")

    # Traffic from a zero seed, so the threshold moves off the seed
    yield from seed_write(h, 0x00)
    start(h, env.Program(h.rng, size=40, style="random"), bubble=0.1)

    # A read taken just before a core reset keeps the value taken at the
    # acknowledge. A reload in reset would give the counter's reset value or
    # the seed, so the value taken must differ from those.
    results = []
    for addr in (bm.ADDR_TRAINED, bm.ADDR_THRESHOLD):
        yield 300
        read = h.software.read(addr)
        yield lambda: h.model.state == bm.XREQ and h.model.ack == 1
        taken = h.model.read_hold
        reloaded = h.model.seed_stable if addr == bm.ADDR_THRESHOLD else 0
        h.core_reset(4)
        yield h.model.core_in_reset
        if h.model.state != bm.XREQ or h.model.ack != 1:
            raise env.EnvError(f"the core reset did not meet the read of {addr} in XREQ")
        if taken == reloaded:
            raise env.EnvError(f"the read of {addr} took {taken}, as a reload would")
        yield done(read)
        if read.result != taken:
            raise env.EnvError(f"the read of {addr} across the core reset gave {read.result}, "
                               f"taken {taken}")
        results.append(read.result)
        yield h.core_ready
    yield 20
    h.notes.append("core reset on the clear's acknowledge in rounds " + " ".join(map(str, met))
                   + ", request level still up as it ended in rounds "
                   + " ".join(map(str, still_up)))
    h.notes.append(f"TRAINED {results[0]} and THRESHOLD {results[1]} read across a core reset")


def reset_core(h):
    first_edge = first_edge_retires(h)
    yield h.core_ready
    program = env.Program(h.rng, size=40)
    start(h, program, bubble=0.1)

    # Three register commands, then a core reset with a read waiting
    ops = [h.software.write(bm.ADDR_CTRL, 1), h.software.read(bm.ADDR_PREDICTIONS),
           h.software.read(bm.ADDR_THRESHOLD)]
    yield done(*ops)
    yield 40
    odd_even(h, 1)
    h.core_reset(20)
    yield 2
    waiting = h.software.read(bm.ADDR_PREDICTIONS)
    yield done(waiting)
    yield h.core_ready
    yield 150

    # Two more commands (six in all), a read in flight, then the second reset
    redirects = h.software.read(bm.ADDR_REDIRECTS)
    yield done(redirects)
    yield from seed_write(h, 0x30)
    h.core.retire_hold = True
    yield 60
    odd_even(h, 0)
    h.core_reset(12)
    h.core.retire_hold = False
    yield 1

    # The core takes this clear on the edge that chooses the reset's first
    # clear token, so a second clear follows before the acknowledge
    in_flight = h.software.write(bm.ADDR_CLEAR, 1)
    yield done(in_flight)
    if not any(kind == "clear command on the first clear token" for _, kind in h.model.events):
        raise env.EnvError("the clear command did not meet the first clear token")
    yield h.core_ready
    yield 100

    # A clear command while the clear of a third reset runs
    h.core_reset(4)
    yield h.model.core_in_reset
    yield lambda: h.model.clear_running and h.model.clear_row > 8
    clear = h.software.write(bm.ADDR_CLEAR, 1)
    status = h.software.read(bm.ADDR_CLEAR)
    yield done(clear, status)
    yield h.core_ready
    for addr in (bm.ADDR_PREDICTIONS, bm.ADDR_THRESHOLD, bm.ADDR_CLEAR):
        h.software.read(addr)
    yield 200

    # A core reset while a counter read is in XREQ with its acknowledge
    # raised: the acknowledge and the read hold stay through the reset, and
    # the access completes with the count taken at the acknowledge
    yield lambda: h.software.idle()
    read = h.software.read(bm.ADDR_PREDICTIONS)
    yield lambda: h.model.state == bm.XREQ and h.model.ack == 1
    taken = h.model.read_hold
    yield 2
    h.core_reset(8)
    yield h.model.core_in_reset
    if h.model.state != bm.XREQ or h.model.ack != 1:
        raise env.EnvError("the core reset did not meet the read in XREQ")
    yield done(read)
    if read.result != taken:
        raise env.EnvError(f"the read across the core reset gave {read.result}, taken {taken}")
    yield h.core_ready
    yield 100

    # A core reset seen in ACK while csr_req is held; the next access starts
    # during the reset and waits for the core to leave it
    seen = len(h.model.events)
    held = h.software.read(bm.ADDR_PREDICTIONS, hold=4)
    after = h.software.read(bm.ADDR_THRESHOLD)
    yield lambda: h.model.state == bm.ACK
    h.core_reset(40)
    yield lambda: after.start is not None
    if not h.model.core_in_reset():
        raise env.EnvError("the next access did not start during the core reset")
    yield done(held, after)
    if not any(kind == "core reset seen in ACK" for _, kind in h.model.events[seen:]):
        raise env.EnvError("the core reset was not seen in ACK")
    yield h.core_ready
    yield 100
    h.notes.append(f"read in XREQ across a core reset: {read.result}, "
                   f"read in ACK: {held.result}, next: {after.result:#x}")
    if first_edge[1:3] != [True, True]:
        raise env.EnvError(f"retires on the first edge after each reset: {first_edge}")

    # Core resets on the acknowledge of a finished command
    yield from replay_rounds(h)


def reset_csr(h):
    yield h.core_ready
    program = env.Program(h.rng, size=40)
    start(h, program, bubble=0.1)

    # Three commands, then a register reset during a counter read
    ops = [h.software.write(bm.ADDR_CTRL, 1), h.software.read(bm.ADDR_TRAINED)]
    yield done(*ops)
    yield from seed_write(h, 0x20)
    yield 30
    h.software.read(bm.ADDR_PREDICTIONS)
    yield lambda: h.model.state == bm.XREQ
    odd_even(h, 1)
    h.software.reset(3)
    after = [h.software.read(bm.ADDR_SEED), h.software.read(bm.ADDR_THRESHOLD)]
    yield done(*after)
    if after[0].start != h.software.release_cycle or after[0].result != bm.SEED_RESET:
        raise env.EnvError("no access in the first cycle after the register reset")
    yield 60

    # Six commands done; enable off, then a register reset during a clear
    disable = h.software.write(bm.ADDR_CTRL, 0)
    yield done(disable)
    yield 80
    clear = h.software.write(bm.ADDR_CLEAR, 1)
    yield lambda: h.model.clear_running and h.model.clear_row > 30
    odd_even(h, 0)
    h.software.reset(4)
    first = h.software.read(bm.ADDR_CTRL)
    yield done(first)
    if first.start != h.software.release_cycle or first.result != 1:
        raise env.EnvError("no access in the first cycle after the register reset")
    status = h.software.read(bm.ADDR_CLEAR)
    yield done(status)
    while status.result:
        status = h.software.read(bm.ADDR_CLEAR, gap=4)
        yield done(status)
    assert clear.aborted
    for addr in (bm.ADDR_REDIRECTS, bm.ADDR_THRESHOLD, bm.ADDR_SEED, bm.ADDR_PREDICTIONS):
        h.software.read(addr)
    yield lambda: h.software.idle()
    yield 150

    # A register reset while a clear command waits for its last token. The
    # core forgets the command, so a counter read right after the reset gets
    # the counter at once, not the read hold with the clear's acknowledge.
    stale = h.software.read(bm.ADDR_THRESHOLD)
    yield done(stale)
    clear = h.software.write(bm.ADDR_CLEAR, 1)
    yield lambda: h.model.clear_running and h.model.clear_row > 30
    h.software.reset(4)
    read = h.software.read(bm.ADDR_PREDICTIONS)
    yield done(read)
    if read.start != h.software.release_cycle:
        raise env.EnvError("no access in the first cycle after the register reset")
    if (not h.model.clear_running or read.result == stale.result
            or read.result != h.model.counters[bm.ADDR_PREDICTIONS]):
        raise env.EnvError(f"PREDICTIONS read {read.result:#x} after the register reset")
    assert clear.aborted
    yield lambda: not h.model.busy()
    h.software.read(bm.ADDR_CLEAR)
    h.software.read(bm.ADDR_PREDICTIONS)
    yield lambda: h.software.idle()
    yield 100
    h.notes.append(f"PREDICTIONS {read.result:#x} read during the clear, "
                   f"read hold before {stale.result:#x}")


def queue_full(h):
    yield h.core_ready
    program = env.Program(h.rng, size=32, empty_share=0.0)
    h.core.redirects = False
    for _ in range(2):
        h.core.retire_hold = True
        h.core.retire_delay = (0, 0)
        start(h, program)
        h.fetch.stop_after = 24
        yield lambda: h.fetch.stop_after == 0 and not h.core.pending
        yield 20
        clear = h.software.write(bm.ADDR_CLEAR, 1)
        yield lambda: h.model.clear_running
        h.core.retire_hold = False
        yield lambda: h.model.ret_ready == 0
        yield done(clear)
        h.fetch.stop_after = None
        yield from drain(h)
    h.core.retire_delay = (1, 6)
    h.core.redirects = True
    start(h, program, bubble=0.2)
    h.software.read(bm.ADDR_TRAINED)
    yield 200


def saturation(h):
    F = h.num_features
    yield h.core_ready
    yield from seed_write(h, 0xFF)

    taken_addr = h.rng.getrandbits(36) << 12
    not_taken_addr = taken_addr + (0x1234 << 12)
    rows = {}
    rows["a"], lrow_a, _ = bm.address_fields(taken_addr, F)
    rows["b"], lrow_b, _ = bm.address_fields(not_taken_addr, F)
    rows["c"] = [r ^ 0x55 if (r ^ 0x55) != rows["b"][f] else r ^ 0xAA for f, r in enumerate(rows["a"])]
    dummy_lrow = next(r for r in range(256) if r not in (lrow_a, lrow_b))

    plan, expected = env.saturation_plan(F)
    for choice, outcome, first_taken, first_low in plan:
        indices = [rows[choice[f]][f] for f in range(F)]
        meta = bm.pack_meta(indices, dummy_lrow, 0, first_taken, first_low)
        h.core.script.append(env.ScriptRetire(meta, outcome))
        if len(h.core.script) > 8:
            yield lambda: len(h.core.script) <= 4
    yield lambda: not h.core.script and h.training_idle()

    for f in range(F):
        for name, limit in (("a", 127), ("b", -127)):
            weight = h.model.weights[f][rows[name][f]][0]
            if weight != limit:
                raise env.EnvError(f"bank {f} row {name} is {weight}, not {limit}")
    if h.model.thr != 255:
        raise env.EnvError("threshold moved during the saturation run")

    # A sum beyond the threshold trains only when its sign is wrong. With
    # thr = 10, rows w and v go to -2F and +2F, a right outcome leaves them and
    # a wrong one moves them to -F and +F, inside the threshold.
    yield from seed_write(h, 0x0A)
    used_lrows = [lrow_a, lrow_b, dummy_lrow]
    addrs = {}
    for name in ("w", "v"):
        while True:
            addr = h.rng.getrandbits(36) << 12
            indices, lrow, _ = bm.address_fields(addr, F)
            if lrow not in used_lrows and all(
                    indices[f] not in [rows[r][f] for r in rows] for f in range(F)):
                break
        rows[name] = indices
        addrs[name] = addr
        used_lrows.append(lrow)
    steps = {"w": ((0, 0), (0, 0), (0, 0), (1, 16)), "v": ((1, 0), (1, 0), (1, 0), (0, 0))}
    for name, sequence in steps.items():
        for outcome, first_taken in sequence:
            first_low = 0 if (outcome, first_taken) == (1, 0) else 16
            meta = bm.pack_meta(rows[name], dummy_lrow, 0, first_taken, first_low)
            h.core.script.append(env.ScriptRetire(meta, outcome))
    yield lambda: not h.core.script and h.training_idle()
    for name, total in (("w", -F), ("v", F)):
        if sum(h.model.weights[f][rows[name][f]][0] for f in range(F)) != total:
            raise env.EnvError(f"row {name} did not train as planned")

    # Blocks whose indices are rows w, v, a and b
    items = [(addrs["w"], 0x0001, 0), (addrs["v"], 0x0001, 1),
             (taken_addr, 0x0001, 1), (not_taken_addr, 0x0001, 0)]
    expected_fields = {addrs["w"]: (bm.NONE_POS, 0), addrs["v"]: (0, 0),
                       taken_addr: (0, bm.NONE_POS), not_taken_addr: (bm.NONE_POS, bm.NONE_POS)}
    h.core.redirects = False
    h.core.retire_hold = True
    h.fetch.set_program(env.ListProgram(items))
    h.fetch.enabled = True
    h.fetch.stop_after = 4
    yield lambda: h.fetch.stop_after == 0 and not h.core.pending
    results = [(f.block.addr, f.meta) for f in h.core.path]
    for addr, meta in results:
        fields = bm.unpack_meta(meta, F)
        if (fields["first_taken"], fields["first_low"]) != expected_fields[addr]:
            raise env.EnvError(f"block {addr:x} predicted {fields}")
    h.saturated = [meta for addr, meta in results if addr in (taken_addr, not_taken_addr)]
    h.saturated_weights = [[list(row) if row else row for row in bank] for bank in h.model.weights]
    h.core.drop_all()
    h.software.read(bm.ADDR_TRAINED)
    h.software.read(bm.ADDR_THRESHOLD)
    yield lambda: h.software.idle()
    yield 20
    yield from sign_beyond_threshold(h)


# Taken and low bit of a position k taken updates after -4F, with thr = 2F
SIGN_STEPS = [(0, 0), (0, 0), (0, 0), (0, 1), (1, 1), (1, 1), (1, 0)]


def sign_beyond_threshold(h):
    """Negative re-read sums beyond the threshold, at every position.

    After a core reset, four not-taken updates take each weight of one row
    per bank to -4 (a sum of -4F) with thr = 4F. With thr = 2F, taken
    outcomes then train positions 15 down to 0 in turn, six updates each,
    which also retire the lower positions as not taken: those must not move.
    A block with all sixteen positions as branches is predicted after every
    update, and a redirect to its position 0, not taken, restores the zero
    history, so that it reads the same rows each time.
    """
    F = h.num_features
    h.core_reset(10)
    yield from after_core_reset(h)
    h.core.redirects = False
    h.core.retire_hold = True

    # Address bits 23:22 are cleared, so that the path bits of position 0
    # are zero and the repaired path history stays zero
    addr = (h.rng.getrandbits(36) << 12) & ~(0x3 << 22)
    rows, lrow, _ = bm.address_fields(addr, F)
    other_lrow = (lrow + 1) % 256
    h.fetch.set_program(env.ListProgram([(addr, 0xFFFF, 0)]))
    seen = {}

    def watch(cycle, out):
        if out["pred_valid"]:
            seen["bits"] = (out["pred_taken"], out["pred_low"])

    h.monitors.append(watch)

    def observe():
        h.fetch.stop_after = 1
        h.fetch.enabled = True
        yield lambda: h.fetch.stop_after == 0 and not h.core.pending
        h.fetch.enabled = False
        target = h.core.path[-1]
        if bm.unpack_meta(target.meta, F)["indices"] != rows:
            raise env.EnvError("the probe block did not read its own rows")
        h.core.forced = (target, 0, 0)
        yield 2
        h.core.drop_all()

    def update(outcome, first_taken, first_low):
        meta = bm.pack_meta(rows, other_lrow, 0, first_taken, first_low)
        h.core.script.append(env.ScriptRetire(meta, outcome))
        yield lambda: not h.core.script and h.training_idle()

    # Mispredicted and low-margin blocks alternate, so the threshold holds
    yield from seed_write(h, 4 * F)
    for i in range(4):
        yield from update(0, 15, 16) if i % 2 else update(0, 16, 0)
    if any(h.model.weights[f][rows[f]] != [-4] * 16 for f in range(F)):
        raise env.EnvError("the row did not reach -4 at every position")
    yield from seed_write(h, 2 * F)
    h.core.retire_hold = True
    yield from observe()
    if seen["bits"] != (0, 0):
        raise env.EnvError(f"the probe block predicted {seen['bits']} before the updates")
    for pos in range(15, -1, -1):
        for k in range(1, 7):
            yield from update(1 << pos, 16, 16) if k % 2 else update(1 << pos, pos, pos)
            yield from observe()
            taken, low = SIGN_STEPS[k]
            expected = ((0xFFFF << (pos + 1)) & 0xFFFF | taken << pos, low << pos)
            if seen["bits"] != expected:
                raise env.EnvError(f"position {pos} after {k} taken updates: {seen['bits']}")
    if h.model.thr != 2 * F:
        raise env.EnvError("threshold moved during the sign updates")
    h.software.read(bm.ADDR_TRAINED)
    yield lambda: h.software.idle()
    yield 20


def threshold(h):
    moves = {"up": 0, "down": 0, "top": 0}
    last = {"thr": None, "tc": None}

    def watch(cycle, out):
        m = h.model
        if last["thr"] is not None and m.thr is not None:
            if m.thr == last["thr"] + 1:
                moves["up"] += 1
            elif m.thr == last["thr"] - 1:
                moves["down"] += 1
            elif m.thr == 255 and last["thr"] == 255 and last["tc"] == 7 and m.tc == 0:
                moves["top"] += 1
        last["thr"], last["tc"] = m.thr, m.tc

    h.monitors.append(watch)
    yield h.core_ready

    # Random branches raise the threshold from zero, where no margin is low
    yield from seed_write(h, 0x00)
    start(h, env.Program(h.rng, size=40, style="random"), bubble=0.1)
    for _ in range(4):
        h.software.read(bm.ADDR_THRESHOLD, gap=60)
    yield 600
    yield from drain(h)

    # Taken branches on cleared tables are right with a low margin, which
    # lowers a high threshold
    clear = h.software.write(bm.ADDR_CLEAR, 1)
    yield done(clear)
    yield from seed_write(h, 0x60)
    h.software.read(bm.ADDR_THRESHOLD)
    start(h, env.Program(h.rng, size=24, style="taken", empty_share=0.0), bubble=0.05)
    for _ in range(4):
        h.software.read(bm.ADDR_THRESHOLD, gap=60)
    yield 700
    yield from drain(h)

    # At 255 the threshold holds. Seed loads in this traffic also meet
    # adaptations on the same edge, where the seed wins.
    yield from seed_write(h, 0xFF)
    start(h, env.Program(h.rng, size=40, style="random"), bubble=0.1)

    def meets():
        return sum(1 for _, kind in h.model.events if kind == "seed load with a threshold update")

    # Whether a load lands on a retire's edge depends on how the two clocks
    # line up. At 937.5 ps none of the first six does, so we send further
    # groups of six until one meets an adaptation.
    for _ in range(20):
        loads = [h.software.write(bm.ADDR_SEED, 0xFF, gap=2) for _ in range(6)]
        yield done(*loads)
        if meets():
            break

    # The hold shows only when the adaptation counter has climbed to +7 and
    # one more block mispredicts. Random branches get there after a varying
    # time, so we wait for it up to a bound.
    deadline = h.core_cycle + 1500
    yield lambda: moves["top"] or h.core_cycle >= deadline
    yield 100
    met = meets()
    if met == 0:
        raise env.EnvError("no seed load met an adaptation")
    h.software.read(bm.ADDR_THRESHOLD)
    h.software.read(bm.ADDR_SEED)
    yield lambda: h.software.idle()
    yield from drain(h)
    if not (moves["up"] and moves["down"] and moves["top"]):
        raise env.EnvError(f"threshold moves {moves}")
    h.notes.append(f"threshold steps: {moves['up']} up, {moves['down']} down, "
                   f"{moves['top']} held at 255, {met} seed loads on an adaptation edge")


def enable(h):
    yield h.core_ready
    program = env.Program(h.rng, size=40)
    start(h, program, bubble=0.1)
    yield 200
    before = [h.software.read(bm.ADDR_TRAINED), h.software.read(bm.ADDR_PREDICTIONS)]
    off = h.software.write(bm.ADDR_CTRL, 0)
    yield done(off)
    h.software.read(bm.ADDR_CTRL)
    yield 300
    during = [h.software.read(bm.ADDR_TRAINED), h.software.read(bm.ADDR_MISPREDICTED),
              h.software.read(bm.ADDR_PREDICTIONS), h.software.read(bm.ADDR_REDIRECTS)]
    yield done(*during)
    on = h.software.write(bm.ADDR_CTRL, 1)
    yield done(on)
    yield 300
    h.software.read(bm.ADDR_TRAINED)
    h.software.read(bm.ADDR_CTRL)
    yield lambda: h.software.idle()
    yield 20
    if not all(op.done for op in before):
        raise env.EnvError("reads before disabling did not finish")


def clear(h):
    seen = {"between": 0, "queued": 0, "plain": 0}
    previous = {"cmd": 0, "open": False, "queue": 0}

    def watch(cycle, out):
        m = h.model
        if m.clear_cmd and not previous["cmd"]:
            if previous["open"]:
                seen["between"] += 1
            if previous["queue"]:
                seen["queued"] += 1
            if not previous["open"] and not previous["queue"]:
                seen["plain"] += 1
        previous["cmd"] = m.clear_cmd
        previous["open"] = any(s is not None and s.kind == "read" for s in m.stages[:4])
        previous["queue"] = len(m.queue)

    h.monitors.append(watch)
    yield h.core_ready
    program = env.Program(h.rng, size=40, empty_share=0.0)
    start(h, program, bubble=0.1)
    yield 150

    # A clear in request traffic, with no update waiting
    h.core.retire_hold = True
    yield lambda: h.training_idle()
    op = h.software.write(bm.ADDR_CLEAR, 1)
    h.software.read(bm.ADDR_CLEAR)
    yield done(op)
    h.core.retire_hold = False
    yield 100

    # Clears that meet an update between its tokens, and queued entries
    for _ in range(4):
        h.core.retire_hold = True
        yield 40
        h.core.retire_hold = False
        yield lambda: len(h.model.queue) >= 3
        op = h.software.write(bm.ADDR_CLEAR, 1)
        yield done(op)
        h.software.read(bm.ADDR_CLEAR)
        yield 60
        if seen["between"] and seen["queued"]:
            break
    h.software.read(bm.ADDR_TRAINED)
    yield 150
    yield from drain(h)
    if not (seen["between"] and seen["queued"] and seen["plain"]):
        raise env.EnvError(f"clear cases {seen}")
    h.notes.append(f"clear commands taken: {seen['plain']} idle, {seen['between']} between "
                   f"an update's tokens, {seen['queued']} with queued entries")


def index_lag(h):
    F = h.num_features
    yield h.core_ready
    program = env.Program(h.rng, size=40, empty_share=0.1)
    preset = []
    for i in range(40):
        indices = [h.rng.randrange(256) for _ in range(F)]
        lowrng = (i // 7) % 2 == 0
        meta = bm.pack_meta(indices, h.rng.randrange(256), 0, 16 if lowrng else 0, 0 if lowrng else 16)
        preset.append((meta, 0))

    def pretrain():
        for meta, outcome in preset:
            h.core.script.append(env.ScriptRetire(meta, outcome))
        yield lambda: not h.core.script and h.training_idle()

    def run_path(bubble, extra):
        h.core.redirects = False
        h.core.retire_hold = True
        h.fetch.max_outstanding = 10 ** 6
        h.fetch.set_program(program, 0)
        h.fetch.enabled = True
        h.fetch.bubble = bubble
        h.fetch.stop_after = 90
        for meta, outcome in extra:
            h.core.script.append(env.ScriptRetire(meta, outcome))
        yield lambda: h.fetch.stop_after == 0 and not h.core.pending
        metas = [f.meta for f in h.core.path]
        h.core.drop_all()
        h.fetch.stop_after = None
        h.fetch.enabled = False
        return metas

    yield from pretrain()
    first = yield from run_path(0.0, [])

    # Rows that the path uses stay out of the second pass's training
    used = [set() for _ in range(F)]
    lrows = set()
    for meta in first:
        fields = bm.unpack_meta(meta, F)
        for f in range(F):
            used[f].add(fields["indices"][f])
        lrows.add(fields["lrow"])
    extra = []
    for i in range(30):
        indices = [h.rng.choice([r for r in range(256) if r not in used[f]]) for f in range(F)]
        lrow = h.rng.choice([r for r in range(256) if r not in lrows])
        mispred = i % 2 == 0
        meta = bm.pack_meta(indices, lrow, 0, 0 if mispred else 16, 16 if mispred else 0)
        extra.append((meta, 0))

    h.core_reset(10)
    yield from after_core_reset(h)
    yield from pretrain()
    second = yield from run_path(0.3, extra)

    def indices_of(metas):
        return [meta & ((1 << 80) - 1) for meta in metas]

    if indices_of(first) != indices_of(second):
        raise env.EnvError("index lag: the two passes gave different indices")
    h.software.read(bm.ADDR_PREDICTIONS)
    yield lambda: h.software.idle() and not h.core.script and h.training_idle()
    yield 20


def seed_reset(h):
    results = []
    seen = {"new_seed": False}

    def watch(cycle, out):
        if h.model.seed == 0x80:
            seen["new_seed"] = True

    h.monitors.append(watch)
    yield h.core_ready
    start(h, env.Program(h.rng, size=32), bubble=0.2)
    yield 150
    yield from drain(h)

    # The register side writes SEED as its own reset starts, so the seed is
    # taken but its load never reaches the core. The core reset ends at a
    # later edge in each pass, across the edge at which seed_stable changes.
    for length in range(5, 14):
        yield from seed_write(h, 0x7F)
        yield 20
        edge = h.csr_cycle
        yield lambda: h.csr_cycle != edge
        seen["new_seed"] = False
        h.core_reset(length)
        h.software.reset(4, parting=(bm.ADDR_SEED, 0x80))
        yield lambda: h.software.reset_left == 0 and h.model.csr_rst_r3 == 1
        yield h.core_ready
        read = h.software.read(bm.ADDR_THRESHOLD)
        yield done(read)
        if not seen["new_seed"]:
            raise env.EnvError("the parting seed write was not taken")
        results.append(read.result)
        yield 10
    if set(results) != {0x7F, 0x80}:
        raise env.EnvError(f"seed_reset thresholds {results}")
    h.notes.append("THRESHOLD after each reset exit: " + " ".join(f"{r:02x}" for r in results))


def training(h):
    stats = {"requests_between": 0, "bubbles_between": 0, "open": False}

    def watch(cycle, out):
        # The inputs still hold the previous cycle, so pair them with its slot
        if stats["open"]:
            if h.core_in.req_valid:
                stats["requests_between"] += 1
            else:
                stats["bubbles_between"] += 1
        m = h.model
        slot_is_request = m.stages[0] is not None and m.stages[0].kind == "req"
        stats["open"] = slot_is_request and any(
            s is not None and s.kind == "read" for s in m.stages[1:4])

    h.monitors.append(watch)
    yield h.core_ready
    program = env.Program(h.rng, size=24, empty_share=0.0)
    start(h, program, bubble=0.0)
    h.software.read(bm.ADDR_TRAINED, gap=100)
    yield 500
    h.fetch.bubble = 0.4
    yield 400
    h.fetch.bubble = 0.0
    h.software.read(bm.ADDR_TRAINED)
    h.software.read(bm.ADDR_LOWMARGIN)
    yield 300
    yield from drain(h)
    trained_rows = sum(1 for row in h.model.local if row is not None and any(row))
    if not (stats["requests_between"] and stats["bubbles_between"] and trained_rows):
        raise env.EnvError(f"training coverage {stats} local rows {trained_rows}")
    local_changed = local_fold_predictions(h)
    if local_changed == 0:
        raise env.EnvError("no prediction used a trained local row")

    # One local row takes outcomes at random positions, and a block without
    # branches reads it back between updates through its feature 0 index
    F = h.num_features
    probe = h.rng.getrandbits(36) << 12
    hashes, lrow, _ = bm.address_fields(probe, F)
    h.core.redirects = False
    h.core.retire_hold = True
    h.fetch.max_outstanding = 10 ** 6
    h.fetch.set_program(env.ListProgram([(probe, 0, 0)]))
    h.fetch.enabled = True
    h.fetch.bubble = 0.0
    folds = set()

    def read_back(cycle, out):
        if out["pred_valid"]:
            folds.add((out["pred_meta"] & 0xFF) ^ hashes[0])

    h.monitors.append(read_back)
    for _ in range(64):
        meta = bm.pack_meta(hashes, lrow, 0, bm.NONE_POS, bm.NONE_POS)
        h.core.script.append(env.ScriptRetire(meta, 1 << h.rng.randrange(16)))
    yield lambda: not h.core.script and h.training_idle()
    yield 10
    h.fetch.enabled = False
    yield lambda: not h.core.pending
    h.core.drop_all()
    h.notes.append(f"local row {lrow}: {len(folds)} different folds read back")
    if len(folds) < 32:
        raise env.EnvError("the local row read back too few values")


def local_fold_predictions(h):
    count = 0
    for cycle, item in h.retired:
        if isinstance(item, env.ScriptRetire):
            continue
        fields = bm.unpack_meta(item.meta, h.num_features)
        hashes, lrow, _ = bm.address_fields(item.block.addr, h.num_features)
        if fields["indices"][0] != hashes[0]:
            count += 1
    return count


SCENARIOS = {
    "workload": (workload, 11),
    "redirect": (redirect, 12),
    "redirect_window": (redirect_window, 13),
    "reset_core": (reset_core, 14),
    "reset_csr": (reset_csr, 15),
    "queue_full": (queue_full, 16),
    "saturation": (saturation, 17),
    "threshold": (threshold, 18),
    "enable": (enable, 19),
    "clear": (clear, 20),
    "index_lag": (index_lag, 21),
    "seed_reset": (seed_reset, 22),
    "training": (training, 23),
}


def command(period_ns):
    """Command line named in each file's header, with the period only when it is not the default."""
    if period_ns == PERIOD_NS:
        return GENERATOR
    return f"{GENERATOR} --period-ns {period_ns:g}"


def default_folder(period_ns):
    """tests/cases at the default period, else tests/cases_MHZ (tests/cases_1067 at 0.9375 ns)."""
    name = "cases" if period_ns == PERIOD_NS else f"cases_{round(1000 / period_ns)}"
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), name)


def generate(name, directory, period_ns=PERIOD_NS):
    scenario, seed = SCENARIOS[name]
    h = env.Harness(name, seed=seed, period_ns=period_ns)
    h.run(scenario)
    h.write_files(directory, command(period_ns))
    return h


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS,
                        help=f"core_clk period in ns (default {PERIOD_NS})")
    parser.add_argument("--out", help="output folder (default tests/cases, or tests/cases_MHZ "
                        "at another period)")
    parser.add_argument("runs", nargs="*", default=RUNS + NEGATIVE_RUNS)
    args = parser.parse_args()
    if args.period_ns <= 0:
        parser.error("--period-ns must be positive")
    out = args.out or default_folder(args.period_ns)
    os.makedirs(out, exist_ok=True)
    for name in args.runs:
        h = generate(name, out, args.period_ns)
        print(f"{name}: {h.core_cycle} core cycles, {h.csr_cycle} register cycles, "
              f"{h.model.counters[bm.ADDR_PREDICTIONS]} predictions, "
              f"{h.model.counters[bm.ADDR_REDIRECTS]} redirects, "
              f"{h.model.counters[bm.ADDR_TRAINED]} trained")
        for note in h.notes:
            print(f"    {note}")


if __name__ == "__main__":
    main()
