Flow run 16: area recovery with a slew margin, stopped by memory
================================================================

Run 16 tried the first fix for the two slew violations of flow run 15
(``runs/flow_15_area.rst``). Commit 7dc89f9 made the area recovery's check session also take back
every swap whose loads read more than 150 ps of slew on the global-routing estimates. The run
restarted from flow run 15's global-routed database, the stage that the change touches: a clone
of 7dc89f9 with a copy of run 15's build up to global routing, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on 10 flow threads from there. It started at 23:45.

First round::

    [INFO FLW-0957] Downsized 11124 cells with 150 ps of slack, 385.6 um2 recovered; left alone: clock 1323 untimed 480 slack 37747 fanout 8227 port 1268 load 3490.
    [INFO FLW-0958] Area recovery: 10849 swaps kept (377.5 um2), 275 taken back (slack 1 slew 274).

The functional session then found 1 slew violation (2 buffers, against 32 in run 15), added 6
setup and 6 hold buffers and ended at +10.0 ps setup and +11.6 ps hold; the shift session added
2 hold buffers (+11.8 ps); 303 nets changed and 16 were added.

Detailed routing did not finish. Its violations went 29,676, 4,604, 3,774, 184, 30, 23, 22 and
22 over iterations 0 to 7 (run 15: down to 4 by its stubborn-tiles iteration). In iteration 8,
the first stubborn-tiles iteration, its memory rose from 32.6 to 46.4 GB in 75 seconds and the
kernel killed it (signal 9, peak 49.0 GB on the 47 GB machine) after 44 minutes. A CI run had
gone beside it at low priority and had ended 22 minutes before the kill, so the router was alone
when it ran out. The flow is deterministic at a fixed thread count, so the same commit would run
out of memory at the same point again.

What it shows
-------------

Taking back 274 swaps put the first-round layout back to wider cells in those places, and the
detailed placement's legalization moved their neighbours. The 22 violations that the router
could not clear by iteration 7 made its stubborn-tiles workers large enough to run out of
memory. The router's memory on this block is a limit of the flow in its own right: runs 13 to 15
peaked at 36 to 39 GB, and a layout that leaves more stubborn violations can exceed the machine.

Commit 7389cdb therefore goes back to flow run 15's first round unchanged and fixes the slew in
the second round, on the routed layout's extraction, where the nets' real lengths are known: every
logic driver of the xp or x1p sizes whose loads read more than 200 ps takes the smallest size of
its function that the flow's cell bar allows. A scratch session of that procedure on flow run
15's first-round extraction strengthened 50 drivers (``FLW-0962``), among them the two NAND2xp33
(``_150438_`` at 240.2 ps and ``_151189_`` at 284.6 ps) whose nets ended over the limit in run 15.

Not done
--------

- Memory of the router was not limited or watched during the run, and the iteration's workers
  were not examined.
- No layout of commit 7dc89f9 exists beyond the first round's global routing.
