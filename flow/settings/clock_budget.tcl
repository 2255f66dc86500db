# clock budget
# Per level and corner, in ns: the latest register arrival from the clock
# port, the spread of the register arrivals of one clock, and how far each
# early clock pin may come out from its advance. No flow stage reads this
# file, so a change to a budget rebuilds nothing.
#
# The partition's fast insertion delay is the slow one times 0.44, the ratio
# of the fast to the slow clock tree path in run p18's views. The top's
# registers follow the partition pins by the partition's own insertion
# delay, so the top's slow figure is the partition's 2.0 ns added to the
# latest partition pin of run t19 (1.6 ns), and its fast figure takes the
# same ratio.
set clock_budget [dict get {
  ray_engine {
    slow {insertion 2.0 skew 0.35 offset 0.1}
    fast {insertion 0.88 skew 0.35 offset 0.1}
  }
  renderer {
    slow {insertion 3.6 skew 0.35 offset 0.1}
    fast {insertion 1.58 skew 0.35 offset 0.1}
  }
} $level]
