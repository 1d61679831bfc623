bpu interface
=============

``bpu`` is the conditional branch direction predictor of the big core. Fetch
sends a 64-byte fetch block on the request port, and seven cycles later the
prediction port gives a taken bit and a low-margin bit for each of the
sixteen 4-byte positions, with 96 bits of metadata. The core returns that
metadata with the real outcomes on the retire port, and sends a redirect
when it finds a mispredicted branch. Software reaches the block through a
small register port on its own clock.

This page is what is seen at the ports and registers. Every number and rule
that the testbench and the reference model need is given here once. The
``NUM_FEATURES`` parameter (F below) is 8 in the delivered block and may be
6 to 9. All figures below hold for every F unless the text says otherwise.


Ports
-----

Every input is registered on the first edge inside the block and every
output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz or 1,066.7 MHz (see Release 2.0), enters at
       the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``csr_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``req_valid``
     - in
     - 1
     - core
     - a fetch block is offered
   * - ``req_addr``
     - in
     - 48
     - core
     - byte address of the block; bits 5:0 are ignored
   * - ``req_mask``
     - in
     - 16
     - core
     - bit p set when position p holds a conditional branch
   * - ``req_ready``
     - out
     - 1
     - core
     - the block takes a request at the end of this cycle
   * - ``pred_valid``
     - out
     - 1
     - core
     - a prediction is on the port this cycle
   * - ``pred_taken``
     - out
     - 16
     - core
     - predicted taken, per position
   * - ``pred_low``
     - out
     - 16
     - core
     - low margin, per position
   * - ``pred_meta``
     - out
     - 96
     - core
     - metadata, returned at retire
   * - ``redir_valid``
     - in
     - 1
     - core
     - a redirect is offered (no ready)
   * - ``redir_tag``
     - in
     - 4
     - core
     - tag of the mispredicted block
   * - ``redir_pos``
     - in
     - 4
     - core
     - position of the mispredicted branch
   * - ``redir_taken``
     - in
     - 1
     - core
     - its correct direction
   * - ``ret_valid``
     - in
     - 1
     - core
     - a retired block is offered
   * - ``ret_meta``
     - in
     - 96
     - core
     - the block's metadata, as delivered
   * - ``ret_outcome``
     - in
     - 16
     - core
     - bit p set when position p was a taken branch
   * - ``ret_ready``
     - out
     - 1
     - core
     - the block takes a retire at the end of this cycle
   * - ``csr_req``
     - in
     - 1
     - csr
     - register access request (four-phase)
   * - ``csr_write``
     - in
     - 1
     - csr
     - 1 for a write
   * - ``csr_addr``
     - in
     - 4
     - csr
     - register address
   * - ``csr_wdata``
     - in
     - 32
     - csr
     - write data
   * - ``csr_ack``
     - out
     - 1
     - csr
     - access done
   * - ``csr_rdata``
     - out
     - 32
     - csr
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs (chain 15 is on ``csr_clk``)
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

A handshake on a valid and ready pair completes at the rising edge that
ends a cycle in which both are high. ``pred_taken``, ``pred_low`` and
``pred_meta`` keep their last values while ``pred_valid`` is low, and are
zero after a core reset. ``csr_rdata`` keeps its value between accesses and
is zero after a register domain reset. ``scan_out`` is low in the RTL. The
scan chains are added in layout, and from then on each ``scan_out`` shows
the last flop of its chain, so its value in the functional mode is not
defined and the testbench does not compare it.


Number formats and hashes
-------------------------

A weight is an 8-bit two's-complement number between -127 and +127. It is
never -128. A sum is the exact integer sum of F weights, held in
8 + ceil(log2 F) bits (11 bits at F = 8, 12 at F = 9), so it never wraps.
The threshold is an 8-bit unsigned number.

Position p of a sum predicts taken when the sum is 0 or more. It has a low
margin when the magnitude of the sum is below the threshold (``|sum| <
thr``).

Let ``A = req_addr[47:6]`` (42 bits). The address hashes are

