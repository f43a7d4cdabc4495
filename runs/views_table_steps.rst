Output tables across the delay calculator's steps
=================================================

The generator described here (commit 80040c2) was replaced at d007f5e by the output stage
session of the run record *Output tables from a session of the output stages*.

The wire-timed output tables (run record *Output tables with the block's wire*) read straight
lines between 19 loads per output, and the own output load check (``make check-output-loads``)
failed on them: with 40 fF added on a pin, the early models lay up to 1.0 ps above the earliest
arrival of ``cfg_bresp[0]`` and ``mac_req_valid`` (and ``scan_out[12]`` at SS), against a limit
of 0.5 ps. This record covers the change of ``flow/views.tcl`` at commit 80040c2 that times
more loads where the arrivals leave a straight line, the probes behind it, and what remains. All
figures are from flow run 20's final database (``/var/cache/nukus_r20``, second ECO round
run12_eco2) and its SPEF, at SS unless a corner is named.

The calculation is not smooth in the load
-----------------------------------------

``report_dcalc`` had shown that on ``cfg_bresp[0]`` the calculator (``dmp_ceff_elmore``) drives an
effective load about 1.4 to 2.0 fF below the total up to 42 fF added and the whole load from 43
fF, a step of about 2.4 ps. Probes in sessions of our own (the views' libraries and SPEF, the
wire session's conditions) showed that such steps are common and smaller ones lie close together.
On ``scan_out[15]`` (BUFx2, own load 15.75 fF) between 10.60 and 11.40 fF added, each arrival
rose smoothly by about 3.2 ps per fF but stepped up once: the latest falling arrival by 0.37 ps
between 10.76 and 10.78 fF, the earliest rising one by 0.47 ps between 11.19 and 11.22 fF and the
latest rising one by 0.56 ps between 11.31 and 11.34 fF, each direction and each of the earliest
and latest arrival at a load of its own. The slews step at the same loads. Near 40 fF added the
earliest falling arrival of the same output lies low in a narrow window::

    added fF  earliest fall  effective load (fall, earliest)
    39.84     466.3709       17.44 fF
    39.88     465.9055       16.82 fF
    40.04     466.3095       16.83 fF
    40.08     466.9930       17.47 fF
    40.32     467.6150       17.51 fF

(arrivals in ps from the clock edge, ``report_dcalc -min`` on the driving buffer). The
calculator's effective load drops by 0.6 fF over 0.2 fF of added load and comes back; the
latest arrivals and the rising direction have no such window there. The arrival also falls as
the load grows in places: by up to 1.33 ps on a delay (``tx_i[0]`` falling from clk_tx at 94.4
fF total) and 2.37 ps on a transition (``mac_status[6]`` rising at 80.3 fF total). Where these
come from inside the calculator was not traced further.

What changed
------------

- After the first 19 rounds (the writer's steps in thirds), the wire session times the middle
  load of every segment between two loads. A segment whose middle lies off the straight line
  between its ends by more than 0.2 ps in any delay table of the port (earliest or latest
  arrival) or 1.0 ps in a transition table is halved, and each half is tested the same way, down
  to a width of 0.2 fF; a segment of 0.4 fF or less that still misses holds a step, which no table
  follows between two loads. Every table of a port takes every load so timed, under a template
  for each number of loads. A single step of more than 0.4 ps in a delay thus lies between two
  loads at most 0.4 fF apart. Two steps in one segment can cancel at its middle and stay unseen,
  as the window above does.
- A late delay table takes the largest latest arrival at its load or below, and an early table
  the smallest earliest arrival at its load or above, so that neither reads a fall with load
  that a larger or smaller load undoes, each on the side that costs margin. A delay that falls by
  more than 5.0 ps stops the session (FLW-0984). Transition tables keep the timed slews, falls
  included.
- Each round reads only the output nets' parasitics again, from a file that the session cuts
  from the SPEF (FLW-0986 when an output net is missing from it), with ``read_spef -increment``.
  With ``cfg_bresp[0]`` at 40, 41, 42, 42.5, 43 and 44 fF added, a round that read the whole SPEF
  took 31 to 34 s and one that read the cut file 8 to 10 s, with the same arrivals to the 0.1 fs
  printed, loads set upwards and downwards. Without a new read after the load was set, the
  arrival at 43 fF stayed at the 40 fF reduction's (510.06 against 515.10 ps latest fall).
- More than 250 rounds of middle loads stop the session (FLW-0987).
- ``ULS_WIRE_SAMPLES`` names a file that keeps a session's timed loads, so that a change to the
  table writing can be tried without timing again; ``make views`` does not set it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting (working tree before 80040c2, func at SS)
     - Outcome
   * - Halving down to 0.025 fF at 0.2 ps on every table, round limit 400
     - Stopped by hand after 45 minutes, still timing about seven rounds a minute.
   * - The same with a round limit of 150 and the progress printed
     - FLW-0987 after 150 rounds: ``scan_out[10]`` to ``scan_out[15]`` had 169 loads timed and
       38 to 50 segments of 0.06 to 0.24 fF left, the steps above among them.
   * - Halving down to 0.2 fF, transitions at 1.0 ps, falls stop at 0.01 ps as before
     - 152 rounds (27 minutes for the session); then FLW-0984 on ``cfg_rdata[24]``, a delay
       falling by 0.2 ps at 80 fF. Delay tables took the envelope above.
   * - The same with the envelope, falls stop at 1.0 ps, transitions included
     - FLW-0984 on the rising transition of ``mac_status[6]`` (2.37 ps at 80.3 fF), then with
       transitions kept as timed on the earliest falling delay of ``scan_out[12]`` (1.08 ps).
       The stop went to 5.0 ps.
   * - 80040c2
     - See below.

Results
-------

The six sessions (three side by side, beside the release run's flow) printed::

    wire tables of func at SS: 117 outputs, 25292 entries, 37 to 171 loads a port (19 in the first rounds and 152 rounds of middle loads), delay tables within 0.20 ps and transition tables within 1.00 ps of the timed values at every middle load but in 189 segments of 0.40 fF or less that hold a step, their middle up to 3.60 ps off the line (tx_i[7] cell_fall from clk_tx (earliest) at 89.67 to 89.91 fF), falls of delay with load evened by up to 1.33 ps (tx_i[0] cell_fall from clk_tx at 94.42160 fF), transitions falling with load by up to 2.37 ps (mac_status[6] rise_transition at 80.32940 fF), ...
    wire tables of func at TT: 117 outputs, 23492 entries, 37 to 93 loads a port (19 in the first rounds and 74 rounds of middle loads), ... in 117 segments ..., their middle up to 3.60 ps off the line (tx_i[7] ...), falls of delay with load evened by up to 1.01 ps (tx_q[7] ...), transitions falling with load by up to 1.09 ps ...
    wire tables of func at FF: 117 outputs, 21356 entries, 37 to 67 loads a port (19 in the first rounds and 48 rounds of middle loads), ... in 56 segments ..., their middle up to 3.64 ps off the line (tx_i[7] ...), falls of delay with load evened by up to 0.61 ps ..., transitions falling with load by up to 0.63 ps ...

and the shift sessions the same figures with 94,512, 87,312 and 78,768 entries. A middle 3.6 ps
off the line means a step of about 7 ps on ``tx_i[7]``, between 89.67 and 89.91 fF total. The
wire sessions took about 28 minutes at SS (152 rounds), and the shift session at SS about 35
minutes beside the others; the first 19 rounds take about 3 minutes of it.

The views were then written at commit 80040c2 with the same timed loads (``ULS_WIRE_SAMPLES``),
and the LEF and the twelve Liberty files committed. ``scripts/check_views.py --jobs 6`` on them
and the final database passed in 2 min 58 s (88 figures of each functional model within 0.001 ps
of a session at the own loads, every early model at or below its model, 28 earliest arrivals
within 0.001 ps), and the LEF's body is release 1.1's. The output load sweep and summary of the
commit (``scripts/output_load_sweep.tcl`` on all 117 outputs of the six models with 0, 10 and 40
fF added, six sessions side by side, then ``scripts/output_load_summary.py --loads 0 10 40``)
failed on one output:

.. list-table:: Timed arrivals against the models, all 117 outputs, SPEF read at each load (ps)
   :header-rows: 1

   * - Corner, func and shift alike
     - Latest less model, 10 fF
     - Latest less model, 40 fF
     - Earliest less early model, 10 fF
     - Earliest less early model, 40 fF
   * - SS
     - -0.1 to +0.1
     - -0.2 to +0.3
     - -0.2 to +0.1
     - -0.6 (``scan_out[15]`` falling: 466.21 against 466.79) to +0.2
   * - TT
     - -0.0 to +0.1
     - -0.2 to +0.2
     - -0.0 to +0.0
     - -0.2 to +0.2
   * - FF
     - -0.1 to +0.0
     - -0.2 to +0.2
     - -0.1 to +0.0
     - -0.2 to +0.2

With the 19 loads of ac95e40 the same sweep gave -1.0 to +0.5 ps for the latest arrivals and down
to -1.0 ps for the earliest at 40 fF, on three outputs at SS and two at TT and FF. The one miss
left is the window of ``scan_out[15]`` shown above: 40 fF added lies in it, between the table's
loads at 39.84 and 40.32 fF. That segment was never timed at its middle, because the middle of
the segment it came from (39.84 to 40.80 fF), 40.32 fF, lay on the line. The
check stays failing and is listed as open in the README; the limit of 0.5 ps is unchanged.

Seen to fail
------------

- FLW-0987, above (150 rounds).
- FLW-0984 on a copy of the func TT session's timed loads with the latest rising arrivals of
  ``cfg_irq`` raised by 10 ps at its second load: ``cell_rise of cfg_irq from rst_cfg_n falls
  with load by 9.55 ps at 3.55270 fF in the model of func at TT``.
- FLW-0986 on a copy of the SPEF without the output net ``cfg_irq``: ``116 of 117 output nets
  found``.

Not covered
-----------

Only ``dmp_ceff_elmore`` was used; another tool's delay calculation may have other steps or
none. The middle-load test finds a single step in a segment, not two that cancel, and the sweep
times 0, 10 and 40 fF only. Transition tables follow the timed slews, falls and steps included,
within 1.0 ps at the tested middles. No circuit simulation of the output buffers and their wires
was run.
