=====================================================================
r018: the final database rebuilt on a new machine (in progress)
=====================================================================

The machine that held the build folders of runs r008 to r017 was replaced,
and the new one started with no build folder. Run r018 rebuilds the final
database from the committed files with ``make signoff JOBS=12``, in a clone
of commit 153ec57 with an empty build folder, started at 14:15 on
2026-12-27. The clone was brought forward with ``git pull`` to 0ad9615
while synthesis and the tree stage ran, before the ECO rounds' content
stamps were judged; the commits in between change the content stamps'
recipe in flow/flow.mk (two makes side by side, no stamp's content
changes), add the ``make eco16`` rule and the BRX_ECO_SHIFT_GATES setting
of flow/eco_shift.tcl (which the rounds up to the fifteenth do not set),
a study script and documents. This record says how far the run got by the
time it was stopped; the database of r015 is not yet rebuilt.

Stage times
-----------

From the stage logs of the clone's build folder (NUM_CORES = 8 as the flow
pins it), elapsed time and peak memory:

===========================  ===========  ===========
stage                        elapsed      peak memory
===========================  ===========  ===========
1_2_yosys                    5 min 27 s   0.8 GB
2_1 to 2_4 floorplan         1 min 48 s   1.9 GB
3_3_place_gp                 3 min 11 s   2.2 GB
3_4_place_resized            47 min 43 s  2.1 GB
3_5_place_dp                 4 min 6 s    2.4 GB
4_1_cts                      15 min 42 s  4.9 GB
5_1_grt                      56 min 25 s  6.9 GB
5_2_route                    1 h 30 min   49.0 GB
5_3_fillcell, 6_1_fill       30 s         1.6 GB
===========================  ===========  ===========

Detailed routing and memory
---------------------------

The first detailed routing was killed by the kernel for memory at 17:02,
24 minutes in, with nothing else running on the machine: its resident size
had reached 49.0 GB, and the machine has 49.5 GB of memory (about 47 GiB).
On the machine before, the same stage had finished alone with a peak of
48.9 GB (r008) and was killed only beside a sign-off (r016). A swap file of
24 GB was added to the machine (outside the repository), and ``make
signoff`` was started again at 17:05; the content stamps took it straight
to detailed routing, with no earlier stage rerun. It finished in 1 h 30 min
with 0 violations and 1,514,114 um of wire, the length of r008's full route
(runs/r008), at a peak of 49.0 GB resident and up to 11 GB in swap.

Where the run stood when it was stopped
---------------------------------------

The finishing stage (fill, final report, GDS) ended at 18:41. The first ECO
round (``make eco``) ran from 18:41 to 19:20: its route took two passes, the
first leaving 5 violations on held nets, whose wires the second pass laid
again with none; flow/eco_compare.py then read 177,279 signal and clock
nets, 176,539 exactly as before, 348 rerouted, 392 new, 0 open, 740 touched
(0.42%), 5 held nets changed, the figures of the round that r015 rests on
(740 nets, 0.42%, in the README's ECO route row). The second round (``make eco2``)
routed in two passes, the second with no violation, and its compare read
177,325 nets, 177,186 exactly as before, 93 rerouted, 46 new, 0 open, 139
touched (0.08%), 7 held nets changed, again the figures of the README's ECO
route row (139 nets, 0.08%); its finishing report was running when this
record was written, and the run stops with the session. The rounds from the
third on and the sign-off are not rebuilt.

SHA-256 of this rebuild's files, so that a later rebuild can be compared
byte for byte (r016 found the ODB files of the floorplan, placement and tree
equal across rebuilds, and the DEF of each routed round)::

   ec64c8ebf8af64417ef720500296fd9955f5996f315d2c85c5086e9d1d1256a4  base/2_floorplan.odb
   0d5104bcb7ed6455fb51ea393f2abe7cff75f82fd25ad56097da9744479a7909  base/3_place.odb
   84a467ac3c3f64c2181db8a7cf8177b8e80d21ea9ebabbeb3f2ee964b7c82643  base/4_cts.odb
   f7f346c0fbee8c4ddf323e2766e434b87f80db21fa0f9184a64b509c55a1a842  base/6_final.def
   fc26941111596983f7952b337263f33f0f37c762fb458ea337a117d10596d0c2  eco/6_final.def

What is not done
----------------

- The earlier build folder is gone and no checksum of its databases was
  committed, so this rebuild cannot be compared with r015 byte for byte as
  r016 compared its rebuild; its sign-off figures will be compared with
  runs/signoff.csv by the sign-off's record check, and its routed figures
  with those of the runs r008 to r015.
- ``make eco11`` to ``make eco16`` and the whole sign-off of the sixteenth
  round (runs/r017) wait for this rebuild.
