Flow run 27: a clean build stopped at the first ECO step
========================================================

Run 27 was to be the sign-off run of the present flow: commit bcab0ca, built from a clean clone
with an empty build folder by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10
flow threads. bcab0ca adds a lock on the build folder to every recipe line that runs flow
stages (review row P-21). The run started at 03:19:16 and stopped at 04:21:00, at the first
step of the first ECO round::

    Error: eco.tcl, 10 can't read "::env(ULS_ECO_STEP)": no such variable
    make: *** [Makefile:115: build/flow/results/asap7/nukus_uls/run12_eco/5_1_grt.odb] Error 1

The lock was written as ``mkdir -p build/flow && flock ...``, so in the ECO recipe, which sets
the step's variables in front of the command (``ULS_ECO_STEP=$step ... $(FLOW_LOCK) $(ORFS)
run ...``), the variables reached ``mkdir`` and not the stage. CI had passed on bcab0ca (18.2
minutes, beside this run), since it stops after global placement and no recipe up to there
sets variables in front of the lock. 29c4619 makes the build folder when the Makefile is read
and puts ``flock`` itself first, so that the variables reach the stage.

Up to global routing the run matched flow run 25 (a clean build of 56e2dcb, whose stages up to
the first ECO round have inputs of the same content):

.. list-table:: Stage databases of runs 25 and 27
   :header-rows: 1

   * - Database
     - Run 27 against run 25
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``
     - equal MD5 sums
   * - ``5_1_grt.odb``
     - different file (56 bytes longer); the DEF written from each and every net's routing
       guides are equal, and the stage logs differ only in run times

The two global-routing databases differ inside one of the database's own lists (216 entries
against 215 at the first differing byte), which neither the DEF nor the guides show. Whether
that changes the later stages was not seen, since the run stopped at the next step.
