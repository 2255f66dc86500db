Runs t18a to t18f: the top's clock tree and its hold repair
==========================================================

Run t16 stopped in a detailed route that did not converge. Its clock tree
stage had spread the top's registers from 4.44 to 6.35 ns, hold repair
inserted 10,078 delay cells against t13's 2,184, and the first global route
overflowed on 14,320 edges. The runs below took t16's placed database
(031fd85, with the partition views of p16) through the clock tree stage
alone on 4 threads, with the stage's settings changed one group at a time.
Run t18f was also taken through its first global route. None was routed
further.

Cause
-----

Two causes add up. The first is the flow constraint that repaired
``clk_core`` hold with 0.15 ns more uncertainty than sign-off uses (commit
12ae80a, made for t13's pixel packer scan path). With the register spread
of the tree builder's own tree, that margin alone took hold repair to
9,297 cells (t18d). Held on the pixel packer's registers only, it still
cost 4,457 cells, 2,097 of them in the packer (t18f), and the global route
overflowed on 139 edges.

The second is the clock tree stage's slew repair at the top. The top's
long main tree and gated-tree wires are estimated with the kit's clock wire
resistance, which in run t13 put their slew at up to 2.5 times its routed
value. Held to 120 ps, and even to 150 ps at register pins only, the slew
rounds found the same nets again in every round and put buffers in series
on them:

::

   5.601 ns  settings[131]_reg   net19394_slew_tree_1_1 ... _slew_tree_4_1,
                                 four buffers in series below wire19402
   5.576 ns  gather_gradient[22]_reg   net19400_slew_tree_1_2 ... _4_1
   4.408 ns  u_shading.l1_specular[20]_reg   earliest, no slew buffer

The rebuilt gated trees and the gate moves of the partition's stage spread
the registers further (t18a).

Fix
---

At the top the stage keeps the tree builder's own gated trees, moves and
delays no gate and runs no slew rounds, and its check holds only the
registers' and macros' clock pins, to sign-off's 150 ps on the estimate
(Clocks in the implementation document). The top's flow constraints repair
``clk_core`` hold against sign-off's uncertainty, and the routed misses are
left to repair after routing. The partition's settings are unchanged.

Figures
-------

Register arrival is that of ``clk_core`` at the slow corner at the end of
the stage. Setup is WNS with TNS in parentheses, in ns.

====== ============== ======== ====== ============ =============== ============ =========== ==========
Run    Gated trees    Balance  Slew   Hold margin  Register        Setup after  Hold cells  Instances
                                                   arrival (ns)    repair
====== ============== ======== ====== ============ =============== ============ =========== ==========
t16    all rebuilt    none     4 r.   all 0.2      4.443 to 6.349  -1.851       10,078      81,262
t18a   over limit     2 rounds 4 r.   all 0.2      4.636 to 6.738  not kept     not kept    not kept
t18c   builder's      none     4 r.,  all 0.2      not kept        not kept     9,319       not kept
                               120 ps
t18d   builder's      none     4 r.,  all 0.2      4.408 to 5.601  -0.572       9,297       77,596
                               150 ps                              (-3.08)
t18e   builder's      none     4 r.,  packer 0.2   4.408 to 5.601  -0.567       4,540       72,839
                               150 ps                              (-4.43)
t18f   builder's      none     none   packer 0.2   4.408 to 5.173  -0.765       4,457       72,414
                                                                   (-7.07)
====== ============== ======== ====== ============ =============== ============ =========== ==========

In the slew column "4 r." means four slew rounds, on every clock load in
t16 and t18a and on register and macro clock pins only from t18c on. The
hold margin is the flow's extra 0.15 ns of ``clk_core`` hold uncertainty
(0.2 ns against sign-off's 0.05 ns), on every register or on the pixel
packer's alone. Hold after repair was met in every run that reached it
except t18a, which ended at -0.404 ns at the fast corner and stopped at the
clock check with 8 gated nets over the limit. Run t18a's reports were
overwritten by a later run, and its figures come from its log and clock
check. Run t18b (builder's gated
trees with the gate moves) was stopped during its slew rounds, which added
19 buffers in each round of the second move without converging. Run t18c
stopped at the clock check. The slew rounds of t18c and t18d added 104 to
128 and 72 to 90 buffers a round.

The first global route of t18f (route stage on 4 threads, stopped after
it) overflowed on 139 edges (Metal5 103, Metal3 35, Metal4 1), against
14,320 in t16 and 2 in t13. The settings that went into main differ from
t18f only in the pixel packer's hold margin, which is left out, so that
run's hold cells in the packer are not repaired at the clock tree stage.
No run of exactly that setting was made before the whole run on 20c0a29.

Not checked
-----------

The routed clock slew of the top's registers under these settings, the
partition pins' advance (still 2.24 to 3.22 ns against 3.646 ns wanted in
every run) and hold after routing were not measured here.