.. code-block:: text

   base    = A[7:0] ^ A[15:8] ^ A[23:16] ^ A[31:24] ^ A[39:32] ^ {6'b0, A[41:40]}
   hash(f) = rotate_left_8(base, f mod 8) ^ f             feature f = 0 .. F-1
   lrow    = A[7:0] ^ A[15:8]                              local history row
   pbits(p) = p[1:0] ^ p[3:2] ^ A[1:0] ^ A[17:16]          path bits of position p

``rotate_left_8(x, k)`` moves bit i of x to bit (i + k) mod 8. The constant
``f`` is taken as 8 bits.

The path bits take address bits 7:6 and 23:22. With bits 7:6 alone, two
blocks whose bits 7:6 agree would insert the same path bits for the same
positions wherever they lie. Bits 23:22 separate blocks in different 4 MiB
regions, so the path history and the feature 1 index tell them apart. A
block's address enters the path bits only as ``A[1:0] ^ A[17:16]``, and
that value is what a checkpoint stores.

Feature 0 is the local history, feature 1 the path history, and features 2
to F-1 are global history segments 0 to G-1, with G = F - 2. Segment s
covers global history bits ``[b(s), b(s+1))`` with ``b(0) = 0`` and
``b(i) = 2^(8 - G + i)`` for i = 1 .. G:

.. list-table::
   :header-rows: 1

   * - F
     - segment bounds
   * - 6
     - 0, 32, 64, 128, 256
   * - 7
     - 0, 16, 32, 64, 128, 256
   * - 8
     - 0, 8, 16, 32, 64, 128, 256
   * - 9
     - 0, 4, 8, 16, 32, 64, 128, 256

Folding a bit string x to 8 bits gives bit j as the XOR of every bit x[k]
with k mod 8 = j, counting k from the start of the string. A string shorter
than 8 bits leaves the upper bits zero. The history fold of a state
(global history H, path history P) is a vector of F-1 bytes:
``fold(P)`` for feature 1 and ``fold(H[b(s+1)-1 : b(s)])`` for feature
2 + s. The local fold is the fold of the 128-bit local row, so the XOR of its
sixteen bytes.

The bank index of feature f is ``histfold(f) ^ hash(f)`` for f of 1 or
more, and ``fold(local row) ^ hash(0)`` for feature 0.


Predictor state
---------------

.. list-table::
   :header-rows: 1

   * - state
     - size
     - reset value
   * - global history H
     - 256 bits, bit 0 newest
     - 0
   * - path history P
     - 32 bits, bits 1:0 newest
     - 0
   * - history fold snapshots Q1, Q2, Q3
     - F-1 bytes each
     - 0
   * - checkpoint file
     - 16 entries
     - not reset
   * - next tag
     - 4 bits
     - 0
   * - threshold ``thr``
     - 8 bits
     - the register seed (see below)
   * - threshold counter ``tc``
     - 4 bits, -8 to +7
     - 0
   * - weight banks
     - F SRAMs of 256 rows x 16 weights
     - cleared after reset
   * - local history
     - one SRAM of 256 rows x 16 bytes
     - cleared after reset
   * - training queue
     - 8 entries
     - empty

Inserting a branch at position p with direction d shifts d into H
(``H = {H[254:0], d}``) and ``pbits(p)`` into P (``P = {P[29:0],
pbits(p)}``), using the address of the block that the branch belongs to.


Pipeline
--------

Every core cycle has one accept slot. A slot carries a request, a read
token, a write token, a clear token or nothing. Tokens are made inside the
block and take the place of a request, so ``req_ready`` is low in a cycle
whose slot holds a token. The slot then moves down the pipeline one stage a
cycle and never stalls.

.. list-table::
   :header-rows: 1

   * - stage
     - work for a prediction block
   * - 0
     - handshake; the request registers load at the end of the cycle
   * - 1
     - the local SRAM reads row ``lrow``
   * - 2
     - bank indices are formed and the index registers load
   * - 3
     - every weight bank reads its row
   * - 4
     - banks are added in pairs
   * - 5
     - the sums are complete
   * - 6
     - the branches are selected, the history is updated, the tag is given,
       the checkpoint is written and the output registers load
   * - 7
     - ``pred_valid`` is high

Latency is therefore 7 cycles from the handshake edge to the cycle in which
``pred_valid`` is high, and one block per cycle is accepted when no
training is pending.


Prediction
----------

In stage 6 a prediction block computes, for each position p,

.. code-block:: text

   taken(p) = enable & mask[p] & (sum(p) >= 0)
   low(p)   = enable & mask[p] & (|sum(p)| < thr)

``enable`` is the register bit as seen in the core domain (see Register
port). The block then inserts its branches: the positions whose mask bit is
set, in increasing order, up to and including the first with ``taken`` set,
at most two. With the mask empty nothing is inserted. So the first branch is
always inserted, and the second only if the first is not taken.

The metadata is laid out at fixed places for every F:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8f+7 : 8f
     - bank index of feature f, f = 0 .. F-1 (zero for f of F or more)
   * - 79:72
     - local row ``lrow``
   * - 83:80
     - tag
   * - 88:84
     - first position with ``taken`` set, 16 for none
   * - 93:89
     - first position with ``low`` set, 16 for none
   * - 95:94
     - zero

Tags are given in order, one per prediction block that reaches stage 6, and
the next tag wraps from 15 to 0. In the same cycle the block writes
checkpoint entry ``tag`` with the state before its own insertion: H, P, Q1,
Q2, its mask and ``A[1:0] ^ A[17:16]``.


Index lag
~~~~~~~~~

A block's indices leave out exactly the three prediction blocks accepted
before it, and include every older block, whatever tokens or idle slots lie
between them. So the same path gives the same indices with and without
training.

The block in stage 2 counts m, the valid prediction blocks in stages 3, 4
and 5. It takes its history fold from the list

* ``[fold(new), fold(H), Q1, Q2]`` when stage 6 holds a valid prediction
  block, where ``new`` is the state after that block's insertion,
* ``[fold(H), Q1, Q2, Q3]`` otherwise,

at position 3 - m, counting from 0. Whenever a prediction block passes
stage 6, the snapshots move down: ``Q3 = Q2``, ``Q2 = Q1``,
``Q1 = fold(H)`` with H before the insertion. A block with an empty mask
inserts nothing but still moves the snapshots, takes a tag and writes its
checkpoint, because it counts as one of the three blocks left out. So Q1 is the fold of the state
before the newest inserted block, Q2 before the one ahead of it, and so on.


Redirect
--------

A redirect is registered on the edge at the end of the cycle in which
``redir_valid`` is high, and acts in the next cycle. In that cycle:

* The state is restored from checkpoint entry ``redir_tag``, and the
  corrected branches of that block are inserted. These are the positions with
  the stored mask bit set and below ``redir_pos``, all not taken, followed by
  ``redir_pos`` itself with direction ``redir_taken``, keeping the first two.
  The path bits use the stored ``A[1:0] ^ A[17:16]``. The snapshots become
  ``Q1 = fold(stored H, stored P)``, ``Q2 = stored Q1`` and
  ``Q3 = stored Q2``.
* The next tag becomes ``redir_tag + 1``.
* Every prediction block in stages 1 to 6 is flushed. It gives no
  prediction, takes no tag, writes no checkpoint and inserts nothing.
  Read, write and clear tokens go on unchanged.

So every prediction block accepted on or before the edge that registers the
redirect is flushed. The request accepted on the next edge is the first of
the new path.

Note that the output registers also load on the edge that registers the
redirect. The prediction then on the port, in the cycle after
``redir_valid`` was high, belongs to the old path. Fetch must discard a
prediction in the cycle after each redirect it drives.

Only fifteen tags are safe, because a checkpoint is still written on the
edge that registers the redirect. A redirect driven in cycle c must name one
of the fifteen most recent tags delivered with ``pred_valid`` high in cycles
up to and including c, counting the blocks of a path that a later redirect
abandoned and leaving out only the prediction in the cycle after each
redirect. A tag outside that window restores an overwritten entry. The
testbench asserts this rule.

A redirect with an empty window (after a reset, say) is not allowed.


Retire and training
-------------------

A retire handshake loads the retire register. On the next edge the block is
decided, with ``fp`` and ``fl`` from bits 88:84 and 93:89 of its metadata:

.. code-block:: text

   fa      = first position with ret_outcome set, 16 for none
   e       = min(fa, fp)                 last executed position (16: all)
   mispred = (fa != fp)
   lowrng  = (fl != 16) & (fl <= e)
   train   = mispred | lowrng

With ``enable`` high the block then updates the threshold, counts, and
enters the queue if ``train`` is set. With ``enable`` low it is dropped.
A seed load on the same edge as an adaptation wins, so the threshold takes
the seed and ``tc`` is zero.

The threshold adapts on blocks that are mispredicted, and on blocks that
are correct and have a low margin:

.. code-block:: text

   mispred:          if tc == +7 { thr = min(thr + 1, 255); tc = 0 } else tc = tc + 1
   lowrng, correct:  if tc == -8 { thr = max(thr - 1, 0);   tc = 0 } else tc = tc - 1

A queue entry holds the stored bank indices, the local row, the outcomes
and e. ``ret_ready`` is registered: it is high in a cycle when the queue
entries plus the block in the retire register, both as they are after the
edge that starts the cycle, number fewer than 8. So a retire accepted
while seven entries are taken still finds room.

An update takes two slots. Its read token carries the entry's indices and
local row. In stage 1 it reads the local row into the local hold register;
in stage 3 each bank reads the indexed row, which it keeps in its hold
register and also sends through the adders. In stage 6 the trainer forms,
for each position p, with the sums of this re-read:

.. code-block:: text

   flag(p) = (p <= e) & ( (sum(p) >= 0) != outcome[p]  |  |sum(p)| < thr )

The write token comes exactly four cycles after the read token. In its
stage 1 it writes the local row back with ``outcome[p]`` shifted into the
low end of byte p for every p <= e. In its stage 3 each bank writes its
hold register back with weight p moved one step toward ``outcome[p]``
(+1 for taken, -1 for not taken, saturating at +127 and -127) for every p
with ``flag(p)`` set. Positions that are not branches retire as not taken,
so a low re-read sum there moves their weights toward not taken.

A training write and a prediction read of the same row never meet, because
each slot holds one of them. A prediction accepted before the write token
reads the old row, and one accepted after it reads the new row.


Slot order
~~~~~~~~~~

The kind of each slot is chosen on the edge that starts its cycle, from
state registered before that edge, in this order:

1. a write token, four cycles after its read token;
2. the next clear token, while a clear runs;
3. the first clear token, when a clear is pending and no update is between
   its two tokens;
4. a read token for the queue's oldest entry, when no update is between its
   tokens and no clear is pending or running;
5. otherwise a request: ``req_ready`` is high.

A table clear is 256 clear tokens for rows 0 to 255 in consecutive slots.
Choosing the first clear token ends the pending state, and a command taken
on that same edge leaves a clear pending again, so a second clear follows.
A queue entry leaves the queue on the edge that chooses its read token.
A clear token writes zero to its row of the local SRAM in stage 1 and of
every bank in stage 3. A clear is pending after every core reset and after
a clear command. So a clear never starts between an update's two tokens,
and no read token is issued from the first clear token to the last. Queue
entries that wait through a clear train afterwards, on the cleared rows.

With one update per eight blocks the slot pattern repeats every ten cycles
(one read token, three requests, one write token, five requests), which
gives 8 blocks per 10 cycles. Back-to-back updates give 3 blocks per 5.


Register port
-------------

The register port is a four-phase handshake on ``csr_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
steady, the block raises ``csr_ack`` (with ``csr_rdata`` for a read), the
requester drops ``csr_req``, and the block drops ``csr_ack``. A new request
may start once ``csr_ack`` is low.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0
     - CTRL
     - RW
     - 1
     - bit 0 enable
   * - 1
     - SEED
     - RW
     - 0x18
     - bits 7:0 threshold seed; a write also loads the threshold
   * - 2
     - CLEAR
     - RW
     -
     - a write starts a table clear and is acknowledged when its last token
       is issued; a read gives bit 0 set while a clear runs or is pending,
       and a clear runs until the edge that chooses its last token
   * - 8
     - PREDICTIONS
     - RO
     - 0
     - predictions delivered
   * - 9
     - TRAINED
     - RO
     - 0
     - blocks that entered the queue
   * - 10
     - MISPREDICTED
     - RO
     - 0
     - retired blocks with ``mispred`` set
   * - 11
     - LOWMARGIN
     - RO
     - 0
     - retired blocks with ``lowrng`` set
   * - 12
     - REDIRECTS
     - RO
     - 0
     - redirects that acted
   * - 13
     - THRESHOLD
     - RO
     -
     - bits 7:0 the current threshold

Other addresses read zero and ignore writes, as do writes to the read-only
registers. The counters are 32 bits wide, live in the core domain, wrap, and
count only while ``enable`` is high, except PREDICTIONS and REDIRECTS, which
always count. The core and counter reset values apply on a core reset; CTRL
and SEED reset with the register domain.

Each level crosses through a two-flop synchronizer in the other domain, and
these synchronizers have no reset. The seed crosses one bit a synchronizer.
``core_rst_s`` and ``csr_rst_s`` are each domain's own reset (the third flop
of its reset synchronizer) seen through such a synchronizer, and ``en_s`` is
used as it leaves its synchronizer.

