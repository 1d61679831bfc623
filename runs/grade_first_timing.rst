First timing step of the 937.5 ps grade
========================================

Before any new layout we timed release 1.2's routed database (clean-8's
``build/rel12/flow/7_eco.odb``) with sign-off's parasitics of that run
(``parasitics/SS.spef`` and ``FF.spef``) and the 937.5 ps functional
constraints, one corner a session, with ``flow/timing_classes.tcl``. The
script sorts every failing endpoint into a class by its worst path's start
and end, and reports the restore path, the loop and the redirect port path
whether they fail or not. The Liberty is the kit's (sign-off's copies of
the sequential views differ only in the clock gates' test pin).

Failing endpoints by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS: endpoints
     - worst (ps)
     - hold at FF: endpoints
     - worst (ps)
   * - request inputs
     - 0
     -
     - 0
     -
   * - prediction outputs, ``req_ready``
     - 0
     -
     - 0
     -
   * - redirect inputs
     - 10
     - -57.9
     - 0
     -
   * - retire port
     - 0
     -
     - 0
     -
   * - register port, scan ports
     - 0
     -
     - 0
     -
   * - SRAM outputs and inputs
     - 0
     -
     - 0
     -
   * - trees
     - 0
     -
     - 0
     -
   * - training
     - 0
     -
     - 0
     -
   * - loop
     - 0
     - +183.6 (not failing)
     - 0
     - +84.1 (not failing)
   * - restore path
     - 0
     - +63.2 (not failing)
     - 0
     - +16.0 (not failing)

All ten failing endpoints are ``u_history.redirect_select[*]``, from
``redir_tag[3]``. The worst loop path runs from ``u_history.has_first`` to
``u_history.global_history[231]`` and the worst restore path from
``u_history.redirect_select[13]`` to ``u_history.global_history[169]``.
At 1066.6 ps the same database met everything with +71.2 ps, so the
register paths had kept at least 129.1 ps more than they needed.
Sign-off's own slack check on a copy of the same database
(``signoff run signoff/bpu_1067.toml --only slack``) agreed:

.. code-block:: text

   setup/func/SS: -0.057882 ns ... redir_tag[3] to u_history.redirect_select[15]$_SDFF_PN0_/D; 10 of 23515 endpoints miss, by 0.2232 ns in all

and its worst hold was +9.9 ps at FF.

Stages of the worst redirect path
---------------------------------

.. code-block:: text

   Startpoint: redir_tag[3] (input port clocked by core_clk)
   Endpoint: u_history.redirect_select[15]$_SDFF_PN0_
        283.7   clock at the mean arrival (reference register)
        580.0  863.7 v input external delay
        101.9  968.2 v hold5466/Y (HB4xp67_ASAP7_75t_R)
         46.8 1015.0 v input3909/Y (BUFx2_ASAP7_75t_L)
         44.3 1059.3 v _53934_/Y (BUFx2_ASAP7_75t_SL)
         18.2 1077.5 v _63684_/Y (AND4x1_ASAP7_75t_SL)
        106.7 1184.2 v ecohold_76555/Y (HB4xp67_ASAP7_75t_R)
              1181.2   capture clock at the register (243.7 ps after the edge)
                 -57.9   slack (VIOLATED)

The data path takes 320.6 ps, and 208.6 ps of it are two hold delay
cells: ``hold5466`` at the port, put in by placement's hold repair against
an ideal clock, and ``ecohold_76555`` at the D pin, put in by the ECO
stage at 1066.6 ps, where the endpoint had setup to spare. The wire, the
port buffer, the select fanout and the decode take 112 ps. The register's
clock runs behind the redirect gate and arrives 40 ps ahead of the mean,
which costs setup here and gives hold.

Hold does not need those cells. ``redirect_select[3]`` has no delay cell
and keeps +24.9 ps of hold at FF (data at 225.0 ps against a required
200.1 ps), and ``redirect_select[15]`` would keep about +14 ps without the
ECO's cell.

Choice of fix
-------------

The miss is in the flow, not in the RTL, so no RTL change was made for the
grade. The restore path keeps +63.2 ps and the loop +183.6 ps at 937.5 ps,
so moving the redirect registers or their decode would only spend restore
slack on a port path that fails for another reason. The flow changes:

* placement no longer repairs hold on paths from the data input ports,
  which it times against an ideal clock; their hold is repaired after the
  tree, where the clock arrivals are real and ``repair_timing -hold`` keeps
  setup;
* the ECO stage already gives a delay cell only to an endpoint with 100 ps
  of setup slack at SS, which the redirect paths no longer have at 937.5 ps.

The own history-loop check was run on the same database for this step and
read 487.3 ps at 1066.6 ps, where the path above gives 312.7 ps on
sign-off's parasitics. The check extracted its own parasitics, so it now
reads sign-off's SS parasitics as the clock tree check does (183.6 ps at
937.5 ps on this database, restore path 63.2 ps), and it reports the
restore path beside the loop.
