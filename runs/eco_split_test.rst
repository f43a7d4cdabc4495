ECO net split: unit test on synthetic nets
==========================================

The second ECO round splits every net whose loads read over the slew limit in the routed
layout's extraction. ``split_slow_nets`` in ``flow/eco.tcl`` takes the load pins that
``slew_violators`` finds, groups the net's input loads by k-means into ceil(N/40) groups and
drives each group from a BUFx12f_ASAP7_75t_L placed at the group's centre. It then checks the
driver's net and the group nets, and a group buffer whose input still reads over the limit is
driven through a trunk buffer placed halfway between the old driver and it. A net with 40 loads
or fewer is left to repair_design (FLW-0955). On the layout the split has acted on one net so far
(``net20559``, 144 loads over four buffers, no trunk buffer), and the record of flow run 13
(section First round) says each group holds at most 40 loads and that no slew violation is left
on placement estimates. This unit test holds the proc to both claims on synthetic nets. Its first
run found both broken. Commit 7249de8 capped the groups (section Groups capped at 40), and
since commit b9cdacc, which added the trunk buffers, every case passes (section Trunk buffers).

How the test works
------------------

``make test-eco-split`` runs ``tests/unit/eco/run.py``, which starts one OpenROAD session per
case (``split_case.tcl``, one thread each, two sessions at a time). Each session evaluates only
the ``proc`` commands of ``flow/eco.tcl``, read as complete Tcl commands, so the real
``slew_violators`` and ``split_slow_nets`` run and the file's step code does not. It then
builds its own block from the kit:

- the ASAP7 technology LEF and the LVT cell LEF, and the LVT Liberty at SS and FF as the
  flow's slow and fast corners, all read in place from ``$FLOW_HOME/platforms/asap7``
- a netlist of one BUFx24_ASAP7_75t_L driving N DFFHQNx1_ASAP7_75t_L D pins on ``wide_net``,
  written to ``build/eco_split/``
- a core that leaves at least 10 um around the field of loads, loads snapped to sites and
  rows, and the driver 4 um west of the field at half its height
- the flow's own wire parasitics (``flow/set_rc.tcl``), 20 ps on the driver's input, the
  Liberty limit of 320 ps, and ``estimate_parasitics -placement``

The driver is the layout's BUFx24. Its own pin stays within the limit and the far loads read
over it, as on ``net20559``. A first form of the cases had a BUFx2 and a pitch of 8 um by 7 um.
There the driver pin itself read 1,681 ps before the split on the 144-load grid, and on the
300-load net the driver pin and all eight buffer inputs were still over the limit after it.
The split never resizes the driver, so such a case tests the driver rather than the split.

After ``split_slow_nets`` the session estimates parasitics again and checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Passes when
   * - buffers
     - exactly ceil(N/40) cells named ``eco_slew_*``, each a BUFx12f_ASAP7_75t_L; none for 40 loads or fewer, with FLW-0955 in the log and the old driver still on all N loads
   * - trunk buffers
     - exactly as many cells named ``eco_trunk_*`` as the runner expects of the case (7 on ``scatter_300``, none elsewhere), each a BUFx12f_ASAP7_75t_L on the old driver's net that drives exactly one group buffer, placed inside the core with its centre within 2 um (Manhattan) of the point halfway between the old driver's output pin and that buffer's input pin
   * - drivers
     - every load's net has one driver and it is a group buffer, the old driver drives group buffers and trunk buffers and nothing else, and every group buffer is driven by exactly one of the old driver and a trunk buffer
   * - group size
     - no buffer drives more than 40 loads
   * - place
     - every buffer is placed, lies inside the core, and its centre is within 2 um (Manhattan) of the mean of its loads' pin positions
   * - slew
     - no pin of the block is over its limit after the split, loads and buffer inputs alike

Each session prints a ``SPLIT_CASE`` line with its figures and one ``SPLIT_FAIL`` line per
failure. The runner also looks for the proc's FLW-0955 or FLW-0956 line in the log, because a
string redirect in the session would clash with the one inside ``slew_violators``. In the same
way it wants the trunk note FLW-0972 with the expected count where trunk buffers are expected,
no FLW-0972 elsewhere, and never the warning FLW-0973 (pins still over the limit). It prints a
table and one line starting ``ECO_SPLIT PASS`` or ``ECO_SPLIT FAIL``. The exit status is 0 on a
pass, 1 when the only failures are the listed misses below, each failing only in the way it is
listed, and 2 for any other failure, a crash, a session without a result line, or a listed
case that passes.