Register domain, on each ``csr_clk`` edge when not in reset, with ``ack_s``,
``busy_s`` (clear pending or running) and ``core_rst_s`` the synchronized
core levels:

.. code-block:: text

   IDLE:   if csr_req & !core_rst_s:
             write CTRL:     enable = wdata[0];                 go ACK
             write SEED:     seed = wdata[7:0];                 go SEED1
             write CLEAR:    cmd = clear;                       go XWAIT
             read 8 .. 13:   cmd = read(addr);                  go XWAIT
             other read:     rdata = local value;               go ACK
             other write:                                       go ACK
   SEED1:  go SEED2
   SEED2:  cmd = seed;                                          go XWAIT
   XWAIT:  if !ack_s: req = 1;                                  go XREQ
   XREQ:   if ack_s: req = 0; rdata = read hold (reads only);   go ACK
   ACK:    if !csr_req:                                         go IDLE

``csr_ack`` is a register that is set on the edge on which the machine
enters ACK and cleared on the edge on which it leaves. The two wait states
before a seed load give the new seed time to cross before the core loads
it. The local value of a read is CTRL, SEED, ``busy_s`` in bit 0 for
CLEAR, or zero. A write leaves ``csr_rdata`` unchanged.

Core domain, on each ``core_clk`` edge when not in reset, with ``req_s``,
``csr_rst_s``, ``en_s`` and ``seed_s`` the synchronized register levels:

.. code-block:: text

   if req_s & !ack & !csr_rst_s & !clear_cmd:
       read:   read hold = counter or threshold; ack = 1
       seed:   thr = seed_stable; tc = 0; ack = 1
       clear:  clear pending = 1; clear_cmd = 1
   if clear_cmd & !clear pending & the last clear token is chosen: clear_cmd = 0; ack = 1
   if csr_rst_s: clear_cmd = 0
   if ack & !req_s: ack = 0
   seed samples = seed_s, registered on each edge, three deep
   seed_stable = the newest seed sample when all three samples agree

Core domain, on each ``core_clk`` edge in reset:

.. code-block:: text

   if !req_s: ack = 0
   clear_cmd = 0
   no command is taken, and the read hold keeps its value

The conditions use the values registered before the edge. A clear command
taken while a clear runs is acknowledged at the end of the next clear, which
the pending flag starts. ``seed_stable`` and the three seed samples behind
it have no reset and keep running while the core is in reset.

Because the seed bits cross one by one, ``seed_stable`` only takes a value
that all eight bits agree on, and a seed changing under a reset exit loads
either the old or the new value, never a mix. The command and the read hold are held
steady from the handshake's start to its end, so they cross as qualified
data.


Resets
------

Each reset is asynchronous at its port and passes a two-flop synchronizer
and a third flop in its own domain. The third flop's output is the domain
reset: every register with a reset value takes it on each edge at which the
domain reset is asserted. The ready and acknowledge registers also clear
whenever the synchronizer's second flop shows the reset, one edge earlier.
So ``req_ready``, ``ret_ready`` and ``csr_ack`` are low from the edge on
which the domain reset asserts until the first edge at which it is released,
no handshake completes while the logic behind it is in reset, and a
handshake can complete on the first edge at which the domain runs again.

