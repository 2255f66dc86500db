# clock budget
# Per level and corner, in ns: the mean register arrival from the clock
# port, the spread of the register arrivals of one clock, and how far each
# early clock pin may come out from its advance. No flow stage reads this
# file, so a change to a budget rebuilds nothing.
#
# The slow figures are the budgets of the clock plans (Partition tree and
# Top trunk in the implementation document). The fast insertion delays are
# the slow ones times 0.47, the ratio of the fast to the slow register mean
# of run p19e's tree. The top's registers follow the partition pins by the
# partition's own mean arrival, so the top's slow figure is the partition's
# 2.0 ns added to the 1.75 ns that the longest partition branch took in run
# t19.
set clock_budget [dict get {
  ray_engine {
    slow {insertion 2.0 skew 0.35 offset 0.1}
    fast {insertion 0.95 skew 0.2 offset 0.1}
  }
  renderer {
    slow {insertion 3.8 skew 0.3 offset 0.1}
    fast {insertion 1.8 skew 0.3 offset 0.1}
  }
} $level]
