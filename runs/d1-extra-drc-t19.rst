Run d1: the kit's extra DRC rules on release 1.0's top GDS
===========================================================

The top's sign-off leaves out the kit's extra rules (``extra_rules = false``
in its configuration), so ``make drc-extra-renderer`` runs the sign-off
command's DRC check alone on a copy of the configuration without that
setting. Run d1 is that target at 5a8bf10 on run t19's final top GDS, the
top of release 1.0, with signoff 1.6d and ``THREADS=2``. It was started at
10:29 beside the release 1.1 run of the partition's flow, with the
kernel's out-of-memory score of its processes set to the highest, so that
the release run would be spared.

What the command ran
--------------------

The check flattens the top with the partitions' GDS into one layout
(248.9 MB) and runs four KLayout decks on it. Three are the command's
tiled decks (front, wells, back). The fourth is the kit's
``sg13g2_maximal.drc``, which the command runs flat on one thread::

   klayout -b -r .../rule_decks/sg13g2_maximal.drc -rd input=.../checked.gds
     -rd thr=1 -rd threads=1 -rd run_mode=flat -rd no_recommended=false

The machine has 47 GB. The kernel ended the back deck at 20.0 GB and,
about nine minutes later, the kit's deck after about 69 minutes at
34.3 GB of resident memory (42.5 GB virtual)::

   Out of memory: Killed process 2013 (klayout.bin) total-vm:42477792kB,
     anon-rss:34337116kB ... oom_score_adj:1000

The other runs on the machine held about 5 to 10 GB at the time. An
earlier try on the same GDS, beside other runs, was ended at 22.4 GB after
2 h 9 min. The kit's deck has not finished on a top GDS of
this size on this machine, and no top run of the extra rules has a
result. The configuration has no key for the kit deck's mode or threads
(the ``decks`` keys are density, ends_at_def, extra_rules, magic, own,
replaced and waiver).

Metal1 pin markers inside the kit's SRAMs
-----------------------------------------

The back deck of that earlier try did finish. It reported 16,384
``metal1_pin_Offgrid`` markers. scripts/drc_partition_clip.py at 79d825e
places every one of them inside an RM_IHPSG13_1P_512x64_c2_bm_bist within
a partition. They lie on the kit's own cells of the SRAM, for instance the
``VDD!`` pin shape of RM_IHPSG13_1P_BLDRV from x = 5,322.869 to 5,323.469 um
at y = 1,114.68 um inside ``engine_3``. The top's configuration lists that
SRAM as one of the kit's macros, and the partition's own run reads it as a
black box ("black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist
(the kit's)", run p20). At the top the command reads only the staging
buffers' RM_IHPSG13_2P_512x32_c2_bm_bist as a black box and checks inside
the SRAMs that the partitions hold. The markers are therefore the kit's
own layout, which the command checks at one level and not at the other.

Clip re-check
-------------

The clip re-check had written no report for any clip, because the kit's
deck was given a relative report path and ran from another folder. At
79d825e the script passes absolute paths, counts markers inside the kit's
macros apart by rule and macro and fails on them, and fails on a rule that
the kit's deck does not check. On the markers of the earlier try it
printed::

   FAIL 16384 metal1_pin_Offgrid markers inside the kit's
     RM_IHPSG13_1P_512x64_c2_bm_bist, within a ray_engine
   16384 markers, 16384 failed

It was seen to fail on a marker outside the partitions, on an M1.b marker
(a rule that the kit's maximal deck does not check) and on a
``metal1_pin_Offgrid`` marker in the partition's logic, and to pass an
M1.d marker in the partition's logic where the flow's GDS has none.

Not run
-------

The extra rules were not run on the final top GDS of release 1.1. On this
machine they need more memory than it has beside the release run, and the
release run leaves too little of the session for a run of two hours or
more with the machine to itself.