A core reset alone:

* empties the pipeline and the queue, and drops every in-flight block and
  retire;
* zeroes H, P, the snapshots, the tag, ``tc``, the counters, the outputs
  and the clear command;
* keeps the acknowledge while the request level is up, and the read hold
  (which has no reset), so a command that the core finished before the
  reset is not taken again, and a read returns the value taken at its
  acknowledge;
* loads ``thr`` from ``seed_stable`` in every cycle of the reset;
* leaves a clear pending, so the tables are cleared before the first
  request is taken. ``ret_ready`` rises as soon as the reset ends, and
  ``req_ready`` after the 256 clear tokens.

The register port starts no access while it sees the core in reset, and the
core takes no command while it is in reset. A crossing that the core has
not yet acknowledged (a clear under way, say) waits for the core to leave
reset and is then taken again and done once. So ``csr_ack`` only rises for
work that the core has done, and an access that was waiting completes after
the core leaves reset. A core reset
also empties the fifteen-tag window: a redirect may only name tags delivered
after the reset ends.

A register domain reset alone zeroes the register machine, its request
level, ``csr_ack`` and ``csr_rdata``, and returns CTRL and SEED to their
reset values. The core sees the register domain in reset through a
synchronized level and ignores a request while it does; its own
acknowledge falls once the request level is low. A clear that had already
started or was pending goes on, but the clear command is forgotten, so no
acknowledge for it reaches the next access after the register domain leaves
reset. The new enable and seed reach the core through their
synchronizers, and the threshold keeps its value until the next seed load
or core reset.

