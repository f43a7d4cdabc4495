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

The falling arrivals and the gap come from that session's delay calculation, as shown below. The
models have a limit of their own, which works the other way.

Cause of the gap
~~~~~~~~~~~~~~~~

We ran ``scripts/output_load_sweep.tcl`` under the same conditions on six outputs, with 0, 2, 5,
10, 20 and 40 fF added and six delay calculators. Each load is timed twice, once incrementally
after ``set_load`` as in the first session, and once more after the SPEF has been read again.
Two sessions with one thread each, three calculators in each, took 11 and 12 minutes and 1.52
and 1.68 GB.

.. code-block:: sh

   ULS_DB=/var/cache/nukus_closing/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb \
   ULS_SPEF=/var/cache/nukus_closing/flow/views/run12/nukus_uls.spef \
   ULS_VIEWS=/var/cache/nukus_closing/flow/views/run12 \
   ULS_PORTS="scan_out[12] scan_out[3] scan_out[13] tx_q[10] cfg_rdata[24] tx_i[4]" \
   ULS_CALCULATORS="dmp_ceff_elmore lumped_cap arnoldi" \
   openroad -no_init -no_splash -exit -threads 1 scripts/output_load_sweep.tcl

OpenSTA reduces a net's parasitics to a pi model at the first delay calculation and keeps it,
with the port's load of that moment (0 fF here) inside it. After a later ``set_load`` the port's
load is compared with that stale pi model. While the load is smaller than the pi model's 8.495 fF
(``scan_out[12]``), the old pi model is used and the added load is lost. Once the load is larger,
the parasitics are dropped and the net is timed as the bare load, without its wire. The report of
``scan_out[12]`` (cap, slew, delay, time) shows both, and then the net with the SPEF read again::

    5 fF,  kept:    8.495   28.001   23.107  243.378 ^ output332/Y (BUFx2_ASAP7_75t_L)
                            36.547    7.908  251.287 ^ scan_out[12] (out)
    10 fF, kept:   10.000   29.784   27.677  247.948 ^ output332/Y (BUFx2_ASAP7_75t_L)
                            29.784    0.000  247.948 ^ scan_out[12] (out)
    10 fF, reread: 18.495   58.280   26.946  246.043 ^ output332/Y (BUFx2_ASAP7_75t_L)
                            91.799   24.167  270.210 ^ scan_out[12] (out)

This gives the flat arrivals up to 5 fF and the drop at 10 fF, and at 10 and 40 fF the first
session left out exactly each port's own wire, which is why its gap grew with the port's own load.
The models are not affected by this. The model session times nothing before
``write_timing_model``, and the early session's first timing is at no added load, so both start
from a pi model of the net alone. This was seen in the model's pin capacitance (8.495 fF, the wire
alone, although the delivered SDC sets 4 fF) and in the arrival at the port's own load, which
equals the model to 0.01 ps in this session too. The early session's own timings at the last
load and halfway, however, are made after ``set_load`` in the same session, so they time the
bare load without the wire.

With the SPEF read again, every calculator that uses the wire's resistance gives arrivals that
grow with load, and they lie above both tables, not below:

.. list-table:: Latest arrival less late model, and earliest arrival less early model, func at FF, dmp_ceff_elmore, SPEF read at each load (ps)
   :header-rows: 1

   * - Output
     - Driver, wire resistance, own load
     - First session, 10 / 40 fF
     - Read again, 10 fF
     - Read again, 40 fF
   * - ``scan_out[13]``
     - BUFx2, 2.5 kOhm, 21.3 fF
     - -11.5 / -42.7
     - +12.1 / +11.4
     - +48.4 / +45.7
   * - ``scan_out[12]``
     - BUFx2, 1.8 kOhm, 8.5 fF
     - -15.0 / -14.9
     - +7.5 / +7.3
     - +30.1 / +28.2
   * - ``scan_out[3]``
     - BUFx16f, 1.3 kOhm, 6.5 fF
     - -6.1 / -5.8
     - +7.2 / +7.2
     - +29.8 / +29.7
   * - ``tx_q[10]``
     - BUFx2, 1.4 kOhm, 8.9 fF
     - -14.1 / -14.0
     - +4.7 / +4.6
     - +18.0 / +17.0
   * - ``cfg_rdata[24]``
     - BUFx2, 0.46 kOhm, 3.9 fF
     - -5.4 / -5.4
     - +1.5 / +1.2
     - +5.0 / +3.8
   * - ``tx_i[4]``
     - BUFx2, 0.13 kOhm, 0.25 fF
     - -0.3 / -0.3
     - +0.6 / +0.5
     - +2.1 / +1.8

The first column is our incremental timing (latest rise), which repeats the first session. The read-again
columns give the larger of rise and fall, late then early. The wire resistance is the sum of
the net's resistors in the SPEF.

The other calculators agree on the direction. Each of them also changes every delay up the
path, the clock tree included, so its arrival at the port's own load differs from the models,
which were written with ``dmp_ceff_elmore``. Their rise from 0 to 40 fF compares directly:

