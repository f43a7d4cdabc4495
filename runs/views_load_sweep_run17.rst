Output load sweep on flow run 17
================================

The Liberty models in ``views/`` are now those of flow run 17 (second ECO round run12_eco2, flow
at commit 7389cdb, generator and constraints at a4bbabc). The last output load sweep, in the run
record *Views of the closing run* (section Early tables at other loads), timed the functional
models of flow run 14 only, so the shift models had never been compared with timing away from
each port's own load. We ran the sweep again on run 17's views, in both modes at SS, TT and FF.

What changed in the scripts
---------------------------

``scripts/output_load_sweep.tcl`` takes the mode from ``ULS_MODE`` (``func`` by default) and reads
that mode's delivered SDC, model and early model. Without ``ULS_PORTS`` it now times every output
that has a clock-to-output table in the model. In the shift mode clk_scan has all four clock pins
as sources, and the model carries the same tables on each of them, so the script looks the
tables up on the first source.

``scripts/output_load_summary.py`` now prints both ends of each difference, the largest distance
between the early-less-late table and the timed earliest-less-latest arrival, and whether every
output was timed at every load. It exits with a failure when an output's earliest arrival lies
more than 0.5 ps below the early model, since hold at the chip would then read better than it
is, and when a log has no arrival line timed with the SPEF read again.

What was run
------------

Six sessions on run 17's final database and views, two at a time with one thread each, beside
the synthesis and global placement of a flow run on the same machine:

.. code-block:: sh

   b=/var/cache/nukus_r17/build/flow
   for mode in func shift; do
     for corner in SS TT FF; do
       ULS_DB=$b/results/asap7/nukus_uls/run12_eco2/6_final.odb \
       ULS_SPEF=$b/views/run12/nukus_uls.spef ULS_VIEWS=$b/views/run12 \
       ULS_MODE=$mode ULS_CORNER=$corner ULS_LOADS="0 10 40" ULS_CALCULATORS=dmp_ceff_elmore \
       nice -n 10 openroad -no_init -no_splash -exit -threads 1 scripts/output_load_sweep.tcl \
         > ${mode}_$corner.log
     done
   done
   python3 scripts/output_load_summary.py func_SS.log func_TT.log func_FF.log \
     shift_SS.log shift_TT.log shift_FF.log

Each session took 2 min 31 s to 2 min 39 s and peaked at 1.55 GB, and the six took about eight
minutes. The summary passed::

    func_FF.log: 40 fF added, 117 outputs: latest less late model +1.6 to +48.9 ps (scan_out[13] fall), earliest less early model +1.6 (mac_req_valid fall) to +48.9 ps, early less late table off the timed spread by at most 0.24 ps (tx_i[0] fall), 0 of 117 outputs with the earliest arrival more than 0.5 ps below the early model
    shift_SS.log: 10 fF added, 117 outputs: latest less late model +0.4 to +9.8 ps (scan_out[14] fall), earliest less early model -0.1 (mac_status_valid fall) to +9.8 ps, early less late table off the timed spread by at most 0.67 ps (mac_status_valid fall), 0 of 117 outputs with the earliest arrival more than 0.5 ps below the early model
    OUTPUT_LOADS PASS: 6 logs

Results
-------

At each port's own load (0 fF added) every output equals both models to within 0.01 ps, in both
modes at every corner. With load added, the timed arrivals lie above the tables as on the
release run, because the tables follow the driving buffer's lumped load and leave out the
block's wire:

.. list-table:: Timed arrivals against the models, all 117 outputs, SPEF read at each load, dmp_ceff_elmore (ps)
   :header-rows: 1

   * - Corner
     - Latest less late model, 10 / 40 fF, flow run 17, func and shift
     - Earliest less early model, least, 10 / 40 fF, flow run 17, func and shift
     - Latest less late model, 10 / 40 fF, flow run 14, func
     - Earliest less early model, least, 10 / 40 fF, flow run 14, func
   * - SS
     - +9.8 / +40.8
     - -0.1 / +1.4
     - +10.1 / +41.3
     - -0.1 / +1.4
   * - TT
     - +10.9 / +44.0
     - +0.2 / +1.5
     - +11.0 / +44.4
     - +0.2 / +1.5
   * - FF
     - +12.3 / +48.9
     - +0.4 / +1.6
     - +12.1 / +48.4
     - +0.4 / +1.6

The largest gaps are on the long scan output wires, ``scan_out[13]`` (BUFx2, 2.5 kOhm, 126.8 um
from its pin) and ``scan_out[14]`` (BUFx16f). A port with a short wire such as ``tx_i[4]`` (3.2 um)
lies about 2 ps above the tables at 40 fF.

