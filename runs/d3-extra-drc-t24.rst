Run d3: the kit's extra DRC rules on release 1.2's top GDS
==========================================================

Run d3 is ``make drc-extra-renderer THREADS=1`` at cb1641e on run t24's
final top GDS, the top of release 1.2, with signoff 1.6d, in the build
folder of the release 1.2 run, which also holds the partition's own
sign-off run (p22). It was started at 21:27 with the kernel's
out-of-memory score of its own processes set to the highest, beside the
ECO and clock tree probes and the runs p23 to t26 of that session.

The command noted ``ray_engine`` as a black box that had passed in p22's
own run (build/signoff/ray_engine/report.json), and the RM_IHPSG13_2P_512x32
staging buffers as the kit's black boxes. The GDS that it checked was
200.1 MB, against 251.5 MB in run d2, and the kit's maximal deck stayed
under 9.0 GB of resident memory, sampled each minute, where in run d2 it
had reached 35.4 GB before the kernel ended it.

========= =================== ========== ================
Deck      Time                Markers    Memory at its end
========= =================== ========== ================
maximal   21:33 to 00:28      0          8.1 GB
wells     00:28 to 00:31      0          1.6 GB
front     00:32 to 00:40      0          3.1 GB
back      00:40 to 00:47      0          2.6 GB
========= =================== ========== ================

The kit's deck ended with "Number of DRC errors for maximum rule set: 0"
after 10,485 s. The command's verdict, in 12,029 s (3 h 20 min)::

   PASS  drc          3 of 3 items passed, 12029 s
           note: black boxes, not checked inside: ray_engine (passed in .../signoff/ray_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL renderer (not signed off): 1 passed; ...

scripts/drc_partition_clip.py then found no marker to re-check (``0
markers, 0 failed``). The items are ``gds/wires`` and ``gds/cells`` (the
GDS holds every shape and cell of the database) and ``deck`` (862 KLayout
rules run). So the kit's extra rules pass on the top of release 1.2, with
the partitions judged by their own sign-off, which runs the extra rules
and passed them (p22); the ``drc_extra_renderer`` row is taken out of the
pending list. Why runs d1 and d2 flattened the partitions and this one did
not was not traced; d2 ran in release 1.1's build folder.
