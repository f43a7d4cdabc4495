Output tables with the block's wire
===================================

Release 1.1's Liberty models took each output's delay and transition tables from the driving
buffer's lumped load. At each port's own load they were exact, but a chip load behind the pin
arrived later than the model, by up to 12.3 ps with 10 fF added and 48.9 ps with 40 fF
(``scan_out[13]`` at FF, run record *Output load sweep on flow run 17*), and the transition
tables gave the buffer's output slew rather than the slew at the pin. This record covers the
change of ``flow/views.tcl`` that times the output tables with the wire, the own check that now
compares every output of the models with timing away from the own load, and the views built
with them on flow run 20's final database. The generator has since timed more loads where the
arrivals leave a straight line, and the present views and their figures are in the run record
*Output tables across the delay calculator's steps*.

What changed
------------

- ``flow/views.tcl`` has a wire session between the writer's session and the early session
  (``make views`` runs it in the model's recipe). Under the model's conditions (the delivered
  SDC without drivers, input delays and the resets' hold false path, no derates, a virtual
  clock on each reset with an arc to an output) it sets the rest of each table entry's load on
  every output port, reads the SPEF again and takes the latest arrival after the launching edge
  for the delay tables, the pin's slowest slew for the transition tables and the earliest
  arrival for the early model. Each table starts at the port's own load and steps up from it as
  the writer's index steps, with each step cut in three: 19 loads under a template of its own.
- The early session no longer moves the late tables by a straight-line offset. It writes the
  earliest arrivals of the wire session into the delay tables, after timing every output at its
  own load and stopping where its latest arrival differs from the model or its earliest from the
  wire session by more than 0.5 ps (FLW-0969), where a table does not start at the own load
  (FLW-0970) or where an earliest arrival lies above the model (FLW-0971).
- ``make checks`` runs ``make check-output-loads``: ``scripts/output_load_sweep.tcl`` on all 117
  outputs of each mode and corner with 0, 10 and 40 fF added (six sessions side by side), and
  ``scripts/output_load_summary.py``, which now also fails where a latest arrival lies more than
  0.5 ps above the model and where a log lacks one of the loads.
- ``make signoff`` builds the views six sessions at a time (``VIEW_JOBS``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Commit
     - Tables
     - Outcome
   * - fac2a54
     - writer's loads, entries at or above the own load timed with the wire, those below kept
     - The early session stopped at SS, TT and FF in both modes on ``scan_out[15]``
       (FLW-0969, latest rise from clk_core 238.06 ps in the session and 240.82 ps in the model
       at FF): the table bent between a kept entry below the own load and a timed one above it,
       so it was 2.8 ps off at the own load.
   * - 2a1e5d8
     - own load and the writer's loads above it
     - Built (``make -j6 views``, EXIT 0) but replaced before it was checked, because the number
       of entries (4 to 8) differed from the template's 7.
   * - d868d57
     - own load plus the writer's steps, 7 entries; early model by the straight-line offset
     - ``make -j6 views`` in 8 min 48 s. The sweep failed: with 40 fF added, latest arrivals
       2.1 ps below to 0.6 ps above the model (``tx_i[9]`` at SS), earliest arrivals up to 2.1
       ps below the early model (``cfg_bresp[0]``, ``mac_req_valid`` and at SS four more), and
       with 10 fF the early model 0.7 ps above ``mac_status_valid``'s earliest arrival at SS,
       which is the straight-line offset's own error.
   * - ac95e40
     - own load plus the writer's steps in thirds, 19 entries; early model from the timed
       earliest arrivals
     - See below.

The bend that remained was traced on ``cfg_bresp[0]`` (BUFx2, 3.5 um of wire, 0.31 fF) at SS
with ``scripts/output_load_sweep.tcl`` at 30 to 52 fF added, SPEF read again at each load. The
latest falling arrival rises by 1.98 ps per fF up to 42 fF, by 4.43 ps from 42 to 43 fF and by
2.04 ps per fF above::

    40: 489.65 506.72,  41: 491.62 508.70,  42: 493.60 510.68,
    43: 498.03 515.10,  44: 500.07 517.14,  45: 502.11 519.18

(added load: earliest and latest arrival, ps). ``report_dcalc`` on the driving buffer at 42 and
43 fF added, in a session of our own under the same conditions, gives the cause::

    42 fF  A ^ -> Y ^  Pi model C2=0.043 Rpi=0.138 C1=42.269, Ceff=40.935   Delay = 127.099
           A v -> Y v  Pi model C2=0.043 Rpi=0.138 C1=42.269, Ceff=40.321   Delay = 104.433
    43 fF  A ^ -> Y ^  Pi model C2=0.043 Rpi=0.138 C1=43.269, Ceff=43.269   Delay = 133.037
           A v -> Y v  Pi model C2=0.043 Rpi=0.138 C1=43.269, Ceff=43.269   Delay = 110.135

Up to 42 fF the calculator (``dmp_ceff_elmore``) shields part of the far capacitance behind the
wire's 138 Ohm and drives an effective load about 1.4 to 2.0 fF below the total; from 43 fF it
takes the whole capacitance as the effective load. The arrival steps there by about 2.4 ps, and
a table whose loads lie on either side of the step (own load plus 37.27 and 44.95 fF with
thirds, 21.91 and 44.95 fF with the writer's steps) reads a straight line across it. Cutting the
steps in three halved the error at 40 fF; it did not remove it, and no table with a load on
each side of such a step can follow it. The other outputs that miss, ``mac_req_valid`` and
``scan_out[12]``, were not traced.

What was run
------------

On the final database of flow run 20 (``/var/cache/nukus_r20``, second ECO round run12_eco2),
from the checkout at each commit:

.. code-block:: sh

   make -j6 views VIEW_SOURCE=/var/cache/nukus_r20/flow/results/asap7/nukus_uls/run12_eco2
   make check-output-loads VIEW_SOURCE=/var/cache/nukus_r20/flow/results/asap7/nukus_uls/run12_eco2
   FLOW_HOME=/opt/orfs/flow python3 scripts/check_views.py --views build/flow/views/run12 \
     --odb /var/cache/nukus_r20/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb --jobs 6

The tables start at the own load because a chip's timing adds the pin's ``capacitance`` to the
net's load. An OpenSTA session of our own with d868d57's func model at FF and a chip netlist that
connects ``scan_out[15]`` and ``scan_out[14]`` to chip ports, with 0, 10 and 40 fF on those
ports, gave 238.059 and 287.179 ps at no load, the first entries of the two rising tables, and
``report_net`` listed the model's pin with 15.746 fF in the net's 55.746 fF at 40 fF.

At ac95e40 ``make -j6 views`` took 15 min 45 s: about a minute for the extraction and the SDCs,
a minute for each writer's session, 13 min (778 to 781 s) for each wire session and 39 to 42 s
for each early session, six at a time with one thread each. The wire sessions printed::

    wire tables of func at SS: 117 outputs, 9652 entries timed at 19 loads each, delay raised by up to 803.62 ps (scan_out[14] cell_fall from clk_core at 734.51 fF), transition by up to 2764.75 ps (scan_out[14] fall_transition at 734.51 fF)
    wire tables of func at FF: 117 outputs, 9652 entries timed at 19 loads each, delay raised by up to 862.05 ps (scan_out[14] cell_fall from clk_core at 734.51 fF), transition by up to 2817.64 ps (scan_out[14] fall_transition at 734.51 fF)
    wire tables of shift at TT: 117 outputs, 35568 entries timed at 19 loads each, delay raised by up to 841.67 ps (scan_out[14] cell_fall from clk_cfg at 734.51 fF), transition by up to 2801.02 ps (scan_out[14] fall_transition at 734.51 fF)

The largest changes are at the last load of the two BUFx16f outputs, 734.5 fF, far beyond any
load that a chip puts on a block output; they show how little a strong buffer helps behind
126.8 um of wire. On ``scan_out[13]`` at FF (own load 23.01 fF) the rising clock-to-output
table now starts::

    index_1("23.01470,  23.49470,  23.97470,  24.45470,  25.41470,  26.37470,  27.33470, ...
    values("284.71920,285.84390,286.96800,288.09090,290.33350,292.57230,294.80780, ...

At 10 fF added (33.09 fF) it reads 308.16 ps, where release 1.1's table read 296.35 ps, and at
40 fF added (63.01 fF) 377.07 ps against 330.83 ps. Its rising transition at the pin at the own
load is 129.6 ps, where release 1.1's table gave the buffer's 63.8 ps.

Results
-------

``check_views.py`` passed in 2 min 51 s at ``--jobs 6`` (1.82 GB): the LEF and the SDCs as
before, 88 figures of each functional model within 0.001 ps of a session at the own loads, and
every early model at or below its model with the 28 earliest arrivals within 0.001 ps. The LEF's
body and the SDCs are those of release 1.1; only the header lines name ac95e40.

``make check-output-loads`` took 3 min 4 s and failed:

.. list-table:: Timed arrivals against the models, all 117 outputs, SPEF read at each load (ps)
   :header-rows: 1

   * - Corner, func and shift alike
     - Latest less model, 10 fF
     - Latest less model, 40 fF
     - Earliest less early model, 10 fF
     - Earliest less early model, 40 fF
   * - SS
     - -0.1 to +0.1
     - -1.0 to +0.5 (``tx_q[10]``)
     - -0.2 to +0.1
     - -1.0 (``cfg_bresp[0]``) to +0.5; below by more than 0.5 ps: ``cfg_bresp[0]``,
       ``mac_req_valid``, ``scan_out[12]``
   * - TT
     - -0.0 to +0.2
     - -1.0 to +0.4
     - -0.0 to +0.0
     - -1.0 (``cfg_bresp[0]``) to +0.4; below by more than 0.5 ps: ``cfg_bresp[0]``,
       ``mac_req_valid``
   * - FF
     - -0.1 to +0.0
     - -1.0 to +0.2
     - -0.1 to +0.0
     - -1.0 (``cfg_bresp[0]``) to +0.2; below by more than 0.5 ps: ``cfg_bresp[0]``,
       ``mac_req_valid``

Where release 1.1's models left setup from block outputs up to 48.9 ps optimistic with 40 fF,
the new models are within 0.5 ps above and 1.0 ps below the timed latest arrivals. The early
models are within 0.2 ps with 10 fF added, but with 40 fF they lie up to 1.0 ps above the
earliest arrival of two outputs (three at SS), so hold at the chip from those outputs at that
load reads up to 1.0 ps better than the block's own timing. The check fails on that and stays
failing; it is listed as open in the README.

Sign-off and own checks of the commit with these views
------------------------------------------------------

In a clone of commit 3f05116, which commits the views, with flow run 20's build and the
specification's lock beside it, ``signoff run signoff/nukus_uls.toml -j 12 --release`` and
``make checks`` ran side by side (00:01 to 00:30), then ``make prove-undecided`` (2 min)::

    PASS  rebuilt      13 of 13 items passed, 3 s
    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_eco2/6_final.odb
    OUTPUT_LOADS FAIL: 6 logs
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 115 s

Every other own check passed with the figures of flow run 20 (floorplan, tree report 334.8 and
71.4 ps, hold-repair table 4.08%, scan chains and shift, product proof on the layout), and the
output load check gave the figures above again.

The checks seen to fail
-----------------------

- The summary's new limit on release 1.1's models (run 20's views before this change), func at
  FF: 115 of 117 outputs more than 0.5 ps above the model with 10 fF added, 117 of 117 with
  40 fF, ``OUTPUT_LOADS FAIL``.
- The early session on a copy of the views whose earliest-arrival file had ``cfg_arready``'s
  reset arc raised by 2 ps at the own load, func at SS: ``FLW-0969 earliest rise arrival at
  cfg_arready from rst_cfg_n is 197.29 ps in the session and 199.29 ps in the wire session``.
- The early session on release 1.1's func model at SS with the new earliest arrivals:
  ``FLW-0970 the table cfg_arready rst_cfg_n combinational rise starts at 1.44000 fF, not at the
  port's own load 0.6137 fF``.
- The first version's early session on its own views (FLW-0969, attempt fac2a54 above).

Not seen to fail: the wire session's check of its first round against the writer (FLW-0983) and
its check of a delay falling with load (FLW-0984).

Not covered
-----------

Only ``dmp_ceff_elmore`` was used, in the wire session and in the sweep; the step near 42 fF is
that calculator's, and another tool's delay calculation may not have it. The sweep times 0, 10
and 40 fF only, and the tables read straight lines between their loads elsewhere. No circuit
simulation of the output buffers and their wires was run. The reset arcs are timed by the wire
session like the clock arcs, but the sweep compares the clock-to-output arcs only.