Cases
-----

Positions are in um from the field's lower-left corner. The scattered positions come from Tcl's
``rand()`` after ``srand(7)``, so every run places the same loads.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Loads
     - Placement
   * - ``even_144``
     - 144
     - grid of 16 columns and 9 rows at 12 um by 10 um, the size of ``net20559``
   * - ``even_41``
     - 41
     - grid of 9 columns at the same pitch, five rows, the last holding 5 loads (the smallest net that is split)
   * - ``even_40``
     - 40
     - grid of 8 columns and 5 rows at the same pitch (the largest net left to repair_design)
   * - ``scatter_300``
     - 300
     - uniform at random over 240 um by 120 um
   * - ``uneven_108``
     - 108
     - 100 loads at random in a 12 um by 6 um cluster, and 8 at random in a 10 um by 20 um patch 150 um east and 30 um north of it

Results
-------

First run, plain k-means
~~~~~~~~~~~~~~~~~~~~~~~~

The test was first run at commit befb7ab on the installed OpenROAD (26Q2). ``make test-eco-split``
took 13 to 20 s with two sessions at a time, at about 290 MB a session, and fails::

    ECO_SPLIT FAIL: the split breaks the run record's claims in 3 listed cases (even_144: k-means
    gives a group of 45 loads on an even grid; scatter_300: k-means gives a group of 45 loads, and
    6 buffer inputs on the driver's net read over the limit; uneven_108: the tight cluster is split
    into two groups of 50 loads); 2 of 5 cases pass, 20 s

.. list-table:: Slew of the loads before and after the split, worst over both corners
   :header-rows: 1

   * - Case
     - Loads over, before
     - Worst before (ps)
     - Buffers
     - Groups
     - Loads over, after
     - Worst after (ps)
     - Other pins over, after
     - Result
   * - ``even_144``
     - 135
     - 2,385.5
     - 4
     - 23, 35, 41, 45
     - 0
     - 153.6
     - 0
     - FAIL, listed
   * - ``even_41``
     - 12
     - 363.7
     - 2
     - 20, 21
     - 0
     - 71.3
     - 0
     - PASS
   * - ``even_40``
     - 9
     - 332.7
     - 0 (FLW-0955)
     - none
     - 9
     - 332.7
     - 0
     - PASS
   * - ``scatter_300``
     - 300
     - 3,734.0
     - 8
     - 22, 33, 37, 37, 40, 43, 43, 45
     - 0
     - 145.6
     - 6
     - FAIL, listed
   * - ``uneven_108``
     - 8
     - 346.7
     - 3
     - 8, 50, 50
     - 0
     - 42.6
     - 0
     - FAIL, listed

In every split case each load was driven by exactly one new buffer, the old driver drove only
the buffers, and every buffer was inside the core, 0.62 um from its group's centre.
``insert_buffer -location`` puts the cell's origin, not its centre, at the point given, so the
offset is half the cell's width and height. The 40-load net kept its nine loads over the limit
(332.7 ps), as the proc intends.

What the test found
-------------------

The claim of at most 40 loads to a group does not hold. k-means places the centres to shorten
the distance from each load to its centre and has no term for the size of a group, so only the
number of groups is fixed by the count. It went over 40 in three of the four split cases, and
not only in the uneven one:

- On the even grid of 144 loads the seeds are the first load of each west-to-east slice, so they
  sit on the slices' west edges, and after the proc's ten passes the groups hold 23, 35, 41 and
  45 loads.
- On the uneven net one centre goes to the 8 far loads, and the other two share the cluster,
  50 loads each.
- The 300 scattered loads end with groups of 43, 43 and 45.

No load was left over the limit by a large group in these cases. The worst load after a split
was 153.6 ps, with the buffer at the centre of its own group. On placement estimates the limit
of 40 is not what keeps these loads within 320 ps, but a larger group on a longer extracted
wire could read over it, and that is what the record's figure was meant to guard.

The claim that no slew violation is left also fails, on the net of 300 loads. There the
BUFx24 drives eight BUFx12f inputs spread over 240 um, and six of them read over the limit after
the split (391.4 to 620.3 ps, the farthest east worst)::

    SPLIT_OVER scatter_300 eco_slew_7_wide_net8/A 620.3 ps
    SPLIT_OVER scatter_300 eco_slew_6_wide_net7/A 596.3 ps
    SPLIT_OVER scatter_300 eco_slew_1_wide_net2/A 391.4 ps