.. list-table:: Latest rise from 0 to 40 fF added, SPEF read at each load, func at FF (ps)
   :header-rows: 1

   * - Calculator
     - ``scan_out[12]`` at own load, less model
     - ``scan_out[12]``, 0 to 40 fF
     - ``scan_out[13]``, 0 to 40 fF
     - Incremental timing, largest error
   * - late model
     - 0
     - 46.3
     - 46.1
     -
   * - dmp_ceff_elmore
     - 0.0
     - 74.4
     - 91.8
     - 45.9
   * - dmp_ceff_two_pole
     - +4.1
     - 68.4
     - 80.4
     - 39.8
   * - arnoldi
     - +1.4
     - 83.3
     - 102.1
     - 0.0
   * - lumped_cap
     - -54.6
     - 46.3
     - 46.1
     - 23.0
   * - prima
     - 0.0
     - 74.4
     - 91.8
     - 45.9
   * - ccs_ceff
     - -6.3
     - 74.4
     - 91.8
     - 45.9

prima gave exactly the figures of ``dmp_ceff_elmore`` at every load, and ccs_ceff the same rise,
which fits the kit's libraries having no current-source data. Only lumped_cap follows the tables,
to 0.6 ps on all six outputs, and it does so because it ignores the wire's resistance everywhere.
Only arnoldi, which works on the RC network itself, follows the load without the SPEF being read
again. The last column is the largest difference between the incremental and the read-again
arrival at 2 to 40 fF.

The tables follow the lumped load, which is how ``write_timing_model`` builds them. For each
clock-to-output arc it evaluates the driving buffer's own delay table at the input slew of the
path along the buffer's load axis, and adds the change from the port's own load to the port's
arrival. The chip's load then sees the buffer through the block's wire (1.8 kOhm on
``scan_out[12]``), and its delay grows with that resistance times the chip's capacitance, which
no lumped table holds. Read in a chip session (OpenSTA, a top netlist of one block instance, clocks propagated), the model of
``scan_out[12]`` is looked up at the pin's capacitance plus the chip's load (18.495 fF for 10 fF)
and gives 262.93 ps, as the table does, while the block's own network gives 270.21 ps.

So the session with the SPEF read again is right, and the models are optimistic for setup and
pessimistic for hold on paths that start at block outputs. With ``dmp_ceff_elmore`` and with
arnoldi the early model's earliest arrival lies below the timed one at every added load and
output we ran, by up to 46 ps (``scan_out[13]`` at 40 fF), so hold checked at the chip with the
early model errs on the safe side, and the earlier concern that it reads better than it is does
not hold. The late model lies below the latest arrival by the same
amount, and its output transition too is a lumped figure (131.6 ps on ``scan_out[12]`` at 40 fF
against 262.8 ps at the pin with its wire), so setup and transition at the chip on these paths
must be timed flat, with the block's netlist and SPEF and the default ``dmp_ceff_elmore`` (arnoldi
gave up to 16 ps more at 40 fF), or with that amount as margin. A flat session must read the SPEF after every change of the loads
at the block's outputs, or set them before the first timing, because of the kept pi model above.

All outputs at three corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same script then timed all 117 outputs of the functional models at SS, TT and FF with
``dmp_ceff_elmore`` only and 0, 10 and 40 fF added, on the final layout and views of flow run 14
(the release run, which repeats run 13's layout). The three sessions ran side by side with one
thread each, beside that run's sign-off, and took about 12 minutes. ``scripts/output_load_summary.py``
reads the lines timed with the SPEF read again::

    func_SS.log: 40 fF added, 117 outputs: latest less late model up to +41.3 ps (scan_out[14] fall), earliest less early model at least +1.4 ps (mac_status_valid fall), 0 outputs with the earliest arrival more than 0.5 ps below the early model
    func_TT.log: 40 fF added, 117 outputs: latest less late model up to +44.4 ps (scan_out[14] fall), earliest less early model at least +1.5 ps (mac_status_valid fall), 0 outputs with the earliest arrival more than 0.5 ps below the early model
    func_FF.log: 40 fF added, 117 outputs: latest less late model up to +48.4 ps (scan_out[13] fall), earliest less early model at least +1.6 ps (mac_req_valid fall), 0 outputs with the earliest arrival more than 0.5 ps below the early model

.. list-table:: Timed arrivals against the models, all 117 func outputs, SPEF read at each load (ps)
   :header-rows: 1

   * - Corner
     - Latest less late model, 10 / 40 fF
     - Earliest less early model, least, 10 / 40 fF
   * - SS
     - +10.1 / +41.3
     - -0.1 / +1.4
   * - TT
     - +11.0 / +44.4
     - +0.2 / +1.5
   * - FF
     - +12.1 / +48.4
     - +0.4 / +1.6

At the port's own load (0 fF added) every output equals both models to within 0.01 ps. The early
model is never above the timed earliest arrival by more than 0.1 ps (``mac_status_valid`` at SS
with 10 fF), so hold with the early model is safe on every functional output at every corner,
and the setup optimism of the late model grows to 41 to 48 ps at 40 fF on the longest scan
output wires. The shift models were not swept.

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

Neither scratch session was checked against anything else. The sweep with six calculators
covers six outputs of the func model at FF, and the sweep with ``dmp_ceff_elmore`` every output
of the func models at SS, TT and FF. The shift models were not swept. No circuit simulation of the output buffers and
their wires was run, so which RC calculator is closest is not known. ``dmp_ceff_elmore`` and
arnoldi differ by up to 16 ps at 40 fF on ``scan_out[13]``, and both lie above the tables.
