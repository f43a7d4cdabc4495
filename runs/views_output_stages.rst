Output tables from a session of the output stages
=================================================

The output load check (``make check-output-loads``) failed on the views of generator 80040c2 on
one output: with 40 fF added, the earliest falling arrival of ``scan_out[15]`` at SS lay 0.58 ps
below the early model, in a window of the delay calculation (``dmp_ceff_elmore``) from 39.88 to
40.04 fF added that no tested middle load reached (run record *Output tables across the delay
calculator's steps*). Halving segments on the whole block cannot find windows that narrow in
time: a round of all 117 outputs takes about 9 s there. This record covers the generator of
commits 9811edb, 525bfc8 and d007f5e and the views committed at caade83. All figures are from
flow run 22's final database (``run12_eco2/6_final.odb``, MD5 29c65723bdd64433f5ab89cbca978d81,
equal to flow runs 20 and 21) and its SPEF.

What changed
------------

- Every output is driven by one buffer with nothing else on its net (115 BUFx2 and two BUFx16f,
  read from the database). An output's arrival is its buffer input's arrival plus the delay of
  the buffer and the wire, and only that delay depends on the load. The wire session still
  times the writer's steps in thirds (19 loads a port) on the whole block, and then writes a
  netlist of the output stages alone (each buffer with its input as a port of its own, the
  port's net and the port), constraints that give each buffer input its earliest and latest
  slews from the block, and the output nets' parasitics cut from the SPEF. A second OpenROAD
  session (``flow/views_stage.tcl``) times every port there at 9,073 loads evenly spaced from
  its own load to the end of its tables (0.01 fF apart for the 115 outputs whose tables span
  90.72 fF, 0.08 fF for the two that span 725.76 fF), with the parasitics read again after each
  load is set, as on the block.
- The stage session must give the block's arrivals within 0.002 ps and its slews within 0.01 ps
  at all 19 loads that the block timed, for every table of every port (FLW-0988). On run 22's
  database it gave them within 0.0004 ps and 0.0013 ps at SS (19,304 comparisons a session).
- A table takes the block's 19 loads and then, wherever one of the port's six curves (earliest
  and latest delay and slew, rising and falling) lies more than 0.2 ps (delay) or 1.0 ps
  (transition) off the line between two table loads at some timed load, the load where it lies
  farthest off, until every curve lies within its tolerance at every timed load.
- The tables now follow the calculation as timed, falls with load included. At 0.01 fF the
  session met single loads far off both neighbours: the earliest rising delay of ``scan_out[11]``
  at TT is 105.24 ps at 29.15 fF added and about 113.2 ps at 29.14 and 29.16 fF. The envelope on
  the side that costs margin (the earlier tables' rule) would have carried that point to every
  smaller load; the first run of 9811edb stopped there on the 5 ps fall limit (FLW-0984), which
  is retired with the envelope.
- The block's SPEF names output ports by name in its nets' connection lists; the first run
  stopped on that (FLW-0988 on ``tx_valid``, commit 525bfc8 reads it).

Results
-------

``make -j6 views`` at d007f5e on run 22's build took 12 minutes (12:48 to 13:00, the layout
view's extraction included); each wire session spent about 280 s in the stage session::

    wire tables of func at SS: 117 outputs, 14440 entries, 19 to 220 loads a port, from 2223 loads timed on the block (19 a port) and 1061541 in the output stage session (279 s), which gave the block's arrivals within 0.0004 ps (scan_out[10] cell_fall from clk_core (earliest) at 75.36000 fF added) and slews within 0.0013 ps (mac_req_bytes[17] fall_transition at 90.72000 fF added) in 19304 comparisons; delay tables within 0.20 ps and transition tables within 1.00 ps of every timed load, 451 steps of more than 0.40 ps between neighbouring loads (largest 7.22 ps, tx_i[7] earliest_fall at 89.40000 to 89.41000 fF added), delays falling below a smaller load's by up to 1.68 ps (scan_out[10] earliest_fall at 88.28000 fF added) and transitions by up to 3.11 ps (mac_status[6] slew_rise at 77.27000 fF added), kept as timed, ...

TT had 19 to 171 loads a port and FF 19 to 115. ``scripts/check_views.py`` passed on the views
and the database. The output load check passed (``OUTPUT_LOADS PASS: 6 logs``), all 117 outputs
of the six models within 0.2 ps of both models at 0, 10 and 40 fF added:

.. list-table:: Timed arrivals less the models, all 117 outputs, SPEF read at each load (ps)
   :header-rows: 1

   * - Corner, func and shift alike
     - Latest less model, 10 / 40 fF
     - Earliest less early model, 10 / 40 fF
   * - SS
     - -0.1 to +0.1 / -0.1 to +0.1
     - -0.2 to +0.0 / -0.2 to +0.2
   * - TT
     - -0.0 to +0.2 / -0.1 to +0.1
     - -0.0 to +0.0 / -0.2 to +0.1
   * - FF
     - -0.1 to +0.0 / -0.2 to +0.1
     - -0.1 to +0.0 / -0.1 to +0.2

Seen to fail
------------

- FLW-0988 on a small test block (six buffered outputs, hand-written SPEF, one output net named
  apart from its port) with the renaming of such nets switched off in a copy of the generator:
  ``the output stage session gives cell_rise of q[1] from clk_core (earliest) 123.0742 ps and the
  block 186.5989 ps at 0.00000 fF added``. On the same block a first slew limit of 0.002 ps
  failed at 0.0021 ps on a 641 ps slew (single-precision digits), which set the slew limit to
  0.01 ps.
- FLW-0988 on run 22's database at 9811edb (``tx_valid``, above).

Jumps at a single load
----------------------

On flow run 24's database (``run12_eco2/6_final.odb``, MD5 d6a9c3d2d0d0020ea031833fb689e7eb)
``make views`` stopped in both TT wire sessions: the stage session gave the rising slew of
``scan_out[14]`` (BUFx16f) 1,413.9641 ps at 725.76003 fF added, and the block 1,413.9391 ps.
Timing that load by hand in a block session and in a stage session (scratch scripts, not kept)
gave the same pi model (C2 0.446786105633 fF, Rpi 0.646755695343 kOhm, C1 731.334106445312 fF),
the same input slews, net capacitances and table values to full precision in both, and the
calculator took its path for a near-zero C2 in both. Only the driver waveform's slew differed
(708.956787 against 709.007996 ps). Swept from 725.75993 to 725.76013 fF added in steps of
0.00001 fF, the two sessions agreed everywhere except at 725.76003 to 725.76007 fF, where the
stage session rose by 0.025 ps and the block by 0.0001 ps. Within a session the figure at a load
did not change with the order of timing. We put it down to the effective capacitance
iteration, which stops within a tolerance, so that two sessions' iterates can end on either
side of it at one load. The exact state that differs between the sessions was not found.

Since commit 30437fa (the generator's comment gives the rule) the stage session also times each
of the block's 19 loads 0.0001 fF below and above. A load where the two sessions disagree by more
than 0.002 ps (0.01 ps on a slew) passes when the stage session's figures there bracket the
block's within that agreement and the disagreement is at most a tenth of the table's tolerance
(0.02 ps on a delay, 0.1 ps on a transition); otherwise FLW-0988 stops the session. Wire sessions
of the new generator on run 24's database at TT::

    func: ... which gave the block's arrivals within 0.0012 ps (scan_out[14] cell_rise from clk_core (latest) at 602.88002 fF added) and slews within 0.0076 ps (scan_out[14] rise_transition at 357.12001 fF added) in 19456 comparisons, apart from 6 jumps at a single load bracketed 0.0001 fF either side (largest 0.0250 ps, scan_out[14] rise_transition from clk_core (earliest) at 725.76003 fF added)
    shift: ... which gave the block's arrivals within 0.0012 ps (scan_out[14] cell_rise from clk_cfg (latest) at 602.88002 fF added) and slews within 0.0076 ps (scan_out[14] rise_transition at 357.12001 fF added) in 71136 comparisons, apart from 24 jumps at a single load bracketed 0.0001 fF either side (largest 0.0250 ps, scan_out[14] rise_transition from clk_cfg (earliest) at 725.76003 fF added)

Every jump was on ``scan_out[14]`` above 350 fF added, far beyond a chip's load. The func model
written by the final generator equals, below its header line, the one written before the
error message was reworded.

Seen to fail: a scratch copy of the generator that raises every stage input slew by 0.1% stops
on the first output it compares::

    [ERROR FLW-0988] the output stage session gives cell_rise of cfg_arready from rst_cfg_n (earliest) 82.5850 ps and the block 82.5794 ps at 0.00000 fF added, and 82.5854 and 82.5852 ps at 0.00020 and 0.00010 fF added, func at TT

Not covered
-----------

The check times 0, 10 and 40 fF added, which lie on the stage session's grid, so it does not
test the tables between two timed loads. One probe did, once: ``scripts/output_load_sweep.tcl``
on the functional models at SS, TT and FF with 5.005, 10.005, 25.005 and 40.005 fF added (the
middles between grid loads; ``output_load_summary.py`` with those loads) put all 117 outputs
within 0.2 ps of both models (``OUTPUT_LOADS PASS: 3 logs``). The same probe of the shift
models at SS, TT and FF on flow run 23's build, whose views equal the committed ones, also gave
``OUTPUT_LOADS PASS: 3 logs`` (run record *Flow run 23: the release run of release 1.2*). The
check itself still times only loads on the grid. A window or step of the calculation narrower than 0.01 fF (0.08 fF on the two BUFx16f
outputs) can still lie between timed loads, and across a step between neighbouring loads a
table reads a straight line (451 such steps of more than 0.4 ps at SS).
Only ``dmp_ceff_elmore`` was used. The stage session rests on every
output having a single non-inverting buffer and no other pin on its net; the generator stops
otherwise (FLW-0988).