The proc checks neither the net that is left on the old driver nor the new nets, and in the
flow's functional step nothing repairs slew after it (repair_design runs before the split).
``net20559`` spans the butterfly's datapath, so a longer net of that kind could end the same
way.

On the uneven net only the 8 far loads were over the limit, but all 108 loads were moved onto
new buffers, 100 of them onto two buffers inside their own cluster. This follows from the proc,
which groups every input load of a net that has any load over the limit.

The three cases stayed in the test as listed misses, with the failures that were expected of
each, and ``make test-eco-split`` failed. ``flow/eco.tcl`` was not changed by that run.

Groups capped at 40
-------------------

Commit 7249de8 changed the assignment step of the k-means in ``split_slow_nets``: in each of the
ten passes, every (load, centre) pair is taken in order of distance and a load goes to the
nearest centre that holds fewer than 40 loads. The number of groups, the seeds, the centre update
and the buffer placement are as before. The test then gave, in 15 to 18 s::

    ECO_SPLIT FAIL: the split breaks the run record's claims in 1 listed cases (scatter_300: the
    buffers' inputs on the driver's net read over the limit (7 of 8)); 4 of 5 cases pass, 15 s

.. list-table:: Slew of the loads before and after the split, groups capped at 40 (commit 7249de8)
   :header-rows: 1

   * - Case
     - Buffers
     - Groups
     - Loads over, after
     - Worst after (ps)
     - Other pins over, after
     - Result
   * - ``even_144``
     - 4
     - 36, 36, 36, 36
     - 0
     - 121.6
     - 0
     - PASS
   * - ``even_41``
     - 2
     - 20, 21
     - 0
     - 71.3
     - 0
     - PASS
   * - ``even_40``
     - 0 (FLW-0955)
     - none
     - 9
     - 332.7
     - 0
     - PASS
   * - ``scatter_300``
     - 8
     - 31, 33, 36, 40, 40, 40, 40, 40
     - 0
     - 191.9
     - 7
     - FAIL, listed
   * - ``uneven_108``
     - 3
     - 28, 40, 40
     - 0
     - 219.8
     - 0
     - PASS

The cap holds in every case, and the first run's listed misses on ``even_144`` and
``uneven_108`` were taken off the list (a listed case that passes fails the test). The groups
are less compact: the worst load after the split rose from 42.6 to 219.8 ps on the uneven net,
where 20 loads of the cluster now go with the far group, and from 145.6 to 191.9 ps on the
scattered net, all within the 320 ps limit on placement estimates.

The net of 300 loads still fails on the driver's own net, now with seven of the eight buffer
inputs over the limit (361.6 to 648.3 ps), since the capped groups sit farther from the driver.
The split does not check or repair the net that it leaves on the old driver, and nothing in the
functional step after it repairs slew. That case stays a listed miss, and ``make
test-eco-split`` fails; for that reason the target is not part of ``make test`` or ``make ci``.
A second level of buffers on the driver's net would change the count of buffers that the test
expects and was not written.

Trunk buffers
-------------

On ``scatter_300`` the loads lie up to 252 um (Manhattan) from the driver. After the first level
the BUFx24 drives eight BUFx12f inputs spread over the whole field, and the wire in front of the
far ones sets their slew: 648.3 ps at ``eco_slew_7_wide_net8`` (252 um away) against 269.2 ps at
the nearest buffer (41 um away). The proc checked neither that net nor the group nets, and
nothing after it in the functional step repairs slew.

Commit b9cdacc adds a check and a second level to ``split_slow_nets``. After the group buffers
are placed, the driver's net and the group nets are estimated from placement one net at a time
(``est::estimate_parasitic_net``), and their pins over the limit are read from the slew report.
A single net is estimated, rather than the whole block, because the routed ECO times every other
net with the extraction. In a scratch session that read a SPEF written from the estimates of the
unsplit net, as the second round reads its extraction, the group buffers' inputs read only
86.2 ps at worst after the split. The new nets had no parasitics there, and the driver's net
kept a stale part of the extraction. Each group buffer whose input is over the limit is then
driven through a BUFx12f trunk buffer (``eco_trunk_*``) placed halfway between the old driver's
output pin and that input, and the nets are checked again. Halving a span cuts the wire's own
delay to about a quarter, because both its resistance and its capacitance scale with length. A
pin still over the limit after that gives the warning FLW-0973. Where no pin is over after the
first level, nothing more is done.