A register domain reset returns the request level to idle, and a core reset
lets the acknowledge fall as soon as the request level is low, so what a
reset of one domain alone does never depends on earlier register traffic.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - in the same cycle
     - outcome
   * - redirect and request
     - the request is accepted on the edge that registers the redirect and
       is flushed
   * - redirect and the request of the next cycle
     - the request is kept and is the first of the new path
   * - redirect and retire
     - independent; the retire is decided as usual
   * - redirect and read, write or clear token
     - the tokens are never flushed
   * - redirect and a core reset
     - the reset wins and the redirect is lost
   * - two redirects in consecutive cycles
     - each acts in turn; the second's tag must be in the window of the
       first
   * - clear command and a running update
     - the clear waits for the write token
   * - clear command and queued entries
     - the entries wait and train after the clear
   * - training write and prediction read of one row
     - ordered by their slots
   * - retire while the queue is full
     - ``ret_ready`` is low, the retire waits
   * - register access during a core reset
     - held until the core leaves reset
   * - core reset after the core acknowledged a command, request level
       still high
     - the acknowledge stays high through the reset, the command is not
       taken again, and a read returns the value taken at the acknowledge
   * - core reset while a clear command waits for its last token
     - the command is forgotten, taken again once the core leaves reset,
       and acknowledged at the end of a clear that starts after the reset
   * - seed write and a core reset exit
     - the threshold is the old or the new seed

With ``enable`` low, requests are still accepted and answered at normal
latency with every position not taken and no low margin, the history still
takes those not-taken branches, redirects still act, and retires are
accepted and dropped.


Release 2.0
-----------

The core clock is the LPDDR5X rate divided by eight, and the chip comes in
two bins. Release 2.0 is one block for both:

.. list-table::
   :header-rows: 1

   * - bin
     - ``core_clk``
     - period
     - ``csr_clk``
   * - LPDDR5X 7500 MT/s
     - 937.5 MHz
     - 1,066.6 ps
     - 250 MHz (4 ns)
   * - LPDDR5X 8533 MT/s
     - 1,066.7 MHz
     - 937.5 ps
     - 250 MHz (4 ns)

Nothing changes at the ports between the two. Every port is cycle-exact at
either period, and the pins and their order are the same. The port budgets stay the same in ps, because they are flight time
across the core and the neighbours' clock-to-output, which the faster bin
does not shorten. They count from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``req_valid``, ``req_addr``, ``req_mask`` in
     - 480 ps
   * - ``req_ready``, ``pred_*`` out
     - 530 ps
   * - ``redir_*`` in
     - 580 ps
   * - ``ret_*`` in, ``ret_ready`` out
     - 430 ps
   * - register port, both ways
     - 1.6 ns on ``csr_clk``

The register port keeps its clock. Because ``csr_clk`` is asynchronous to
``core_clk`` and does not change with the bin, a register access in traffic
lands on a different core cycle at 937.5 ps than at 1,066.6 ps, so a
counter read in traffic can return another value. The testbench's traces
are therefore generated at each period.

Address bits 23:22 first entered the path bits in release 1.2, which made
the change as a metal-only ECO of release 1.1's layout.
