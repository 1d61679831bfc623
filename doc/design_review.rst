bpu design review
=================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. The first review found R1 to R11, and a
second review of the fixed plan found S1 to S5. The first full sign-off run
of the routed block then showed four cases in the plan itself, C1 to C4,
and the closure runs that followed showed C5 to C8. Each row names the
test or run that keeps its case settled. The runs of C2 to C4 have been
made: every closure run from clean-3 on holds the spares and passes
sign-off, its ECO stage adds and routes cells on the routed database, and
the clock check reads that run's sign-off parasitics (clean-5 for release
1.1). The plan of release 1.2, a metal-only ECO, was reviewed in the same
way (E1 to E5, below), and its runs added E6 to E10. The plan of release 2.0
followed (G1 to G5), and its work added G6 to G8.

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
     - Four-phase level handshakes. A register domain reset returns the
       request level to idle, and the core ignores requests while it sees
       the register domain in reset. A core reset keeps the core's
       acknowledge while the request level is up and takes no command, so a
       command finished before the reset is never taken again and the read
       hold stays steady. Enable and seed are levels.
     - ``reset_core`` and ``reset_csr`` runs, after odd and even command
       counts, with an access in the first cycle after. ``reset_core`` ends
       with core resets 0 to 4 cycles after a clear's acknowledge, each
       followed by a seed write and a threshold read, and with reads
       acknowledged just before a core reset.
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

Release 1.2
-----------

The release 1.2 plan changes the path bits (the bpu interface, Number
formats and hashes) by rewiring spare gates on release 1.1's routed database. The review
worked the plan through the released design by reading. The change itself
held: ``block_addr_low`` feeds only the index-stage copies, the
checkpoint's stored bits and the redirect's path bits, no metadata carries
address bits, and ``request_addr[17:16]`` is valid whenever the stage-2
clock gate opens. E6 to E10 came up in the runs themselves.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bench opens ``tests/cases/NAME.core`` from the project's root,
       where sign-off runs it, so the release 1.2 configuration's bench
       would read release 1.1's traces. Address bits 23:22 are random in
       the existing runs, so the first prediction whose feature 1 index
       moves would mismatch, and bench, gatesim, coverage and mutants
       would fail.
     - serious
     - The patched bench takes its case folder from ``+cases`` (default
       ``tests/cases/``), and the patched copy's design description passes
       the copy's folder.
     - the release 1.2 configuration's bench in CI and in sign-off
   * - E2
     - The design lists twelve runs, the most that sign-off's design check
       allows, so a separate run for the new term would fail the design
       check.
     - serious
     - The new stimulus (four blocks whose address bits 7:6 agree and
       whose bits 23:22 differ, taken branches, then redirects to three of
       them) goes into the ``redirect`` run's generator.
     - the patched ``redirect`` run fails on release 1.1's RTL (cycle 321,
       ``pred_meta`` feature 1 index; with the older traffic's bits 23:22
       cleared, cycle 1793, just after the first repair) and passes on the
       patched RTL
   * - E3
     - CI took 1,125 s, and a second sign-off call with bench, coverage
       and mutants on the patched copy adds about 250 to 350 s, past the
       20-minute aim.
     - moderate
     - The release 1.2 configuration takes lock, design, bench, coverage
       and mutants, the release 1.1 configuration lock, design and bench,
       and both calls run beside the flow's global placement, which shares
       no input with them.
     - CI's recorded time (runs/rel12.rst)
   * - E4
     - The spare gates, their tie cells and tie nets are do-not-touch, so
       disconnecting a spare's input from its tie net stops OpenROAD at
       the first edit.
     - moderate
     - The ECO clears the mark on the chosen spares and their tie nets
       only. Each tie cell stays in place with its output on the cut tie
       net, so the base layers are unchanged.
     - the ECO report, with the spares used and left
   * - E5
     - The timing ECO's route script reads and rewrites the fixed stage
       files of ``build/flow``, so run as is it would route release 1.1's
       timing ECO again and overwrite the files that the rebuild compares
       with clean-5.
     - moderate
     - Release 1.2 has its own flow folder, ``build/rel12/flow``. The
       metal ECO writes its database there and runs the unchanged route
       and finish scripts with the flow folder pointed at it. The
       ``[frozen]`` start stays release 1.1's final database.
     - the clean ``make signoff``, whose release 1.1 reports must equal
       clean-5's
   * - E6
     - Two bench runs rested on the release 1.1 path bits. The
       ``saturation`` run's probe block no longer read its own rows (the
       generator stopped), and the ``threshold`` run no longer reached the
       hold at 255 within its fixed wait.
     - moderate
     - The probe address clears bits 23:22, so its path bits stay zero,
       and the threshold run waits for the hold, up to 1,500 cycles.
     - the patched ``saturation`` and ``threshold`` runs in sign-off; the
       threshold run's seed loads on an adaptation edge fell from 2 to 1,
       still at its bar of one
   * - E7
     - The released netlist has no net that carries ``request_addr[16]``
       or ``request_addr[17]`` true. The scan flops give only QN, and
       synthesis fed the old hash through those inverted nets.
     - minor
     - The ECO picks the kind and polarity from the truth table: an XOR
       of the two inverted nets equals the XOR of the true values, so
       each bit takes an ``XOR2x2`` on both registers' QN nets.
     - the netlist comparison and ECO report (runs/rel12.rst)
   * - E8
     - The first choice took the spare nearest to the centroid of the
       register and its drivers, XOR2 kinds first, and sent bit 1 to the
       index group, 75.5 um off, although band1's XNOR2 was nearer. The
       ECO's extraction read 13 pins over 300 ps of slew.
     - moderate
     - Every kind and input polarity that makes the table is tried, and
       the unused spare with the least new wire is taken.
     - eco12-b: both bits on band1, 4 pins over 300 ps (runs/rel12.rst)
   * - E9
     - ``request_addr[16]`` and ``[17]`` sit in the SRAM channel by the
       north pins, and every spare group lies in the logic band, so the
       new leg of ``_11120_`` ran 113 um from an SDFHx1's QN. Sign-off read
       323.7 ps of slew at ``spare_band1_0_xor2x2/B``, over 320 ps, and
       no spare lies near enough to serve as a repeater.
     - moderate
     - Input legs over 50 um are routed at twice the layer spacing. A
       spare set by the request registers would let a buffer drive such a
       leg.
     - clean-8: no pin over 300 ps on the ECO's extraction, and sign-off's
       worst slew is release 1.1's, 276.2 ps at another pin (runs/rel12.rst)
   * - E10
     - The release 1.2 ECO recipe cleared its stage files with
       ``rm -f build/rel12/flow/7_*``, which also removed its own stamp.
       The make that built the ECO did not notice; the own checks, run by
       a make of their own, found the stamp missing and redid the
       comparison, the edit and the route before checking.
     - minor
     - The recipe removes every ``7_*`` file but ``7_eco.md5``.
     - clean-8 showed it; in clean-9, the clean run with the fix, the own
       checks of release 1.2 ran alone (runs/rel12.rst)