We also tried ``rsz::repair_net_cmd``, the resizer's repair of a single net that repair_design
uses, on the driver's net with repair_design's margins of 10%. On placement estimates it added
two BUFx8 repeaters in the western third of the field and left 242.1 ps at worst. In the scratch
session with the extraction it put them at the same places but chose BUFx2, since their new nets
had no parasitics, and left two buffer inputs at 347.6 and 326.4 ps. Switching the estimator to
placement for that repair cannot be undone within the session (EST-0019 on ``none``), so the
split places its own trunk buffers. Their cell and place do not depend on the parasitics held by
the session, and the session with the extraction gave the same edits as the unit test.

``make test-eco-split`` at commit debe768, in 11 to 12 s::

    case         loads  buffers  trunks  largest group  over before  worst before ps  over after  others over  worst after ps  worst buffer input ps  buffer offset um  result
    even_144     144    4        0       36             135          2385.5           0           0            121.6           249.0                  0.62              PASS
    even_41      41     2        0       21             12           363.7            0           0            71.3            61.7                   0.62              PASS
    even_40      40     0        0       0              9            332.7            9           0            332.7           0.0                    0.00              PASS
    scatter_300  300    8        7       40             300          3734.0           0           0            190.0           229.5                  0.62              PASS
    uneven_108   108    3        0       40             8            346.7            0           0            219.8           72.4                   0.62              PASS
    ECO_SPLIT PASS: 5 of 5 cases pass, 12 s

and in the log of ``scatter_300``::

    [INFO FLW-0956] wide_net: 300 loads split over 8 buffers
    [INFO FLW-0972] wide_net: 7 group buffers over the slew limit, each driven through a trunk buffer
    SPLIT_TRUNK scatter_300 eco_trunk_6_wide_net15 drives eco_slew_7_wide_net8, 0.62 um from halfway

.. list-table:: Slew after the split, before (commit 5415f8d) and after (commit b9cdacc) the trunk buffers, worst over both corners
   :header-rows: 1

   * - Case
     - Trunk buffers
     - Worst buffer input, before (ps)
     - Worst buffer input, after (ps)
     - Other pins over, before
     - Other pins over, after
     - Worst load, before (ps)
     - Worst load, after (ps)
     - Result, before
     - Result, after
   * - ``even_144``
     - 0
     - 249.0
     - 249.0
     - 0
     - 0
     - 121.6
     - 121.6
     - PASS
     - PASS
   * - ``even_41``
     - 0
     - 61.7
     - 61.7
     - 0
     - 0
     - 71.3
     - 71.3
     - PASS
     - PASS
   * - ``even_40``
     - 0
     - none
     - none
     - 0
     - 0
     - 332.7 (9 loads over, left to repair_design)
     - 332.7 (9 loads over, left to repair_design)
     - PASS
     - PASS
   * - ``scatter_300``
     - 7
     - 648.3
     - 229.5
     - 7
     - 0
     - 191.9
     - 190.0
     - FAIL, listed
     - PASS
   * - ``uneven_108``
     - 0
     - 72.4
     - 72.4
     - 0
     - 0
     - 219.8
     - 219.8
     - PASS
     - PASS

On ``scatter_300`` the old driver now drives ``eco_slew_0`` (148.4 ps) and the seven trunk
buffers, whose inputs read 137.1 to 229.5 ps. The worst of them is the one halfway to
``eco_slew_7``, 126 um from the driver. The group buffers behind the trunk buffers read 27.4 to
130.1 ps. The groups and the group buffers' places are the same as before. The other four cases
get no trunk buffer, and the dump of every instance (name, master, place, orientation and
status, in the order of creation) and of every net with its pins after ``split_slow_nets`` was
byte for byte the same with the proc before and after the change. The same held in scratch
sessions that read an extraction instead of placement estimates (``even_144``, ``even_41``,
``uneven_108``). The new code edits the design only when a group buffer's input is over the
limit.

The check does change what the timer holds after the proc. Where the split nets had no
parasitics or a stale part of the extraction, they now keep the placement estimate, so the
repairs that follow the split in the functional step time them with their wires. In the scratch
session with the extraction on ``even_144``, the group buffers' inputs read up to 249.0 ps
instead of 44.7 ps, and the latest arrival at a load's D pin moved from 73.0 to 203.1 ps. On
``net20559`` repair_timing may therefore act differently than in flow run 19.

