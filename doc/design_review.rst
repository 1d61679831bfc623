bpu design review
=================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. The first review found R1 to R11, and a
second review of the fixed plan found S1 to S5. The first full sign-off run
of the routed block then showed four cases in the plan itself, C1 to C4.
Each row names the test or run that keeps its case settled. C3 and C4 are
in the flow, but their runs (the sign-off run of the layout that holds the
spares, and the ECO stage on a routed database of it) have not been made
yet, and the clock check of C2 waits for that sign-off run's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A request accepted on the edge that registers a redirect was sent
       before fetch knew of it, yet it kept its slot, put old-path bits into
       the restored history and took the next tag.
     - serious
     - Every prediction block accepted on or before that edge is flushed.
     - ``redirect`` run, with a request in the redirect's cycle and in the
       next
   * - R2
     - At nine features, nine weights of +127 add to 1,143, which wraps in
       11 bits to -905. The position predicts not taken with a wide margin
       and can never train out of it.
     - serious
     - Sums are 8 + ceil(log2 F) bits. An unpaired bank passes the first
       tree level and sits at the east end of the row.
     - ``saturation`` run at the chosen size, and the model at sizes 6
       to 9
   * - R3
     - A flush by stage killed a read token, so the hold registers kept an
       older row and the write token wrote it into this update's row.
     - moderate
     - Only prediction blocks are flushed. Read, write and clear tokens
       always complete.
     - ``redirect`` run, against every stage of both tokens
   * - R4
     - The local SRAM output lasts one cycle, so four cycles later the
       write token had no old row to shift the outcomes into.
     - moderate
     - A 128-bit hold register in ``local_history``.
     - ``training`` run, with bubbles and back-to-back requests between
       the tokens
   * - R5
     - On the edge that registers a redirect, stage 6 still writes a
       checkpoint and overwrites the sixteenth-oldest tag.
     - moderate
     - Only the fifteen most recent tags may be named, stated cycle by
       cycle in the interface.
     - bench assertion, and the ``redirect`` run to the oldest safe tag
   * - R6
     - With seven entries in use and a clear holding the trainer, a second
       retire was accepted while the first was still in the retire stage
       and found the queue full.
     - serious
     - ``ret_ready`` is registered and counts the retire stage as well as
       the queue.
     - ``queue_full`` run, filling the queue during a clear
   * - R7
     - With toggle crossings, a core reset alone after an odd number of
       register commands replayed the last one (a clear, say), and a
       register reset alone looked like a new command.
     - serious
     - Four-phase level handshakes. Each side's reset returns its own level
       to idle, the core ignores requests while it sees the register domain
       in reset, and enable and seed are levels.
     - ``reset_core`` and ``reset_csr`` runs, after odd and even command
       counts, with an access in the first cycle after
   * - R8
     - ``req_ready``, loaded high the edge before reset took effect, let
       fetch hand over a block that never got a prediction. A gated group
       with its enable low never saw its reset.
     - serious
     - Ready and acknowledge outputs are low from the first edge at which
       their domain's reset acts. Resets are synchronous and part of every
       clock gate's enable.
     - ``reset_core`` and ``reset_csr`` runs, and the four-state reset
       simulation
   * - R9
     - With the SRAM row in the south, the farthest register was 400 um of
       clock wire from the southwest corner, about 375 to 393 ps of
       insertion against 350 ps.
     - serious
     - SRAM row along the north edge (MX and R180), trunk on M7 at double
       width, tree RC set for M7, SLVT clock buffers if still short.
     - clock insertion and skew script on the routed design at SS
   * - R10
     - The budget of ``req_ready`` was given as both 530 ps and 480 ps.
     - moderate
     - 530 ps, because fetch reads it with the prediction. ``ret_ready``
       takes 430 ps. The locked limits say the same.
     - sign-off ``sdc`` check in both modes
   * - R11
     - A 12 um channel gives about 550 usable tracks for 534 nets, before
       any cell uses M3.
     - moderate
     - Channels sized from the final outline, 16 um or more where it fits.
       The read bus is routed over the SRAMs on M7 and the macro straps
       leave room for it.
     - global-route congestion map and overflow of the first placed
       design, kept in ``runs/``
   * - S1
     - The index history depended on bubbles. One update per eight blocks
       shifted the global history of six of the eight blocks by up to two
       bits, so predictions missed the trained rows.
     - serious
     - The lag is counted in blocks. Every index leaves out exactly the
       three preceding prediction blocks, using fold snapshots Q1 to Q3
       kept in ``history`` and saved in the checkpoints.
     - ``index_lag`` run
   * - S2
     - A flushed block still gave a prediction in the cycle after a
       redirect, because the output registers load on the edge that
       registers the redirect.
     - serious
     - Specified: that prediction belongs to the old path and fetch
       discards it. The model and bench follow.
     - ``redirect`` run
   * - S3
     - A table clear that started between an update's two tokens left old
       weights in the tables.
     - moderate
     - A clear starts only when no update is between its tokens, and no
       read token is sent from the first clear token to the last.
     - ``clear`` run
   * - S4
     - The 8-bit seed crossed through separate bit synchronizers, so a
       reset exit could load a mix of old and new bits (0x7F to 0x80 giving
       0x00 or 0xFF).
     - moderate
     - The core keeps ``seed_stable``, which takes only a value that three
       synchronized samples in a row agree on. The seed bits' crossing is
       bounded under one core period by ``set_max_delay``.
     - ``seed_reset`` run, and the constraints
   * - S5
     - What ``enable`` = 0 does at the ports was not defined, and one
       reading hangs the core.
     - serious
     - ``enable`` resets to 1. With it low, requests are answered at normal
       latency with no position taken and no low margin, and retires are
       accepted and dropped.
     - ``enable`` run
   * - C1
     - The die was 232.74 x 156.60 um, width 1.486 times height, because
       the margin was the same on all four sides of a 1.5 core. The
       floorplan check allowed 1% on the ratio and hid it.
     - moderate
     - The core stays as frozen and the east and west margins grow to
       3.24 um, so the die is 234.90 x 156.60 um, exactly 1.5. The check
       holds the die's ratio to the database unit.
     - ``check-floorplan``, and ``check-floorplan-negative`` with the old
       outline planted
   * - C2
     - The project's clock check took each register's arrival midway
       between early and late on its own extraction, so its latest
       arrival (260 ps) lay below sign-off's mean (307 ps) of the same
       tree, and it could not stand for the 350 ps and 80 ps targets.
     - moderate
     - Insertion is the latest late arrival at a ``core_clk`` register at
       SS with the 5% derate, on sign-off's own parasitics, and skew the
       latest minus the earliest. SRAM clock pins are listed apart.
     - ``clock_tree`` check and its negative run
   * - C3
     - The 53 ps kept on the history loop is meant for a metal ECO after
       first silicon, but the layout had no cells that such an ECO could
       wire in.
     - moderate
     - 64 spare gates of the loop's kinds, each with its own tie cell, are
       placed beside the index registers, beside the global history and
       along the logic band.
     - placement report of the spare groups, and the sign-off run on the
       layout that holds them
   * - C4
     - The ECO stage could only swap Vt twins, because its incremental
       detailed route took up every net of the block (986,330 violations
       after a third of its first round). Neither the last timing misses
       of a run nor a metal ECO after release could add a cell.
     - moderate
     - The ECO stage reads its own extraction, repairs with buffers,
       sizing and swaps, legalizes with every other cell locked, destroys
       the wires of the touched nets only, and routes them by incremental
       global and detailed routing.
     - ECO report of the layout run, with cells added, nets rerouted, run
       time and slack before and after
   * - C5
     - Detailed routing cost the first routed closure layout about 106 ps
       of setup at SS against its global route (+31.1 to -74.8 ps). On the
       same wiring the global-route estimates read +14.0 ps where the
       extraction read -74.8 ps: the kit's wire values, correlated on other
       designs, made the history unit's long select nets 20 to 30% too
       fast.
     - moderate
     - The flow's estimates take the kit's wire resistance times 1.5 and
       capacitance times 1.05, the factors that brought the estimate of
       that wiring to -87.9 ps.
     - clean-3: +54.9 ps at SS estimated at global route, +92.6 ps in
       sign-off; hold moved the other way (+15.0 estimated, +1.6 ps in
       sign-off at FF)
   * - C6
     - The only clock pin over 60 ps of slew at TT on the first routed
       closure layout (76.6 ps) belonged to a register that the tree
       builder hung straight on a branch buffer 90 um away; the leaf-buffer
       move reaches only buffers that drive registers alone.
     - moderate
     - Each register on a branch net gets a leaf buffer of its own at the
       register (four on that layout's tree).
     - tree report; clean-3's tree had no register on a branch net, and
       sign-off read 40.7 ps of clock slew at TT at worst
   * - C7
     - The ECO's rule of routing every net of the cells within 1 um of an
       edit took in 4,059 untouched nets for 80 edited cells, so its
       detailed route was as slow as a full one (23,693 violations after
       its first round).
     - moderate
     - Only the touched nets are routed; a stop on a pin without access
       (DRT-1231) adds that pin's net and routes again from the same
       global route.
     - ECO report of clean-3: 70 nets routed in one try, 2,468 s, clean
       after four rounds
   * - C8
     - Release 1.0 held +1.6 ps of hold at FF in sign-off where the closure
       plan asked for about +10 ps. The ECO's ``repair_timing -hold``
       judged a net that it inspected on a placement estimate, which the
       scaled wire values make slow, and saw the worst endpoint at +23.5
       ps where the extraction read -1.0 ps; a second round made no edit.
     - moderate
     - The ECO first puts a delay cell at the pin of each hold endpoint
       under the margin on its extraction, where 100 ps of setup slack at
       SS are to spare. Placed at its instance's centre, the cell for an
       SRAM pin landed on the macro's far side and broke the slew limit
       (clean-4, 326.8 ps); it is placed at the pin.
     - clean-4 (+10.2 ps at FF, one slew failure) and release 1.1 (38
       cells, +9.9 ps at FF, +71.2 ps setup at SS, SIGNOFF PASS)
