"""Cycle-accurate reference model of the bpu branch direction predictor."""

import math
from dataclasses import dataclass


# Clocking, as the testbench applies it

CSR_PERIOD_PS = 4000
CSR_FIRST_RISE_PS = 2250


def core_period_ps(period_ns):
    return 2 * math.floor(period_ns * 500 + 0.5)


def edges(period_ps):
    """Rising edges of both clocks in time order, as (time_ps, domain)."""
    half = period_ps // 2
    core_next = half
    csr_next = CSR_FIRST_RISE_PS
    while True:
        if core_next < csr_next:
            yield core_next, "core"
            core_next += period_ps
        else:
            yield csr_next, "csr"
            csr_next += CSR_PERIOD_PS


# Number formats and hashes

WEIGHT_MAX = 127
ROWS = 256
POSITIONS = 16
NONE_POS = 16
H_BITS = 256
P_BITS = 32
QUEUE_DEPTH = 8
SEED_RESET = 0x18

ADDR_CTRL, ADDR_SEED, ADDR_CLEAR = 0, 1, 2
ADDR_PREDICTIONS, ADDR_TRAINED, ADDR_MISPREDICTED = 8, 9, 10
ADDR_LOWMARGIN, ADDR_REDIRECTS, ADDR_THRESHOLD = 11, 12, 13


def rotate_left_8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def fold8(bits, width):
    folded = 0
    while width > 0:
        folded ^= bits & 0xFF
        bits >>= 8
        width -= 8
    return folded


def segment_bounds(num_features):
    groups = num_features - 2
    return [0] + [1 << (8 - groups + i) for i in range(1, groups + 1)]


def address_fields(addr, num_features):
    block = (addr >> 6) & ((1 << 42) - 1)
    base = 0
    for shift in (0, 8, 16, 24, 32):
        base ^= (block >> shift) & 0xFF
    base ^= (block >> 40) & 0x3
    hashes = [rotate_left_8(base, f % 8) ^ f for f in range(num_features)]
    lrow = (block & 0xFF) ^ ((block >> 8) & 0xFF)
    low_addr = (block ^ (block >> 16)) & 0x3
    return hashes, lrow, low_addr


def path_bits(pos, low_addr):
    return (pos & 3) ^ ((pos >> 2) & 3) ^ low_addr


def first_set(bits):
    for pos in range(POSITIONS):
        if (bits >> pos) & 1:
            return pos
    return NONE_POS


def pack_meta(indices, lrow, tag, first_taken, first_low):
    meta = 0
    for f, index in enumerate(indices):
        meta |= index << (8 * f)
    meta |= lrow << 72
    meta |= tag << 80
    meta |= first_taken << 84
    meta |= first_low << 89
    return meta


def unpack_meta(meta, num_features):
    indices = [(meta >> (8 * f)) & 0xFF for f in range(num_features)]
    return {
        "indices": indices,
        "lrow": (meta >> 72) & 0xFF,
        "tag": (meta >> 80) & 0xF,
        "first_taken": (meta >> 84) & 0x1F,
        "first_low": (meta >> 89) & 0x1F,
    }


def retire_decision(meta, outcome, num_features):
    fields = unpack_meta(meta, num_features)
    first_actual = first_set(outcome)
    first_taken = fields["first_taken"]
    first_low = fields["first_low"]
    executed = min(first_actual, first_taken)
    mispredicted = first_actual != first_taken
    low_range = first_low != NONE_POS and first_low <= executed
    return fields, executed, mispredicted, low_range


# Port values

@dataclass
class CoreInputs:
    rst_n: int = 0
    req_valid: int = 0
    req_addr: int = 0
    req_mask: int = 0
    redir_valid: int = 0
    redir_tag: int = 0
    redir_pos: int = 0
    redir_taken: int = 0
    ret_valid: int = 0
    ret_meta: int = 0
    ret_outcome: int = 0


@dataclass
class CsrInputs:
    rst_n: int = 0
    req: int = 0
    write: int = 0
    addr: int = 0
    wdata: int = 0


@dataclass
class Slot:
    kind: str
    valid: bool = True
    addr: int = 0
    mask: int = 0
    hashes: list = None
    lrow: int = 0
    low_addr: int = 0
    local_fold: int = 0
    indices: list = None
    sums: list = None
    entry: dict = None
    row: int = 0


class ModelError(AssertionError):
    pass