Release 2.0
-----------

The release 2.0 plan (the bpu design specification, Release 2.0) closes
release 1.2's function at 937.5 ps, with one macro for both speed grades.
It was reviewed the same way, by working cases through it, and the review
found G1 to G5. G6 to G8 came up while the plan was carried out.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The locked traces hold at 1,066.6 ps only. At 937.5 ps a register
       read in traffic lands on another core cycle, because ``csr_clk`` is
       asynchronous and unchanged, so ``csr_rdata`` mismatches and the
       grade's power would come from a cut-short run.
     - serious
     - The case generator takes a period and writes ``tests/cases_1067/``
       at 937.5 ps, which ``design_1067.json`` passes with ``+cases``. At
       1,066.6 ps the generator must reproduce ``tests/cases/`` byte for
       byte.
     - the grade's bench and power in sign-off (``signoff/bpu_1067.toml``),
       and ``make cases-check`` in CI with its negative run
   * - G2
     - A fix of the redirect port could move its wire into the restore
       path, because the select bits drive the checkpoint file's 16-to-1
       selection of 418 bits.
     - serious
     - The first timing step measures the restore path as its own class,
       and the fix is chosen from both figures with the stages read. The
       miss lay in hold delay cells, so the fix is in the flow and the RTL
       is unchanged (restore +63.2 ps at SS).
     - the first timing step's table in the run records, and the restore
       path reported beside the loop in every later run
   * - G3
     - One functional SDC cannot serve both configurations. Scan budgets
       stated in ns would fail at the other period, and the loop check
       would judge the wrong period.
     - moderate
     - An SDC for each period around the common file, with the scan
       budgets given as a share of the period.
     - both configurations' ``sdc`` checks in sign-off
   * - G4
     - Release 2.0's lock fails the lock check of the old releases.
     - serious
     - Releases 1.1 and 1.2 are rebuilt in a checkout whose lock folder
       holds only ``signoff/bpu.limits.toml``, and the README says how.
     - the README's note on rebuilding releases 1.1 and 1.2, with the lock
       check run at f3eec3c with each lock
   * - G5
     - The floorplan check's utilization window (-3.2% to +2.5% around
       54%) would fail a netlist for the grade that upsized by a few
       percent, although the outline is right.
     - moderate
     - The check holds the outline and pins to release 1.2's and bounds the
       starting utilization at 57%.
     - the floorplan check in CI with its negative run
   * - G6
     - The own history-loop check extracted its own parasitics. On release
       1.2's routed database it read 487.3 ps at 1,066.6 ps, where
       sign-off's SS parasitics give 312.7 ps for the same paths
       (``has_first`` to ``global_history[231]``), 175 ps kinder.
     - moderate
     - The check reads sign-off's SS parasitics, as the clock tree check
       does.
     - the own history-loop check on sign-off's parasitics in the clean
       ``make signoff`` (clean-12: 219.9 ps at 937.5 ps, restore path
       70.5 ps)
   * - G7
     - At 937.5 ps the crossing bound of 1000 ps was over one core period,
       so the seed bits were no longer sure to reach their first stages
       within one core sample of each other.
     - moderate
     - The bound is 900 ps.
     - sign-off's timing and crossings checks at both periods
   * - G8
     - The reference model took its stable seed from the synchronized seed
       and two delayed copies, one core edge ahead of the RTL, which
       compares three registered samples. At 1,066.6 ps no core reset of
       the seed_reset run ends on that edge, but at 937.5 ps two of them
       do, and the 937.5 ps traces expected THRESHOLD 0x80 where the RTL
       loads 0x7F (csr cycle 638).
     - moderate
     - The model and the interface's pseudo-code follow the released RTL's
       three registered samples. The 1,066.6 ps traces are unchanged byte
       for byte, and at 937.5 ps only the seed_reset run's register file
       changes.
     - the seed_reset run at 937.5 ps in the bench of
       ``signoff/bpu_1067.toml``, and ``make cases-check``
