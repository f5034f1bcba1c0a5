fast-channels: rows and cells in the grade's north channels
============================================================

The grade's placement picture and its congestion map (``doc/images/
tdf_fast_units.png`` and ``tdf_fast_congestion.png``, drawn again from the
build of run ``signoff-10`` and equal to the committed files byte for byte)
were read against each other. Three channels of the north row carry no cell,
while the band below the north row is the most congested area of the die.
``make channel-report`` (``scripts/channel_report.py``) counted the rows and
cells of each channel on the placed grade of that build (fresh clone of
76fe10c, ``build/fast/flow/results/asap7/tdf/fast/3_place.def``), above the
12 um soft mouth of each channel (y 111.36 to 183.36 um)::

   # channels of the north row (10 fakeram_256x128, y 99.36 to 183.36 um), counted above y 111.36 um
              channel, x um   width    row um  of full  cells  density
          2.16 to    15.17   13.01    2926.9    84.3%     66     0.5%
         31.89 to    50.22   18.33    3806.4    77.9%   1632    18.2%
         66.94 to    85.27   18.33       0.0     0.0%      0     0.0%
        101.99 to   120.31   18.33    3806.4    77.9%   2733    23.9%
        137.03 to   155.36   18.33    2350.1    48.1%   1482    12.9%
        172.08 to   207.74   35.66       0.0     0.0%      0     0.0%
        224.46 to   242.78   18.33    2090.6    42.8%   1530    12.7%
        259.50 to   277.83   18.33    3806.4    77.9%   1753    21.6%
        294.55 to   312.88   18.33       0.0     0.0%      0     0.0%
        329.60 to   347.92   18.33    3546.8    72.6%    485     6.7%
   # band below the mouths, y 47.36 to 87.36 um
          2.16 to    42.16   3281 cells   32.4%
         42.16 to    82.16   3209 cells   27.7%
         82.16 to   122.16   3819 cells   35.8%
        122.16 to   162.16   3048 cells   26.7%
        162.16 to   202.16   3468 cells   24.8%
        202.16 to   242.16   1989 cells   16.8%
        242.16 to   282.16   3688 cells   32.9%
        282.16 to   322.16   2904 cells   29.4%
        322.16 to   362.16   2164 cells   25.5%

The same report on the routed base and final layouts (run ``signoff-11``'s
build) gives each of their six wide channels 6,848.5 um of rows (86.4% of the
channel, the rest being the 2 um row halo at each macro).

What the reading shows
----------------------

* The empty channels have no rows. The grade starts from the base floorplan's
  DEF (``scripts/floorplan_def.py``), which keeps the rows as the base cut
  them around its own north macros, whose pairs stood at x 61.6 to 96.1,
  172.2 to 206.6 and 282.8 to 317.2 um. The grade's macro
  script then places its north row elsewhere and cuts the rows again around
  the new places, so a channel of the grade that lies where a base macro stood
  keeps no row. Two more channels (x 137.0 to 155.4 and 224.5 to 242.8 um)
  keep only part of theirs, and one (x 329.6 to 347.9 um) nearly all.
* Counted against rows cut only around the grade's macros (3,806.4 um in
  each 18.33 um channel, about 8,450 um in the 35.66 um one), the grade has
  about 19,500 um of rows less above the mouths: about 5,260 um2, 8% of the
  core's 66,105.7 um2. The start utilization (44.44%) counts the core area,
  so it did not show this.
* In the congestion map of all layers, read by the picture's colour scale,
  the three row-less channels are at about 20 to 45% of their capacity, the
  middle one (x 172 to 208 um) the widest of them, while the band from y 60
  to 99 um below the north row is at 90 to 100%; 14 of the grade's 18
  overflowing gcell edges lie on the vertical line x = 202 um from y 55 to
  88 um and at ``g_fifo[2]`` (run record ``fast-plan``). The row-less
  channels' tracks carry only wires that pass through them.
* Cells that could stand there: the configuration and AHB logic (which
  fills the channels at x 31.9 to 50.2 and 102.0 to 120.3 um) and the S1 to
  S5 loop and outer parser cells of the middle band, about 2,000 to 3,800 a
  40 um column. With rows in the three channels the placer has about 8% more
  room north of the band where the overflow lies.
