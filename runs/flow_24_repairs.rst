Flow run 24: the layout of the repaired RTL
===========================================

Run 24 built commit 56aca6b, the RTL and constraints of the six repairs of review rows P-13 to
P-18 (``doc/design_review.rst``), from a clean clone beside the specification's lock with an
empty build folder, by ``make final NUM_CORES=10``: synthesis, both ECO rounds, routing and the
GDS. It started at 05:31:42 and wrote the final database at 08:54:49 (3 h 23 min). The picture
of the routed layout is ``runs/flow_24_routed.png``.

.. list-table:: Flow figures of run 24
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 51% utilization in the placer's report, setup -35.4 ps with ideal clocks
   * - clock tree with repair
     - setup -150.6 ps in the flow's report, on ``scan_out[3]`` behind a chain end of high fanout (``u_output.u_nco.phasor_sin[12]``)
   * - global routing
     - no overflow on any layer, setup +8.3 ps in the flow SDC
   * - first ECO round
     - functional setup -2.1 ps before and +10.1 ps after, hold +10.3 ps; 10,748 area swaps kept (369.0 um2)
   * - first detailed routing
     - 0 violations, 55 min 43 s, 36.4 GB
   * - second ECO round
     - functional setup +16.8 ps before and +22.2 ps after, hold +4.3 ps before and +10.0 ps after (first round's extraction)
   * - second detailed routing
     - 0 violations, 50 min 36 s, 37.0 GB
   * - final report
     - setup +9.83 ps (flow SDC, SS and FF), 52% utilization; database MD5 d6a9c3d2d0d0020ea031833fb689e7eb

The release 1.2 layout's worst setup path (``u_regs.cfg_sifs_samples[0]`` to
``u_sequencer.release_sum[31]``, +5.2 ps) no longer exists in that form, because the sequencer
now adds its own copy of SIFS_SAMPLES.

Views
-----

``make -j6 views`` on this database stopped in the wire sessions of both TT models with
FLW-0988: the output stage session and the whole block gave ``scan_out[14]`` different
figures at loads far above any chip load.

.. list-table:: FLW-0988 at TT on run 24
   :header-rows: 1

   * - Agreement allowed
     - First miss
   * - 0.002 ps (arrivals), 0.01 ps (slews)
     - ``scan_out[14]`` cell_rise 580.5073 against 580.5051 ps at 357.12 fF added
   * - 0.005 ps (arrivals), 0.01 ps (slews)
     - ``scan_out[14]`` rise_transition 1,176.5516 against 1,176.5413 ps at 602.88 fF added
   * - plus 0.001% of the value
     - ``scan_out[14]`` rise_transition 1,413.9641 against 1,413.9391 ps at 725.76 fF added

The difference grows faster than single-precision rounding would, so the two wider
agreements were taken back and ``flow/views.tcl`` has its first figures again. The SS and FF
models of both modes were written. The cause, most likely in the stage session's reading of
the driver's slew at these loads, was not found. Without the TT models, and without the
views of this layout committed, sign-off's ``rebuilt`` check cannot pass on run 24.

Sign-off
--------

``signoff run signoff/nukus_uls.toml -j 12`` ran on this build from 10:09 to 10:32, with the
views of release 1.2 still committed. It gave SIGNOFF FAIL with 28 checks passed and two
failed, both expected: ``rebuilt`` (the committed LEF differs from the built one, and the TT
models were not built) and ``record`` (19 exceptions where 18 are recorded, because of the new
bound from rst_core_n to ``mac_tready``, and 511 excepted endpoints where 3,972 are recorded,
because a raw reset now reaches only the synchronizers' first stages and the output gates).
``runs/signoff.csv`` was not renewed. Every other check passed, equivalence, the RTL
comparison, gate-level simulation, crossings, DRC and the mutants among them.

::

    SIGNOFF FAIL nukus_uls (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
        fail excepted_endpoints: 511, recorded as 3972 (within 0.02)
        fail exceptions: 19, recorded as 18 (within 0.02)

.. list-table:: Worst slack of run 24 by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Check
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup
     - +9.8
     - +246.2
     - +281.4
     - +4,284.0
     - +4,416.4
     - +4,489.8
   * - hold
     - +20.3
     - +17.2
     - +5.3
     - +17.7
     - +11.5
     - +5.3

Other figures: 101,976 cells after synthesis and 107,355 placed, 52.35% utilization, 60.99 mW
and 0.85% static drop, 0 router and DRC violations, lines 99.2%, branches 97.5%, mutants 28 of
30 and 17 of 20. Hold at FF (+5.3 ps) is thinner than release 1.2's +8.8 ps. ``make checks``
and ``make prove-undecided`` were not run on run 24, so the hold-repair share, the tree report
and the own proofs of this layout are not measured. No figure of run 24 is signed off.
