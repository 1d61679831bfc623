Release 1.2: the path-bits change as a metal-only ECO
=====================================================

Release 1.2 adds address bits 23:22 to the path bits (the bpu interface,
Release 1.2) by rewiring two spare gates on release 1.1's routed database,
with every cell where it was. The method is in the bpu design
specification (Release 1.2). This record covers the patch and its bench,
the netlist comparison, the three ECO attempts that the slew limit took,
and the clean ``make signoff`` that built both releases and judged them.

Patch and bench
---------------

``eco/rel12/design.patch`` changes one RTL line in the front
(``block_addr_low <= request_addr[1:0] ^ request_addr[17:16]``), the
model's ``address_fields``, the bench (case folder from ``+cases``) and the
generator. ``eco/rel12/cases.patch`` holds the 20 regenerated case files,
written twice by ``eco/rel12/make_cases_patch.sh`` with the same result.
The redirect run gained four blocks whose address bits 7:6 agree and whose
bits 23:22 are 0 to 3, with a taken branch at position 8, and forced
redirects into three of them (taken at 8, not taken at 4 and at 12). Two
other runs rested on release 1.1's path bits (design review E6): the
saturation run's probe address now clears bits 23:22, and the threshold
run waits for the hold at 255 up to 1,500 cycles.

The patched redirect run on release 1.1's RTL, with the patched bench:

.. code-block:: text

   BENCH FAIL run redirect core cycle 321: pred_meta expected 21057900412594cc67311a8c got 21057900412594cc6731198c

The byte that differs is the feature 1 (path) index. The older traffic
already moves it, because its bits 23:22 are random. With those bits
cleared in a scratch generation, the first failure came from the new
section, just after the first repair:

.. code-block:: text

   BENCH FAIL run redirect core cycle 1793: pred_meta expected 8872300de95c32745afa436 got 8872300de95c32745afa136

On the patched copy, ``signoff run signoff/bpu_rel12.toml --only
lock,design,bench,coverage,mutants`` passed at release 1.1's bars: lines
99.13% and branches 96.97% (the same six points uncovered), mutants 30 of
30 and 20 of 20. The patched bench on release 1.1's RTL with the default
folder passed all twelve runs, and ``tests/model_check.py`` passed in the
copy. The redirect run grew from 1,883 to 2,148 cycles, the threshold run
from 3,394 to 3,804.

Netlist comparison
------------------

``flow/netlist_diff.py`` compared the patched synthesis with release
1.1's final netlist on 256 random vectors, with scan_en low (39 s):

.. code-block:: text

   unnamed registers paired in order: _63619_ as _63799_, _63620_ as _63800_, _63621_ as _63801_
   34854 points compared on 256 random vectors with scan_en low, 2 differ (scan outputs, which the RTL ties low, left out)
   register u_front.block_addr_low[0]$_DFF_P_: next state changed, support u_front.request_addr[0]$_DFF_P_ u_front.request_addr[16]$_DFF_P_, truth table 0110
   register u_front.block_addr_low[1]$_DFF_P_: next state changed, support u_front.request_addr[17]$_DFF_P_ u_front.request_addr[1]$_DFF_P_, truth table 0110
   support u_front.request_addr[16]$_DFF_P_: true on no net, inverted on _11120_
   support u_front.request_addr[17]$_DFF_P_: true on no net, inverted on _11119_

Release 1.1's own synthesis against the same netlist gave no difference.
On release 1.1's synthesis with the inverter on ``pred_taken[3]`` made a
buffer, the script failed with ``FAIL output pred_taken[3]: differs``
(``make rel12-diff-negative``). The comparison is random simulation, not
a proof; sign-off's equivalence check is the proof.

Placement that decided the ECO
------------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
   * - ``u_front.block_addr_low[0]``, ``[1]``
     - (91.4, 28.6), (90.8, 35.4), logic band
   * - ``u_front.request_addr[0]``, ``[1]``
     - (65.8, 35.4), (66.0, 51.6), logic band
   * - ``u_front.request_addr[16]``, ``[17]``
     - (72.8, 148.0), (73.5, 134.7), in the SRAM channel by the north pins
   * - spare groups
     - band0 to band3 at y 35.6, history at y 21.9, index at y 46 to 48

``request_addr[16]`` and ``[17]`` sit in the SRAM channel next to their
pins, and every spare group lies in the logic band, so either input leg
from them runs about 100 um down the channel, driven by the SDFHx1's QN.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - spares and rule
     - route
     - slew at SS
     - verdict
   * - eco12-a (24436d3)
     - nearest spare by the centroid of the register and its drivers,
       XOR2 kinds first: ``spare_band1_0_xor2x2`` on bit 0,
       ``spare_index_1_xor2x2`` on bit 1 (75.5 um off)
     - 2,803 s, clean after four rounds
     - 13 pins over 300 ps on the ECO's extraction
     - not signed off; the database was lost to a rebuild of the stage
   * - eco12-b (f590bf6)
     - least new wire over every kind and polarity: band1's XOR2 (both
       inputs on QN nets) and XNOR2 (``_11119_`` and the true
       ``request_addr[1]``)
     - 2,518 s (router 2,352 s), clean after four rounds (126, 6, 6, 0)
     - 4 pins over 300 ps on the ECO's extraction; sign-off 323.7 ps at
       ``spare_band1_0_xor2x2/B`` (limit 320)
     - SIGNOFF FAIL, electrical alone (28 passed)
   * - clean-7 (aca8ea8)
     - as eco12-b, with input legs over 50 um routed at twice the layer
       spacing (``_11119_``, ``_11120_``)
     - running in clean-7 when this record was written
     - 
     - 

eco12-b's sign-off passed every other check: equivalence with the patched
synthesis, the RTL comparison, bench on RTL and both netlists, coverage,
mutants (30 of 30, 20 of 20), frozen (9 of 9; 0 cells added, removed,
resized or moved, 14 nets rerouted), slack (setup +71.2 ps at SS, hold
+9.9 ps at FF, as release 1.1), clocks, DRC, LVS, IR and power. The slew
line:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 445 s
           fail slew/func/SS: 1 pins over; worst spare_band1_0_xor2x2/B 0.3237 ns (at most 0.32)

On the ECO's extraction, ``_11120_`` read 306.9 ps at its driver and 328.1
ps at the spare's pin, and ``_11119_`` 221.9 ps and 230.9 ps. A repeater
would need a spare in the channel, and there is none, so the third attempt
cuts the leg's coupling with a non-default rule of twice the spacing.

Clean run clean-7
-----------------

Clean-7 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
aca8ea8 with an empty build folder, at the pinned eight threads, started
at 07:30 UTC on 2026-12-21. Release 1.1's branch finished first: every
report through the timing ECO equals clean-5's but its date and run-time
lines, its views equal clean-5's file for file (LEF, Liberty at SS and
FF, netlist, SDC, scan chains), and ``signoff run signoff/bpu.toml`` gave
SIGNOFF PASS with 28 passed and all 100 figures equal to clean-5's.
Release 1.2's branch (the metal ECO with the spaced legs, its views, its
sign-off and own checks) was still running when this record was written.