* Candidate fix for a later job (run as the trial below, not as a release
  input): write the grade's start DEF with its
  rows made anew from the core area (or remake them in the tap cell script
  before ``cut_rows``), which changes neither die, core, tracks nor pins, the
  items that the grade's frozen check compares, and judge the overflow and the
  S2-S3 setup at global route. Design review case 36 lists it.

Trial fast-rows: rows made anew before the grade's macros cut them
-----------------------------------------------------------------

A trial, not a release input: ``runs/fast-rows.patch`` adds to
``flow/tapcell.tcl`` a step that, when ``TDF_REMAKE_ROWS=1`` is set, destroys
the start DEF's rows and makes one row of the full core width at each row
height (673 rows of 6,737 sites) before ``cut_rows`` cuts them around the
grade's macros. Die, core, tracks and pins stay as they are. Two fresh
clones of commit 11bdb91, each with an empty build folder, ran
``make synth floorplan-def fast-sources synth-fast`` and then
``make fast-global-route``, one unchanged (``fast-rows-base``) and one with
the patch applied and ``TDF_REMAKE_ROWS=1`` (``fast-rows``); both ran beside
the sign-off run ``signoff-13`` on eight threads, in about 4 minutes each.
The unchanged clone repeated the grade's flow figures of ``signoff-10``'s
build (6,316 and then 8 hold buffers, 18 gcell edges over capacity).

``make channel-report`` on the trial's placement gives every channel its
full rows (3,806.4 um in each 18.33 um channel, 8,434.5 um in the 35.66 um
one) and puts 4,259 cells in the middle channel (x 172.1 to 207.7 um), 1,379
in the one at x 66.9 to 85.3 um and 387 in the one at x 294.6 to 312.9 um,
all three empty before. At global route, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - unchanged (``fast-rows-base``)
     - rows made anew (``fast-rows``)
   * - gcell edges over capacity, first route / after repair
     - 29 / 18
     - 27 / 16
   * - share of the die above 100% of what detailed routing can fill
     - 10.1%
     - 8.8%
   * - wire length
     - 1,522,419 um
     - 1,494,078 um
   * - setup before repair: worst slack, endpoints failing
     - -92.3 ps, 283
     - -86.3 ps, 154
   * - setup after repair: worst slack
     - -25.3 ps (the input clock gate's enable)
     - +9.9 ps, none failing
   * - cells resized / buffers added by setup repair
     - 14,262 / 1,798
     - 8,150 / 710
   * - endpoints under the 14 ps hold margin / hold buffers
     - 2,997 / 6,324
     - 2,513 / 5,419

The trial's clone then ran ``TDF_REMAKE_ROWS=1 make fast-layout`` (detailed
route and the post-route repair, about 6 minutes) and the sign-off
command's timing check alone on that layout (``signoff run
signoff/tdf-fast.toml --only slack -j 4`` with an output folder of its own,
18 minutes), beside ``signoff-13``:

.. list-table::
   :header-rows: 1

   * - Figure after routing
     - released grade (``signoff-10``'s build)
     - rows made anew (``fast-rows``)
   * - flow, before the post-route repair: setup worst at SS
     - under the 5 ps margin (5 endpoints, 3 cells resized)
     - +18.6 ps, no setup repair
   * - flow, before the post-route repair: hold endpoints under the 10 ps
       margin, worst at FF
     - 20, +6.4 ps
     - 10, +7.6 ps
   * - post-route repair: hold buffers, resized cells, nets routed again
     - 3,381, 1,024, 8,046
     - 2,858, 250, 6,141
   * - router violations after the repair
     - 0
     - 0
   * - sign-off ``slack`` check: setup and hold worst
     - +11.056 ps, +13.026 ps (all 30 checks)
     - +26.241 ps, +12.153 ps (36 of 36 items; the other checks not run)

The rows remove a fifth of the setup repair's work and meet setup at global
route where the released grade does not, and take away 905 hold buffers;
the overflow falls by only two gcell edges, so the channels' rows are not the
whole cause of the overflow at x = 202 um. After routing the trial gains 15 ps of
setup at sign-off (+26.2 against +11.1 ps) and loses 0.9 ps of hold; its
post-route hold repair is still large (2,858 buffers for 10 endpoints), so
the rows do not cure the late hold repair, which stays an item of its own.
Only the sign-off command's timing check ran on the trial: its other
checks, the record and the own checks did not, and it is not signed off. It
stays a candidate fix for the later job that re-plans the grade (design review case
36).