IDLE, SEED1, SEED2, XWAIT, XREQ, ACK = "IDLE", "SEED1", "SEED2", "XWAIT", "XREQ", "ACK"


class Bpu:
    """Both domains, stepped one rising edge at a time.

    On an edge every register of that domain samples values from before the
    edge, and the other domain's registers are read as they stand.
    """

    def __init__(self, num_features=8):
        if not 6 <= num_features <= 9:
            raise ValueError("NUM_FEATURES must be 6 to 9")
        self.num_features = num_features
        self.bounds = segment_bounds(num_features)
        self.sum_bits = 8 + math.ceil(math.log2(num_features))
        self.core_edge_count = 0
        # Edges on which rare requests met, for the stimulus generator
        self.events = []
        self._init_core()
        self._init_csr()

    # Initial state

    def _init_core(self):
        # Reset synchronizer, holding the sampled port level
        self.core_rst_s1 = 0
        self.core_rst_s2 = 0
        self.core_rst_r3 = 0

        # Synchronizers from the register domain, no reset
        self.req_s1 = self.req_s2 = 0
        self.csr_rst_s1 = self.csr_rst_s2 = 1
        self.en_s1 = self.en_s2 = 1
        self.seed_s1 = self.seed_s2 = None
        self.seed_d1 = self.seed_d2 = self.seed_d3 = None
        self.seed_stable = None

        self.weights = [[None] * ROWS for _ in range(self.num_features)]
        self.local = [None] * ROWS
        self.checkpoints = [None] * 16
        self.bank_hold = [None] * self.num_features
        self.local_hold = None
        self._reset_core_state()
        self.thr = None

    def _reset_core_state(self):
        F = self.num_features
        self.history = 0
        self.path = 0
        self.snapshots = [[0] * (F - 1) for _ in range(3)]
        self.next_tag = 0
        self.tc = 0
        self.counters = {a: 0 for a in range(ADDR_PREDICTIONS, ADDR_REDIRECTS + 1)}
        self.pred_valid = 0
        self.pred_taken = 0
        self.pred_low = 0
        self.pred_meta = 0
        self.req_ready = 0
        self.ret_ready = 0
        self.ack = 0
        self.clear_cmd = 0
        self.read_hold = 0
        self.stages = [None] * 7
        self.clear_pending = 1
        self.clear_running = 0
        self.clear_row = 0
        self.queue = []
        self.retire_reg = None
        self.redirect_reg = None

    def _init_csr(self):
        self.csr_rst_p1 = 0
        self.csr_rst_p2 = 0
        self.csr_rst_r3 = 0
        self.ack_s1 = self.ack_s2 = 0
        self.busy_s1 = self.busy_s2 = 1
        self.core_rst_c1 = self.core_rst_c2 = 1
        self._reset_csr_state()

    def _reset_csr_state(self):
        self.state = IDLE
        self.csr_req_level = 0
        self.csr_ack = 0
        self.csr_rdata = 0
        self.enable = 1
        self.seed = SEED_RESET
        self.cmd = None

    # Levels seen by the other domain

    def core_in_reset(self):
        return self.core_rst_r3 == 0

    def csr_in_reset(self):
        return self.csr_rst_r3 == 0

    def busy(self):
        return 1 if (self.clear_pending or self.clear_running) else 0

    # Outputs

    def core_outputs(self):
        return {
            "req_ready": self.req_ready,
            "pred_valid": self.pred_valid,
            "pred_taken": self.pred_taken,
            "pred_low": self.pred_low,
            "pred_meta": self.pred_meta,
            "ret_ready": self.ret_ready,
        }

    def csr_outputs(self):
        return {"csr_ack": self.csr_ack, "csr_rdata": self.csr_rdata}

    # Folds, sums and insertion

    def history_fold(self, history, path):
        folds = [fold8(path, P_BITS)]
        for s in range(self.num_features - 2):
            low, high = self.bounds[s], self.bounds[s + 1]
            segment = (history >> low) & ((1 << (high - low)) - 1)
            folds.append(fold8(segment, high - low))
        return folds

    def _check_weight(self, weight):
        if not -WEIGHT_MAX <= weight <= WEIGHT_MAX:
            raise ModelError(f"weight {weight} outside -127..+127")

    def _bank_sums(self, indices):
        sums = [0] * POSITIONS
        limit = (1 << (self.sum_bits - 1)) - 1
        for f in range(self.num_features):
            row = self.weights[f][indices[f]]
            if row is None:
                raise ModelError(f"bank {f} row {indices[f]} read before it was cleared")
            for pos in range(POSITIONS):
                self._check_weight(row[pos])
                sums[pos] += row[pos]
        for total in sums:
            if not -limit - 1 <= total <= limit:
                raise ModelError(f"sum {total} exceeds {self.sum_bits} bits")
        return sums

    def _insert(self, history, path, branches, low_addr):
        for pos, direction in branches:
            history = ((history << 1) | direction) & ((1 << H_BITS) - 1)
            path = ((path << 2) | path_bits(pos, low_addr)) & ((1 << P_BITS) - 1)
        return history, path

    def train_flags(self, sums, outcome, executed, thr):
        flags = 0
        for pos in range(POSITIONS):
            total = sums[pos]
            wrong = (total >= 0) != bool((outcome >> pos) & 1)
            if pos <= executed and (wrong or abs(total) < thr):
                flags |= 1 << pos
        return flags

    def _note(self, kind):
        self.events.append((self.core_edge_count, kind))

    # Core edge

    def core_edge(self, inp):
        self.core_edge_count += 1
        in_reset = self.core_rst_r3 == 0
        early = self.core_rst_s2 == 0

        # Free-running synchronizers
        req_level = self.csr_req_level
        csr_reset_level = 1 if self.csr_in_reset() else 0
        enable_level = self.enable
        seed_level = self.seed
        old_seed_s2, old_seed_d1, old_seed_d2, old_seed_d3 = self.seed_s2, self.seed_d1, self.seed_d2, self.seed_d3
        old_seed_stable = self.seed_stable
        old_req_s2, old_csr_rst_s2, old_en_s2 = self.req_s2, self.csr_rst_s2, self.en_s2

        self.core_rst_r3 = self.core_rst_s2
        self.core_rst_s2 = self.core_rst_s1
        self.core_rst_s1 = inp.rst_n
        self.req_s2, self.req_s1 = self.req_s1, req_level
        self.csr_rst_s2, self.csr_rst_s1 = self.csr_rst_s1, csr_reset_level
        self.en_s2, self.en_s1 = self.en_s1, enable_level
        self.seed_d3 = old_seed_d2
        self.seed_d2 = old_seed_d1
        self.seed_d1 = old_seed_s2
        self.seed_s2, self.seed_s1 = self.seed_s1, seed_level
        # The filter compares three registered samples of seed_s, as csr.sv does,
        # so seed_stable follows seed_s one edge later than the samples alone would
        if old_seed_d1 is not None and old_seed_d1 == old_seed_d2 == old_seed_d3:
            self.seed_stable = old_seed_d1

        if in_reset:
            # The core takes no command in reset. It keeps the acknowledge of a
            # finished command while the request level is up, so that command is
            # not taken again, and the read hold keeps its value; the clear
            # command is forgotten, so a clear not yet acknowledged is taken again.
            ack = self.ack if old_req_s2 else 0
            read_hold = self.read_hold
            self._reset_core_state()
            self.ack, self.read_hold = ack, read_hold
            self.thr = old_seed_stable
            if early:
                self.ret_ready = 0
            else:
                self.ret_ready = 1
            return

        self._core_run(inp, early, old_req_s2, old_csr_rst_s2, old_en_s2, old_seed_stable)

    def _core_run(self, inp, early, req_s, csr_rst_s, en_s, seed_stable):
        F = self.num_features
        stages = self.stages
        thr = self.thr

        req_handshake = self.req_ready and inp.req_valid
        ret_handshake = self.ret_ready and inp.ret_valid
        redirect = self.redirect_reg
        acting = redirect is not None

        new_history, new_path = self.history, self.path
        new_snapshots = self.snapshots
        new_tag = self.next_tag
        new_counters = dict(self.counters)
        new_pred_valid = 0
        new_taken, new_low, new_meta = self.pred_taken, self.pred_low, self.pred_meta
        new_thr, new_tc = thr, self.tc

        # Stage 6
        stage6 = stages[6]
        stage6_valid = stage6 is not None and stage6.kind == "pred" and stage6.valid and not acting
        if stage6_valid:
            taken = low = 0
            for pos in range(POSITIONS):
                if en_s and (stage6.mask >> pos) & 1:
                    total = stage6.sums[pos]
                    if total >= 0:
                        taken |= 1 << pos
                    if abs(total) < thr:
                        low |= 1 << pos
            branches = []
            for pos in range(POSITIONS):
                if (stage6.mask >> pos) & 1:
                    direction = (taken >> pos) & 1
                    branches.append((pos, direction))
                    if direction or len(branches) == 2:
                        break
            tag = self.next_tag
            self.checkpoints[tag] = {
                "history": self.history,
                "path": self.path,
                "q1": list(self.snapshots[0]),
                "q2": list(self.snapshots[1]),
                "mask": stage6.mask,
                "low_addr": stage6.low_addr,
            }
            new_history, new_path = self._insert(self.history, self.path, branches, stage6.low_addr)
            new_snapshots = [self.history_fold(self.history, self.path),
                             self.snapshots[0], self.snapshots[1]]
            new_tag = (tag + 1) % 16
            new_pred_valid = 1
            new_taken, new_low = taken, low
            new_meta = pack_meta(stage6.indices, stage6.lrow, tag, first_set(taken), first_set(low))
            new_counters[ADDR_PREDICTIONS] = (new_counters[ADDR_PREDICTIONS] + 1) & 0xFFFFFFFF
        elif stage6 is not None and stage6.kind == "read":
            entry = stage6.entry
            entry["flags"] = self.train_flags(stage6.sums, entry["outcome"], entry["executed"], thr)

        # Redirect acts
        if acting:
            stored = self.checkpoints[redirect["tag"]]
            if stored is None:
                raise ModelError(f"redirect to tag {redirect['tag']} restores an unwritten checkpoint")
            branches = []
            for pos in range(redirect["pos"]):
                if (stored["mask"] >> pos) & 1:
                    branches.append((pos, 0))
            branches.append((redirect["pos"], redirect["taken"]))
            branches = branches[:2]
            new_history, new_path = self._insert(stored["history"], stored["path"], branches,
                                                 stored["low_addr"])
            new_snapshots = [self.history_fold(stored["history"], stored["path"]),
                             list(stored["q1"]), list(stored["q2"])]
            new_tag = (redirect["tag"] + 1) % 16
            new_counters[ADDR_REDIRECTS] = (new_counters[ADDR_REDIRECTS] + 1) & 0xFFFFFFFF

        # Stage 3, weight banks
        stage3 = stages[3]
        if stage3 is not None:
            if stage3.kind == "pred" and stage3.valid:
                stage3.sums = self._bank_sums(stage3.indices)
            elif stage3.kind == "read":
                indices = stage3.entry["indices"]
                stage3.sums = self._bank_sums(indices)
                self.bank_hold = [list(self.weights[f][indices[f]]) for f in range(F)]
            elif stage3.kind == "write":
                entry = stage3.entry
                for f in range(F):
                    row = list(self.bank_hold[f])
                    for pos in range(POSITIONS):
                        if (entry["flags"] >> pos) & 1:
                            if (entry["outcome"] >> pos) & 1:
                                row[pos] = min(row[pos] + 1, WEIGHT_MAX)
                            else:
                                row[pos] = max(row[pos] - 1, -WEIGHT_MAX)
                        self._check_weight(row[pos])
                    self.weights[f][entry["indices"][f]] = row
            elif stage3.kind == "clear":
                for f in range(F):
                    self.weights[f][stage3.row] = [0] * POSITIONS

        # Stage 2, index registers
        stage2 = stages[2]
        if stage2 is not None and stage2.kind == "pred" and stage2.valid and not acting:
            ahead = sum(1 for k in (3, 4, 5)
                        if stages[k] is not None and stages[k].kind == "pred" and stages[k].valid)
            current = self.history_fold(self.history, self.path)
            if stage6_valid:
                choices = [self.history_fold(new_history, new_path), current,
                           self.snapshots[0], self.snapshots[1]]
            else:
                choices = [current] + self.snapshots
            folds = choices[3 - ahead]
            stage2.indices = [stage2.local_fold ^ stage2.hashes[0]] + \
                [folds[f - 1] ^ stage2.hashes[f] for f in range(1, F)]

        # Stage 1, local history
        stage1 = stages[1]
        if stage1 is not None:
            if stage1.kind == "pred":
                row = self.local[stage1.lrow]
                if row is None:
                    raise ModelError(f"local row {stage1.lrow} read before it was cleared")
                folded = 0
                for byte in row:
                    folded ^= byte
                stage1.local_fold = folded
            elif stage1.kind == "read":
                row = self.local[stage1.entry["lrow"]]
                if row is None:
                    raise ModelError("local row read by a read token before it was cleared")
                self.local_hold = list(row)
            elif stage1.kind == "write":
                entry = stage1.entry
                row = list(self.local_hold)
                for pos in range(POSITIONS):
                    if pos <= entry["executed"]:
                        row[pos] = ((row[pos] << 1) | ((entry["outcome"] >> pos) & 1)) & 0xFF
                self.local[entry["lrow"]] = row
            elif stage1.kind == "clear":
                self.local[stage1.row] = [0] * POSITIONS

        # Pipeline advance and flush
        moved = [None] * 7
        for k in range(1, 6):
            moved[k + 1] = stages[k]
            if acting and moved[k + 1] is not None and moved[k + 1].kind == "pred":
                moved[k + 1].valid = False
        stage0 = stages[0]
        if stage0 is not None and stage0.kind == "req":
            if req_handshake:
                hashes, lrow, low_addr = address_fields(inp.req_addr, F)
                moved[1] = Slot("pred", addr=inp.req_addr, mask=inp.req_mask,
                                hashes=hashes, lrow=lrow, low_addr=low_addr)
        else:
            moved[1] = stage0

        # Slot kind for the next cycle
        queue = list(self.queue)
        write_due = stages[3] is not None and stages[3].kind == "read"
        update_open = any(stages[k] is not None and stages[k].kind == "read" for k in (0, 1, 2))
        new_pending, new_running, new_row = self.clear_pending, self.clear_running, self.clear_row
        last_clear = False
        first_clear = False
        if write_due:
            choice = Slot("write", entry=stages[3].entry)
        elif self.clear_running:
            choice = Slot("clear", row=self.clear_row)
            new_row = self.clear_row + 1
            if self.clear_row == ROWS - 1:
                new_running = 0
                new_row = 0
                last_clear = True
        elif self.clear_pending and not update_open:
            choice = Slot("clear", row=0)
            new_pending = 0
            new_running = 1
            new_row = 1
            first_clear = True
        elif queue and not update_open and not self.clear_pending and not self.clear_running:
            choice = Slot("read", entry=queue.pop(0))
        else:
            choice = Slot("req")
        moved[0] = choice
        new_req_ready = 1 if (choice.kind == "req" and not early) else 0

        # Retire decision
        retired = self.retire_reg
        if retired is not None and en_s:
            fields, executed, mispredicted, low_range = retire_decision(
                retired["meta"], retired["outcome"], F)
            if mispredicted:
                new_counters[ADDR_MISPREDICTED] = (new_counters[ADDR_MISPREDICTED] + 1) & 0xFFFFFFFF
                if self.tc == 7:
                    new_thr = min(thr + 1, 255)
                    new_tc = 0
                else:
                    new_tc = self.tc + 1
            elif low_range:
                if self.tc == -8:
                    new_thr = max(thr - 1, 0)
                    new_tc = 0
                else:
                    new_tc = self.tc - 1
            if low_range:
                new_counters[ADDR_LOWMARGIN] = (new_counters[ADDR_LOWMARGIN] + 1) & 0xFFFFFFFF
            if mispredicted or low_range:
                queue.append({
                    "indices": fields["indices"],
                    "lrow": fields["lrow"],
                    "outcome": retired["outcome"],
                    "executed": executed,
                })
                new_counters[ADDR_TRAINED] = (new_counters[ADDR_TRAINED] + 1) & 0xFFFFFFFF
                if len(queue) > QUEUE_DEPTH:
                    raise ModelError("training queue overflow")
        new_retire = {"meta": inp.ret_meta, "outcome": inp.ret_outcome} if ret_handshake else None
        occupancy = len(queue) + (1 if new_retire is not None else 0)
        new_ret_ready = 1 if (occupancy < QUEUE_DEPTH and not early) else 0

        # Register handshake, core side
        new_ack, new_clear_cmd, new_read_hold = self.ack, self.clear_cmd, self.read_hold
        seed_load = False
        if req_s and not self.ack and not csr_rst_s and not self.clear_cmd:
            cmd = self.cmd
            if cmd is None:
                raise ModelError("core took a register request without a command")
            if cmd[0] == "read":
                if cmd[1] == ADDR_THRESHOLD:
                    new_read_hold = thr
                else:
                    new_read_hold = self.counters[cmd[1]]
                new_ack = 1
            elif cmd[0] == "seed":
                seed_load = True
                new_ack = 1
            elif cmd[0] == "clear":
                if first_clear:
                    self._note("clear command on the first clear token")
                new_pending = 1
                new_clear_cmd = 1
        if self.clear_cmd and not self.clear_pending and last_clear:
            new_clear_cmd = 0
            new_ack = 1
        if csr_rst_s:
            new_clear_cmd = 0
        if self.ack and not req_s:
            new_ack = 0
        if seed_load:
            if retired is not None and en_s and (new_thr != thr or new_tc != self.tc):
                self._note("seed load with a threshold update")
            new_thr = seed_stable
            new_tc = 0

        # Redirect register
        if inp.redir_valid:
            new_redirect = {"tag": inp.redir_tag, "pos": inp.redir_pos, "taken": inp.redir_taken}
        else:
            new_redirect = None

        # Commit
        self.stages = moved
        self.history, self.path = new_history, new_path
        self.snapshots = new_snapshots
        self.next_tag = new_tag
        self.counters = new_counters
        self.pred_valid = new_pred_valid
        self.pred_taken, self.pred_low, self.pred_meta = new_taken, new_low, new_meta
        self.thr, self.tc = new_thr, new_tc
        self.req_ready = new_req_ready
        self.ret_ready = new_ret_ready
        self.queue = queue
        self.retire_reg = new_retire
        self.redirect_reg = new_redirect
        self.clear_pending, self.clear_running, self.clear_row = new_pending, new_running, new_row
        self.ack, self.clear_cmd, self.read_hold = new_ack, new_clear_cmd, new_read_hold

    # Register domain edge

    def csr_edge(self, inp):
        in_reset = self.csr_rst_r3 == 0
        early = self.csr_rst_p2 == 0

        ack_level = self.ack
        busy_level = self.busy()
        core_reset_level = 1 if self.core_in_reset() else 0
        old_ack_s2, old_busy_s2, old_core_rst = self.ack_s2, self.busy_s2, self.core_rst_c2

        self.csr_rst_r3 = self.csr_rst_p2
        self.csr_rst_p2 = self.csr_rst_p1
        self.csr_rst_p1 = inp.rst_n
        self.ack_s2, self.ack_s1 = self.ack_s1, ack_level
        self.busy_s2, self.busy_s1 = self.busy_s1, busy_level
        self.core_rst_c2, self.core_rst_c1 = self.core_rst_c1, core_reset_level

        if in_reset:
            self._reset_csr_state()
            return

        state = self.state
        new_state = state
        if state == IDLE:
            if inp.req and not old_core_rst:
                if inp.write:
                    if inp.addr == ADDR_CTRL:
                        self.enable = inp.wdata & 1
                        new_state = ACK
                    elif inp.addr == ADDR_SEED:
                        self.seed = inp.wdata & 0xFF
                        new_state = SEED1
                    elif inp.addr == ADDR_CLEAR:
                        self.cmd = ("clear", inp.addr)
                        new_state = XWAIT
                    else:
                        new_state = ACK
                elif ADDR_PREDICTIONS <= inp.addr <= ADDR_THRESHOLD:
                    self.cmd = ("read", inp.addr)
                    new_state = XWAIT
                else:
                    if inp.addr == ADDR_CTRL:
                        self.csr_rdata = self.enable
                    elif inp.addr == ADDR_SEED:
                        self.csr_rdata = self.seed
                    elif inp.addr == ADDR_CLEAR:
                        self.csr_rdata = old_busy_s2
                    else:
                        self.csr_rdata = 0
                    new_state = ACK
        elif state == SEED1:
            new_state = SEED2
        elif state == SEED2:
            self.cmd = ("seed", ADDR_SEED)
            new_state = XWAIT
        elif state == XWAIT:
            if not old_ack_s2:
                self.csr_req_level = 1
                new_state = XREQ
        elif state == XREQ:
            if old_ack_s2:
                self.csr_req_level = 0
                if self.cmd[0] == "read":
                    self.csr_rdata = self.read_hold
                new_state = ACK
        elif state == ACK:
            if old_core_rst:
                self._note("core reset seen in ACK")
            if not inp.req:
                new_state = IDLE
        self.state = new_state
        self.csr_ack = 1 if (new_state == ACK and not early) else 0
