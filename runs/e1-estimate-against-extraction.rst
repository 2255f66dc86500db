Run e1: global-route estimate against extraction
================================================

Release 1.0's global-route databases (runs p18 and t19 at 20c0a29) were
timed again with the flow's estimated parasitics and set beside the routed
databases timed on sign-off's extraction. Both views were timed with the
functional constraints in one session per corner, as sign-off times them,
so that the flow constraints' free scan pins do not enter the comparison.
The extracted view reproduces sign-off's slack on every endpoint compared
(within 2 ps, checked by the script). The 20 worst setup endpoints at the
slow corner and the 10 worst hold endpoints at the fast corner of each
level were taken from sign-off's timing facts. All 60 endpoint names exist
in the global-route databases and all were matched, each with the same
startpoint as at sign-off. The measurement is
``scripts/estimate_against_extraction.tcl`` (timing, estimated SPEF,
global-route lengths) and ``scripts/estimate_against_extraction.py``
(endpoint split and wire fits), on one thread.

Cause
-----

The kit's wire figures are a correlation on other designs. Against this
design's extraction they give a via 2 ohm where the extraction takes 20 ohm
per cut (from the technology LEF), and make up for it with 2.5 ohm per um on
Metal2 and 1.5 on Metal3 where the extraction shows 0.45 on every layer.
Metal5 is estimated at 86 aF per um against 187 extracted. Short nets are
therefore estimated heavy and long nets light: over the partition's signal
nets, extraction is 0.77 times the estimate below 20 um of global route and
1.45 times above 1,000 um. At the top the long strip nets extract at 1.6
times their estimate.

On the 20 setup endpoints almost all of the difference lies in the data
path, and there in cell delay, from the loads that the estimate misses. The
clock part is smaller and at the partition mostly on the launch side, where
the longer routed tree clocks ``e2_unclamped[14]_reg`` 0.28 ns later.
Hold at the partition misses on the capture clock, which is 0.22 ns later
routed than estimated.

====================== ============ ========= ============ ========== ==========
Mean over the          Slack diff.  Data      of it, nets  Launch     Capture
endpoints (ns)                      path                   clock      clock
====================== ============ ========= ============ ========== ==========
p18 setup, 20          -1.123       -1.002    -0.072       -0.266     +0.132
t19 setup, 20          -1.422       -1.137    -0.152       -0.183     -0.099
p18 hold, 10           -0.114       -0.004    0.000        +0.103     -0.218
t19 hold, 10           -0.042       -0.011    -0.003       -0.026     -0.002
====================== ============ ========= ============ ========== ==========

The difference is sign-off's slack less the estimate's on the same path,
and a negative part is one that sign-off finds worse. The setup time,
uncertainty and pessimism removal together moved by less than 0.02 ns.

Fix
---

Each level's settings now carry their own wire models (``wire_rc``), read
after the kit's. The figures were fitted in two steps. Least squares on
every signal net gave each layer's capacitance per um of global-route
length (from ``report_wire_length``) and its resistance per um together
with one resistance per via. The estimator's own route is shorter than the
reported length, so a first re-estimate was 0.83 times the extracted
capacitance at the partition and 0.89 at the top, with 1.37 and 1.33 times
its resistance. Each level's layer figures were then scaled once by those
totals. The placement and clock tree figures are the extracted totals over
the placement estimate's Steiner length, scaled the same way for
resistance.

After the change the partition's estimated signal capacitance is within
0.90 to 1.12 of extraction in every length bin (0.74 to 1.45 before), and
the top's within 0.94 to 1.09 (0.73 to 1.64). Totals over all nets:

================= ========= ========== ============ ============
Extracted over    p18 kit   p18 new    t19 kit      t19 new
estimate
================= ========= ========== ============ ============
signal C          1.069     1.000      1.234        0.995
signal R          1.393     1.000      1.138        1.002
clock C           1.073     0.995      1.093        1.044
clock R           1.221     0.992      0.895        0.971
placement C       1.101     1.000      1.176        0.998
================= ========= ========== ============ ============

Endpoints before and after
--------------------------

Slack in ns at the slow corner. The estimate is the worst path to the
endpoint on the global-route database, and the difference is on
sign-off's path.

Partition (p18), worst setup at global route -0.285 ns with the kit's
figures and -1.070 ns with the new ones, against -0.930 ns at sign-off:

============================================ ======== ======== ======== ======== ========
Endpoint                                     Sign-off Kit      Diff.    New      Diff.
============================================ ======== ======== ======== ======== ========
u_ray_marcher.context_request[140]_reg/D     -0.930   0.062    -1.110   -1.070   0.140
u_ray_marcher.context_request[257]_reg/D     -0.669   0.296    -1.082   -0.827   0.158
u_ray_marcher.context_request[296]_reg/D     -0.637   0.309    -1.065   -0.753   0.116
u_ray_marcher.context_request[23]_reg/D      -0.633   0.342    -1.092   -0.778   0.145
u_ray_marcher.context_request[62]_reg/D      -0.628   0.340    -1.086   -0.787   0.159
u_ray_marcher.context_request[139]_reg/D     -0.582   0.487    -1.187   -0.688   0.106
u_ray_marcher.context_request[179]_reg/D     -0.569   0.371    -1.058   -0.704   0.135
u_ray_marcher.context_request[256]_reg/D     -0.540   0.471    -1.129   -0.673   0.133
u_ray_marcher.context_request[101]_reg/D     -0.505   0.427    -1.050   -0.626   0.121
u_ray_marcher.context_request[295]_reg/D     -0.492   0.504    -1.114   -0.583   0.090
u_ray_marcher.context_request[138]_reg/D     -0.491   0.528    -1.137   -0.601   0.110
u_ray_marcher.context_request[61]_reg/D      -0.484   0.534    -1.136   -0.615   0.131
u_ray_marcher.context_request[137]_reg/D     -0.484   0.540    -1.158   -0.548   0.064
u_ray_marcher.context_request[22]_reg/D      -0.478   0.555    -1.151   -0.593   0.115
u_ray_marcher.context_request[144]_reg/D     -0.452   0.163    -1.284   -0.764   0.312
u_threshold_detector.start_low[19]_reg/D     -0.451   0.581    -1.031   -0.356   -0.095
u_ray_marcher.context_request[135]_reg/D     -0.451   0.614    -1.182   -0.565   0.114
u_ray_marcher.context_request[218]_reg/D     -0.449   0.481    -1.048   -0.596   0.146
u_ray_marcher.context_request[178]_reg/D     -0.441   0.550    -1.108   -0.551   0.110
u_ray_marcher.context_request[145]_reg/D     -0.385   0.202    -1.255   -0.707   0.322
============================================ ======== ======== ======== ======== ========

Top (t19), worst setup at global route +0.053 ns with the kit's figures and
-0.781 ns with the new ones, against -1.173 ns at sign-off:

============================================ ======== ======== ======== ======== ========
Endpoint                                     Sign-off Kit      Diff.    New      Diff.
============================================ ======== ======== ======== ======== ========
pix_data[21]_reg/D                           -1.173   0.428    -1.601   -0.767   -0.406
u_packer.skid_data[1]_reg/D                  -1.101   0.312    -1.413   -0.397   -0.704
u_packer.skid_data[29]_reg/D                 -1.099   0.277    -1.409   -0.402   -0.697
u_packer.skid_data[16]_reg/D                 -1.098   0.295    -1.394   -0.418   -0.680
u_packer.skid_data[7]_reg/D                  -1.075   0.350    -1.425   -0.382   -0.693
u_packer.skid_data[3]_reg/D                  -1.037   0.383    -1.420   -0.338   -0.699
u_packer.skid_data[18]_reg/D                 -1.007   0.411    -1.419   -0.348   -0.659
u_packer.skid_data[15]_reg/D                 -0.998   0.422    -1.420   -0.324   -0.675
u_packer.skid_data[22]_reg/D                 -0.997   0.402    -1.399   -0.312   -0.685
pix_data[0]_reg/D                            -0.988   0.705    -1.853   -0.616   -0.372
u_packer.skid_data[8]_reg/D                  -0.987   0.384    -1.370   -0.318   -0.669
u_packer.skid_data[25]_reg/D                 -0.975   0.436    -1.411   -0.298   -0.677
u_packer.skid_data[2]_reg/D                  -0.973   0.444    -1.417   -0.313   -0.660
pix_data[23]_reg/D                           -0.972   0.455    -1.427   -0.681   -0.291
u_packer.skid_data[27]_reg/D                 -0.971   0.392    -1.363   -0.310   -0.661
pix_data[29]_reg/D                           -0.968   0.134    -1.102   0.229    -1.197
u_packer.skid_data[19]_reg/D                 -0.967   0.472    -1.439   -0.329   -0.676
u_packer.skid_data[5]_reg/D                  -0.964   0.412    -1.377   -0.304   -0.660
u_packer.skid_data[17]_reg/D                 -0.905   0.456    -1.361   -0.277   -0.628
u_packer.skid_data[28]_reg/D                 -0.902   0.514    -1.417   -0.236   -0.667
============================================ ======== ======== ======== ======== ========

On the 10 hold endpoints at the fast corner the mean difference went from
-0.114 to -0.056 ns at the partition (worst -0.069) and from -0.042 to
-0.017 ns at the top (worst -0.057). What is left at the partition is the
capture clock, 0.08 ns later routed than estimated.

Repair margins
--------------

With the new figures the partition's estimate is 0.13 ns pessimistic on
average and at most 0.095 ns optimistic on one endpoint, so setup repair
needs a margin of 0.1 ns there. At the top the estimate still reads 0.65 ns
better than sign-off on average and 1.2 ns on ``pix_data[29]_reg``. The
top's per-length figures now match extraction in every bin, so what is
left sits in the few long strip nets on these paths, whose coupling the
per-layer figures cannot carry. A margin of 0.7 ns covers all but
``pix_data[29]_reg``, and the rest needs repair on the extracted design.
Hold repair needs 0.07 ns at the partition and 0.06 ns at the top, against
the 0.05 ns set for both. The margins were not changed in the settings,
because no flow run has yet been made with the new wire models.

Not checked
-----------

No stage of the flow was run with the new figures. The placement, clock
tree and global-route stages will repair and route differently with them,
so the figures above are those of release 1.0's netlists re-timed, and the
fit should be repeated on the next routed run. The figures were fitted
and checked on the same databases, so they are not tested on a design they
did not see. TopMetal1 carries too little wire at the top (3,400 um) to be
fitted and keeps the kit's figures, as do Metal1 and the top vias. The
typical corner was not compared. Wire delay is compared as Elmore delay of
the wire alone, without pin loads.
