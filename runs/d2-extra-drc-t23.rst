Run d2: the kit's extra DRC rules on release 1.1's top GDS
==========================================================

Run d2 is ``make drc-extra-renderer THREADS=1`` at 7c2da41 on run t23's
final top GDS, the top of release 1.1, with signoff 1.6d. It was started
at 16:03 beside nothing but an ECO trial of a few GB (run t22b2), so that
the kit's maximal deck would have most of the machine's memory, and with the kernel's out-of-memory
score of its own processes set to the highest. The release 1.2 run
(p22, t24) was started beside it 14 minutes later, since the session had
no room to wait for it.

With ``-j 1`` the command ran its decks one after another rather than side
by side as in run d1. The kit's ``sg13g2_maximal.drc`` ran flat on one
thread from 16:09. Its resident memory, sampled each minute, rose to
18.9 GB in 16 minutes and stayed between 23 and 35.4 GB from the first
hour on. At about 19:20, when the release run's top sign-off started,
the kernel ended it::

   Out of memory: Killed process 6013 (klayout.bin) total-vm:34882328kB,
     anon-rss:33308672kB ... oom_score_adj:1000

The command then went on with its own tiled decks on the same flattened
GDS (251.5 MB):

========= =================== ========== =========
Deck      Time                Markers    Memory
========= =================== ========== =========
wells     19:20 to 19:29      0          --
front     19:29 to 20:22      0          15.1 GB
back      20:22 to 21:08      16,384     12.4 GB
maximal   16:09 to 19:20      ended      35.4 GB
========= =================== ========== =========

The back deck's 16,384 markers are all ``metal1_pin_Offgrid``, and
scripts/drc_partition_clip.py placed every one inside the kit's
RM_IHPSG13_1P_512x64_c2_bm_bist within a ``ray_engine``, as on t19's GDS in
run d1, so the clip re-check failed on them as markers inside a kit macro.
The command reported the check as an error on the kit deck's exit (-9)
and itemized no rule. The whole target took 5 h 5 min::

   ERROR drc          2 of 3 items passed, 18296 s
           error run: klayout exited with -9: no output; see .../drc/extra.log
   FAIL 16384 metal1_pin_Offgrid markers inside the kit's RM_IHPSG13_1P_512x64_c2_bm_bist, within a ray_engine

The kit's deck has now been ended by the kernel three times on a top GDS
on this 47 GB machine: after 2 h 9 min at 22.4 GB and after 69 minutes at
34.3 GB in run d1 beside other runs, and here after about 3 h 10 min at
33.3 GB. Each time it had not reported. The command's configuration has
no key for that deck's mode or threads. The extra rules were not run on
release 1.2's top GDS (run t24), which holds the same partitions and the
same kit SRAM cells.
