Closure run clean-1
===================

The first whole sign-off run (signoff-final, on the database of eco-0606)
ended with ir, clocks and electrical failed and the clock skew in doubt.
Every fix that we could justify went into one new layout run from
synthesis on, committed as bfb4c88 and built by ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone with an empty build folder
(clean-1). Its placement and global route were first judged on the same
commit in the working build (place-0816 and grt-0837 are the clean run's
own stages, and the working build's placement was identical to the bit).

FIGURES_AND_VERDICT

Outline
-------

The die was 232.74 x 156.60 um, whose width is 1.486 times its height,
because the same 2.16 um margin went round a core of 1.5. The floorplan
check allowed 1% on the ratio and so passed it. The core stays as frozen
(228.42 x 152.28 um, 54.06%) and the east and west margins grow to
3.24 um, so the die is 234.90 x 156.60 um, exactly 1.5 times its height.
The floorplan check now compares the die's width with 1.5 times its
height in database units, and its negative run plants the old outline::

   FAIL die 232.740 x 156.600 um is not 1.5 x its height (width 232740 dbu against 234900)
   check-floorplan-negative: PASS check_floorplan.py failed the spoiled copy and named all 4 faults

The old outline also moves the east edge off the east pins, so the
negative run lists those pins too.

IR_SECTION

ELECTRICAL_SECTION

CLOCK_SECTION

ECO_SECTION

SPARES_SECTION

HOLD_SECTION

REBUILD_SECTION