The test now runs in about 12 s with two sessions at a time, and needs OpenROAD and the ASAP7
platform only, so ``make test`` runs it after the other unit tests and ``make ci`` gets it
through ``make test``.

On the layout
-------------

Flow run 20 builds commit 5415f8d, whose ECO script has the split without the trunk step, from a
clean clone (``runs/flow_runs.rst``). Once its first round had written ``run12_eco``, we ran the
second round's functional step (``ULS_ECO_STEP=func``, ``ULS_ECO_FROM=5_route``, the round-1
extraction as ``ULS_ECO_SPEF``, 10 threads) twice more in scratch work folders on hard links of
the same ``5_route.odb``, ``5_route.sdc`` and ``6_final.spef``. One session sourced
``flow/eco.tcl`` of commit 5415f8d and the other that of commit b9cdacc, with the trunk step.
Both logs carry the same split and warnings as the run's own session::

    [WARNING FLW-0955] _081152_: 1 loads over the slew limit, left to repair_design
    [INFO FLW-0956] net20559: 144 loads split over 4 buffers
    [WARNING FLW-0955] _081678_: 1 loads over the slew limit, left to repair_design
    [WARNING FLW-0955] _077270_: 1 loads over the slew limit, left to repair_design

No FLW-0972 or FLW-0973 line appears, and the three ``eco_func.odb`` files, the run's and the
two scratch ones, have the same MD5 sum (9b2e3b73...). The repairs after the split therefore
made the same edits on ``net20559``'s paths although the split nets now carry estimated wires.
The shift and route steps start from that database and their code did not change, so the
layout of the second round is the same with the trunk step. Each session took about 3.5
minutes.

Bad inputs
----------

The test was run on these inputs, which must fail it (the first two at commit 7249de8, the rest
at commit debe768):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - ``--group-size 20`` (the checker assumes groups of at most 20) on ``even_41``
     - FAIL, exit 2, "2 buffers inserted, 3 expected" and "eco_slew_1_wide_net2 drives 21 loads, more than 20"
   * - ``--eco`` on a scratch copy of ``flow/eco.tcl`` outside the repository whose ``insert_buffer`` leaves out the first load of each group, on ``even_41`` and ``even_144``
     - FAIL, exit 2, "the old driver still drives 2 loads (load_9, load_40)" on ``even_41``, and on ``even_144`` four loads left on the old driver, one load over the limit (327.7 ps) and one other pin over, which the runner does not accept as the listed miss
   * - ``--eco`` on a scratch copy whose trunk step never runs (its condition set to 0), all cases
     - FAIL, exit 2, on ``scatter_300`` only: "0 trunk buffers inserted, 7 expected", "7 other pins over the slew limit after the split" (worst buffer input 648.3 ps), no FLW-0972 line, and the FLW-0973 warning in the log
   * - ``--eco`` on a scratch copy that places each trunk buffer at its group buffer instead of halfway, all cases
     - FAIL, exit 2, on ``scatter_300`` only: each trunk buffer 38.62 to 126.69 um from halfway, "7 other pins over the slew limit after the split" (648.9 ps at worst), and the FLW-0973 warning
   * - ``scatter_300`` listed as a miss again while it passes (the runner's list patched in a Python session)
     - FAIL, exit 2, "listed miss now passes in scatter_300 (take it off the list)"

A missing platform folder (``--flow-home /nonexistent``) ends the session on ORD-0001 and
fails the case with no result line.

What was not tested
-------------------

- Routed parasitics. The flow calls the split after reading the layout's SPEF, and this test
  uses placement estimates only, so it cannot show a load that reads over the limit only in the
  extraction, which was the reason for the split. The scratch sessions that read a SPEF wrote
  it from placement estimates.
- The rest of the second round with the trunk step. Only its functional step was run with the
  new script on the real layout (section On the layout). That step's database was the same, so
  the rest follows from it, but a layout whose split needs trunk buffers has not been routed.
- A net whose far loads lie more than about twice a trunk buffer's reach from the driver. One
  level of trunk buffers halves each span once, and the proc only warns (FLW-0973) if a pin is
  still over.
- Other cells. The driver is always a BUFx24 and the loads are always flop D pins. Loads on
  other cells, several nets split in one call, a net driven from a port or by a multi-output
  cell, and the other threshold flavors were not run.
- The rest of the functional step. The test does not run repair_design before the split nor
  repair_timing, detailed placement and incremental global routing after it, so the legalized
  place of each buffer and its effect on timing are not checked.
- Slew at TT. The block has two corners, SS and FF, as in the flow.