The shift models give the same figures as the functional ones. Both modes clock each output
register from the same pin through the same tree, so the two modes' timed arrivals and tables
are equal on 107 of the 117 outputs. The other ten are the ready, valid and interrupt outputs that also have
reset arcs (``cfg_*ready``, ``cfg_*valid``, ``cfg_irq``, ``mac_tready``, ``mac_req_valid``,
``mac_status_valid`` and ``tx_valid``). Their latest arrival from the clock is shorter in the
shift mode, where the resets are held by case analysis, while the earliest is the same, and their
differences from the tables stay inside the figures above.

The early table's offset from the late table follows the timed difference of the earliest and
the latest arrival to within 0.24 ps at FF, 0.69 ps at TT and 0.67 ps at SS with the SPEF read
again. Timed without reading the SPEF again, as the early session of ``make views`` times its
loads, the same logs give 0.17 ps at FF with 10 fF and 0.06 ps with 40 fF (0.16 and 0.07 ps on the
closing run).

The check seen to fail
----------------------

We gave the sweep a copy of the func views at FF whose early model had both clock-to-output
tables of ``cfg_rdata[0]`` raised by 2 ps, with ``ULS_PORTS="cfg_rdata[0] tx_i[4]"``. The session
took 2 min 41 s and 1.52 GB, and the summary failed as it must::

    bad_func_FF.log: 0 fF added, 2 outputs: latest less late model +0.0 to +0.0 ps (cfg_rdata[0] rise), earliest less early model -2.0 (cfg_rdata[0] rise) to +0.0 ps, early less late table off the timed spread by at most 2.00 ps (cfg_rdata[0] rise), 1 of 2 outputs with the earliest arrival more than 0.5 ps below the early model: cfg_rdata[0]
    OUTPUT_LOADS FAIL: 1 logs

Run on that log while the session was still at its first load, before any line timed with the
SPEF read again, the summary also failed (``no arrival lines with the SPEF read again``).

Other figures of the hand-off pages
-----------------------------------

The views page and the integration notes now give flow run 17's figures. Most were read from run
17's views and the logs of its view sessions, its sign-off report and the tree report of its
``make checks``. The rest were measured again in scratch sessions of our own with one thread on
run 17's final database and views (the scratch scripts were not kept), and where the same session
was also run on release 1.0's build it gave release 1.0's figures again:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (flow run 13)
     - Flow run 17
   * - Margins between clk_cfg and clk_core, SS (cfg to core setup and hold, core to cfg setup
       and hold), three sessions of 44 to 46 s and 1.67 GB
     - 3.5, 101.9, 194.5, 55.3 ps (repeated on release 1.0's database)
     - 5.2, 98.3, 170.6, 48.1 ps
   * - clk_cfg may lag or lead clk_core by
     - 3.5 ps and 27.3 ps
     - 5.2 ps and 25.6 ps (hold at FF, ``u_regs.request_wdata[18]`` into
       ``u_regs.u_twd_window.table_wdata[18]``)
   * - Hold from ``cfg_awready`` into a chip flop at FF, early model as ``-min``, ideal clocks,
       eight small OpenSTA sessions
     - 64.83 ps (repeated on release 1.0's views)
     - 63.93 ps
   * - Clock tree arcs of a func model at SS written with the input drivers
     - up to 15.2 ps high
     - up to 14.8 ps high (clk_core), input checks up to 11.0 ps, clock to output up to 14.9 ps
   * - Model session of ``flow/views.tcl``, func at SS
     - about 1.6 GB
     - 41 s, 1.56 GB, model equal byte for byte to the committed one
   * - Registers and SRAMs behind the five clock gates, traced in the netlist through buffers
       and inverters
     - 1,549 and 13 (repeated on release 1.0's netlist)
     - 1,549 and 13
   * - ``check_views.py`` on the views against the final database
     - PASS, seven minutes at ``--jobs 3``
     - PASS, 11 min 51 s at ``--jobs 1``, 1.82 GB

Not covered
-----------

Only ``dmp_ceff_elmore`` was run, at 0, 10 and 40 fF. The comparison of six delay calculators on
six outputs was made on the closing run and not repeated. No circuit simulation of the output
buffers and their wires was run, so how close any calculator comes to the real delay is not
known. The reset arcs (``rst_cfg_n``, ``rst_mac_n`` and ``rst_tx_n`` to the outputs that follow
them) and the output transitions of the models were not swept. In the shift mode only the first
clock pin's tables were compared with timing. A scratch script found the clock-to-output and
transition tables of the other three pins equal to them in all six shift models and early
models, and ``scripts/check_views.py`` checks this for the models only.
