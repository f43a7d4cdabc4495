Views of the closing run
========================

The hand-off views page now gives the figures of flow run 13, the closing run, second ECO round
run12_eco2, views at commit b55c13b (``make views`` with the generator and constraints at commit
a4bbabc). Most of them come straight from the views and the logs of their sessions, and
``scripts/check_views.py`` was run again on a copy of the views against the closing run's final
database. Two figures of the page had come from scratch sessions on run 9 only. We made both
again on the closing run's database, each in a scratch session of our own with one thread (the
scripts were not kept).

Early tables at other loads
---------------------------

The first session repeats the conditions of the early session of ``flow/views.tcl`` for the
functional mode at FF: the FF libraries with the corrected sequential copy, the views' SPEF, and
the delivered SDC without drivers, input delays and the resets' hold false path, with derates
unset and a virtual clock on each reset. It timed the earliest and the latest arrival at every
output with 0, 10 and 40 fF on every output, and compared the early and the late model at each
port's own load plus that load. It took 67 s and 1.48 GB.

At no added load both models agree with the session to 0.001 ps, as ``check_views.py`` also
finds. The offset of each early table from its late table follows the session's difference of
the earliest and the latest arrival:

.. list-table:: Early table less late table against the timed earliest less latest arrival, func at FF, 254 tables
   :header-rows: 1

   * - Load added to every output
     - Largest difference
     - Where
   * - 10 fF
     - 0.16 ps
     - ``mac_status_valid`` falling, from ``rst_mac_n``
   * - 40 fF
     - 0.07 ps
     - ``mac_status_valid`` falling, from ``rst_mac_n``

Run 9's session had found at most 0.12 ps.

The tables themselves do not follow the session away from the port's own load. Both models lie
above the timed arrivals, the late model above the latest and the early model above the
earliest, by the same amount:

.. list-table:: Early table less the timed earliest arrival, func at FF (ps)
   :header-rows: 1

   * - Outputs
     - 10 fF added
     - 40 fF added
   * - ``cfg_*``
     - 0.4 to 5.4
     - 0.4 to 5.4
   * - ``mac_*``
     - 0.3 to 5.1
     - 0.3 to 5.0
   * - ``tx_*``
     - 0.3 to 14.0
     - 0.3 to 14.0
   * - ``scan_out*``
     - 0.3 to 15.0
     - 0.3 to 42.7

Some arrivals in the session fall as load is added, which no lumped load would do::

    scan_out[12] from clk_core, latest rise: 251.29 ps (0 fF), 247.95 ps (10 fF), 282.65 ps (40 fF)
    scan_out[3]  from clk_core, latest rise: 276.02 ps (0 fF), 272.52 ps (10 fF), 279.65 ps (40 fF)

We have not found the cause. The gap grows with the port's own load, that is with the wire between
its buffer and the pin (correlation 0.86 over the outputs at 10 fF). The ten largest gaps, 11.6 to
15.0 ps, are on ports with 7.5 to 10.2 fF of their own, and the five smallest, 0.3 to 0.4 ps, on
ports with 0.2 to 0.3 fF. One guess is that the session's delay calculation works on the extracted
network, while the model's tables grow with the driving buffer's lumped load, but we have not
tested it. If the session is right, the early model gives too late an earliest arrival once the
chip loads an output beyond its own load, and hold at the chip on paths from ``tx_*`` and
``scan_out*`` would read up to 14 ps (10 fF) or 43 ps (40 fF) better than it is. Until this is
settled, flat timing with the block's netlist and SPEF is the safer way to check hold on paths that
start at block outputs.

Model with the drivers
----------------------

The second session wrote the functional model at SS as ``flow/views.tcl`` does, but read the
delivered SDC with its ``set_driving_cell`` (BUFx4 on every input). Against the committed model
the clock tree arcs rose by 4.2 to 15.2 ps, the most on clk_core (``max_clock_tree_path`` 300.5
to 315.7 ps), the input checks moved by up to 11.4 ps (``scan_in[8]`` hold) and the clock to
output by up to 15.3 ps (``scan_out[11]``). Run 9's session had given up to 14 ps on clk_core.
It took 63 s and 1.57 GB.

We then put this model in place of the func model at SS in a copy of the views and ran
``check_views.py --parts liberty --jobs 3`` on it. The check failed, as it must::

    mismatch: func SS: clk_core max_clock_tree_path cell_rise is 315.69 ps in the model and 300.46 ps in the session
    Liberty func SS: fail, 88 figures against a timing session, largest difference 15.311 ps
    CHECK_VIEWS FAIL: 856 mismatches in build/views_driver, the first: nukus_uls_func_SS.lib has no generator header line

The 856 are the missing header, 73 session figures and 782 entries of the early model at SS
that no longer equal the model's. The other five models and early models passed.

Checks
------

``check_views.py --jobs 3`` on a copy of the closing run's views passed in seven minutes, and
the page gives its figures::

    CHECK_VIEWS PASS: lef, sdc, liberty of build/views_run12 agree with /var/cache/nukus_closing/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb

Neither scratch session was checked against anything else, and the cause of the load behaviour
above is open.
