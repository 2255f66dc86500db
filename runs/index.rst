Runs
====

Each row is one run of the project's flow on the RTL of the commit named.
Timing is setup at the slow corner (1.08 V, 125 C) on ``clk_core`` with
parasitics estimated from placement, OCV and uncertainty included. Hold,
overflow and DRC are given once the clock tree and routing exist.

========= =========== ============= ============= ========= ========== ===== ======== ===== ================= =============
Run       Level       RTL           Stage         WNS (ns)  TNS (ns)   Hold  Overflow DRC   Placed instances  Utilization
========= =========== ============= ============= ========= ========== ===== ======== ===== ================= =============
p1        ray_engine  first engine  placement     -1.920    -14.5      n/a   n/a      n/a   19,428            54.4%
p2        ray_engine  full engine   placement     -12.903   -6,409     n/a   n/a      n/a   43,906            55.4%
p3        ray_engine  WEIGHT 6      placement     -1.544    -45.5      n/a   n/a      n/a   46,644            56.0%
p4        ray_engine  58530a7       placement     -0.330    -6.46      n/a   n/a      n/a   39,691            55.5%
p5        ray_engine  3a9af0d       placement     -0.778    -16.6      n/a   n/a      n/a   40,195            55.5%
p6        ray_engine  38df513       placement     -0.305    -8.34      n/a   n/a      n/a   40,701            56.5%
p7        ray_engine  a5dfc45       placement     -0.434    -7.64      n/a   n/a      n/a   40,444            56.6%
p8        ray_engine  df8a563       placement     -0.392    -8.78      n/a   n/a      n/a   40,305            56.5%
p8        ray_engine  df8a563       clock tree    -0.363    -3.35      met   n/a      n/a   43,675            63.1%
p8        ray_engine  df8a563       global route  -1.219    -69.69     -0.07 0        n/a   n/a               n/a
p8        ray_engine  df8a563       routed, STA   -1.654    -162.7     -0.13 0        0     44,640            n/a
p8e       ray_engine  df8a563       ECO, flow STA -1.304    -91.72     -0.42 0        0     45,086            n/a
p9        ray_engine  9492bbb       placement     -0.275    -6.50      n/a   n/a      n/a   40,394            56.8%
p9        ray_engine  9492bbb       routed, STA   -1.878    -491.4     -0.41 0        0     46,086            n/a
p10       ray_engine  5abc5d6       clock tree    -0.856    -10.57     -0.02 n/a      n/a   n/a               n/a
p10       ray_engine  5abc5d6       global route  -1.398    -21.78     met   0        n/a   n/a               n/a
p10       ray_engine  5abc5d6       routed, STA   -1.964    -219.1     -0.04 0        0     44,799            n/a
p12       ray_engine  3018df3       placement     -6.695    -672.6     n/a   n/a      n/a   40,858            57.2%
p12       ray_engine  3018df3       clock tree    -2.154    -437.7     met   n/a      n/a   43,745            64.1%
p12       ray_engine  3018df3       global route  -2.106    -576.7     met   0        n/a   n/a               n/a
p12       ray_engine  3018df3       routed, STA   -2.937    -573.5     -0.19 0        0     45,394            n/a
p13       ray_engine  3018df3       placement     -0.969    -90.8      n/a   n/a      n/a   40,663            57.4%
p13       ray_engine  3018df3       clock tree    -1.879    -179.5     met   n/a      n/a   43,875            64.4%
p13       ray_engine  3018df3       global route  -2.526    -673.7     met   0        n/a   n/a               n/a
p13       ray_engine  3018df3       routed, flow  -2.408    -550.0     -0.19 0        0     45,448            n/a
p13       ray_engine  3018df3       routed, STA   -2.408    -550.5     -0.16 0        0     45,444            n/a
p14       ray_engine  3018df3       placement     -0.969    -90.8      n/a   n/a      n/a   40,663            57.4%
p14       ray_engine  3018df3       clock tree    -1.879    -179.5     met   n/a      n/a   43,875            64.4%
p14       ray_engine  3018df3       global route  -2.526    -673.7     met   0        n/a   n/a               n/a
p14       ray_engine  3018df3       routed, flow  -2.417    -549.8     -0.16 0        0     45,446            n/a
p14       ray_engine  3018df3       routed, STA   -2.417    -550.4     -0.16 0        0     45,446            n/a
p14e      ray_engine  3018df3       ECO, flow     -6.125    -798.1     -0.61 n/a      0     n/a               n/a
p14c      ray_engine  3018df3       clock tree    -1.811    -207.4     -0.01 n/a      n/a   45,911            69.1%
p15s      ray_engine  dc4691b       placement     -0.417    -4.25      n/a   n/a      n/a   41,708            58.3%
p15a      ray_engine  cedbc72       placement     -0.477    -6.11      n/a   n/a      n/a   41,636            58.4%
p15b      ray_engine  cedbc72       placement     -0.079    -0.33      n/a   n/a      n/a   41,693            58.5%
p15b      ray_engine  cedbc72       clock tree    -0.354    -3.61      -0.08 n/a      n/a   46,836            70.3%
p15c      ray_engine  cedbc72       placement     -0.364    -1.90      n/a   n/a      n/a   41,688            58.5%
p15c      ray_engine  cedbc72       clock tree    -0.288    -2.92      -0.08 n/a      n/a   46,845            70.4%
p15d      ray_engine  ef0bfe0       placement     -0.294    -0.36      n/a   n/a      n/a   41,687            58.5%
p15d      ray_engine  ef0bfe0       clock tree    -0.401    -2.38      -0.12 n/a      n/a   46,886            70.1%
p16       ray_engine  031fd85       placement     -0.746    -20.86     n/a   n/a      n/a   41,458            58.1%
p16       ray_engine  031fd85       clock tree    -0.676    -14.28     met   n/a      n/a   46,924            70.1%
p16       ray_engine  031fd85       global route  -1.252    -7.64      -0.10 0        n/a   n/a               n/a
p16       ray_engine  031fd85       routed, flow  -2.286    -60.38     -0.25 0        0     48,078            n/a
p16       ray_engine  031fd85       routed, STA   -2.286    -60.38     -0.25 0        0     48,078            n/a
p17a      ray_engine  031fd85       clock tree    -0.753    -12.77     met   n/a      n/a   46,752            69.9%
p17b      ray_engine  031fd85       clock tree    -0.563    -10.93     met   n/a      n/a   46,756            69.9%
p18       ray_engine  20c0a29       placement     -0.294    -0.36      n/a   n/a      n/a   41,687            58.5%
p18       ray_engine  20c0a29       clock tree    -0.538    -2.33      met   n/a      n/a   46,888            70.2%
p18       ray_engine  20c0a29       global route  -0.285    -1.07      -0.06 0        n/a   n/a               n/a
p18       ray_engine  20c0a29       routed, flow  -0.930    -32.29     -0.16 0        0     47,910            n/a
p18       ray_engine  20c0a29       routed, STA   -0.930    -30.56     -0.16 0        0     47,910            n/a
p18e1     ray_engine  20c0a29       ECO, flow     -1.606    -65.47     met   n/a      0     48,485            n/a
p18e3     ray_engine  20c0a29       ECO, flow     -0.206    -1.21      met   0        0     48,479            n/a
p19a      ray_engine  20c0a29       clock tree    -0.368    -1.19      met   n/a      n/a   n/a               n/a
p19e      ray_engine  20c0a29       clock tree    -0.304    -0.87      met   n/a      n/a   45,816            67.0%
p19e      ray_engine  20c0a29       global route  -0.455    -1.38      met   0        n/a   n/a               n/a
p19e      ray_engine  20c0a29       routed, RCX   -1.071    -45.95     -0.06 0        0     46,747            n/a
p19e      ray_engine  20c0a29       routed, STA   -1.072    -44.25     -0.14 0        0     46,747            n/a
t1        renderer    be3ec5b+      placement     -3.873    -330.8     n/a   n/a      n/a   54,571            69.0%
t2        renderer    58530a7+      placement     -4.482    -3,156.5   n/a   n/a      n/a   57,298            77.5%
t3        renderer    3a9af0d       placement     -4.842    -3,099.9   n/a   n/a      n/a   57,299            77.5%
t4        renderer    38df513       placement     -2.139    -33.65     n/a   n/a      n/a   60,990            59.9%
t5        renderer    a5dfc45       placement     -0.500    -3.25      n/a   n/a      n/a   63,242            58.8%
t6        renderer    5abc5d6       placement     -0.308    -0.46      n/a   n/a      n/a   63,401            58.9%
t6        renderer    5abc5d6       clock tree    -2.102    -200.1     met   n/a      n/a   72,329            69.9%
t7        renderer    2f78d0c       placement     -0.310    -0.77      n/a   n/a      n/a   63,038            45.6%
t7        renderer    2f78d0c       clock tree    -0.237    -0.69      met   n/a      n/a   71,184            53.4%
t7        renderer    2f78d0c       global route  -0.702    -35.0      -0.19 14,894   n/a   n/a               n/a
t8        renderer    56e9c53       placement     -0.237    -0.49      n/a   n/a      n/a   63,166            34.2%
t8        renderer    56e9c53       clock tree    -0.229    -0.84      met   n/a      n/a   70,311            39.3%
t8        renderer    4cd7f5c       global route  -0.572    -21.2      -0.21 280      n/a   n/a               n/a
t9        renderer    14b781e       global route  -0.570    -1.36      -0.12 280      n/a   n/a               n/a
t9        renderer    14b781e       routed, STA   -3.097    -109.3     -0.10 n/a      0     72,253            n/a
t11       renderer    3018df3       placement     -0.079    -0.45      n/a   n/a      n/a   63,562            34.6%
t11       renderer    3018df3       clock tree    -0.060    -0.13      met   n/a      n/a   69,519            39.3%
t11       renderer    3018df3       global route  -0.176    -1.77      -0.16 not kept n/a   n/a               n/a
t12       renderer    3018df3       placement     -0.101    -0.54      n/a   n/a      n/a   63,597            34.6%
t12       renderer    3018df3       clock tree    -0.061    -0.07      met   n/a      n/a   69,572            39.3%
t12       renderer    3018df3       global route  -0.332    -1.07      met   3        n/a   n/a               n/a
t12       renderer    3018df3       routed, flow  -0.834    -16.56     -0.14 3        0     71,858            n/a
t12       renderer    3018df3       routed, STA   -0.834    -16.56     -0.14 3        0     71,854            n/a
t12b      renderer    3018df3       ECO, flow     -0.328    -1.91      met   n/a      0     72,626            n/a
t12c      renderer    3018df3       routed, STA   -0.304    -1.86      met   n/a      n/a   72,659            n/a
t13       renderer    3018df3       placement     -0.101    -0.54      n/a   n/a      n/a   63,595            34.6%
t13       renderer    3018df3       clock tree    -0.048    -0.05      met   n/a      n/a   69,571            39.3%
t13       renderer    3018df3       global route  -0.095    -0.75      -0.13 2        n/a   n/a               n/a
t13       renderer    3018df3       routed, flow  -1.059    -28.97     -0.13 2        0     72,001            n/a
t13       renderer    3018df3       routed, STA   -1.059    -29.06     -0.13 2        0     71,995            n/a
t13e      renderer    3018df3       ECO, flow     -1.123    -1.98      met   n/a      0     72,839            n/a
t14p      renderer    2237e80       placement     -1.111    -2.35      n/a   n/a      n/a   63,892            35.1%
t16       renderer    031fd85       placement     -0.178    -3.09      n/a   n/a      n/a   63,959            35.2%
t16       renderer    031fd85       clock tree    -1.851    -67.54     -0.11 n/a      n/a   81,262            47.2%
t16       renderer    031fd85       global route  -2.259    -43.52     -0.07 14,320   n/a   n/a               n/a
t17a      renderer    031fd85       clock tree    -2.042    -109.7     met   n/a      n/a   80,803            46.9%
t17b      renderer    031fd85       clock tree    -1.831    -96.79     met   n/a      n/a   80,706            46.9%
t18d      renderer    031fd85       clock tree    -0.572    -3.08      met   n/a      n/a   77,596            43.9%
t18e      renderer    031fd85       clock tree    -0.567    -4.43      met   n/a      n/a   72,839            41.6%
t18f      renderer    031fd85       clock tree    -0.765    -7.07      met   n/a      n/a   72,414            41.0%
t19       renderer    20c0a29       placement     -0.178    -3.27      n/a   n/a      n/a   63,960            35.2%
t19       renderer    20c0a29       clock tree    -0.765    -5.36      met   n/a      n/a   70,714            40.2%
t19       renderer    20c0a29       global route  met       0          -0.03 0        n/a   n/a               n/a
t19       renderer    20c0a29       routed, flow  -1.173    -66.56     -0.02 0        0     73,264            n/a
t19       renderer    20c0a29       routed, STA   -1.173    -66.56     -0.02 0        0     73,264            n/a
e1        ray_engine  20c0a29       global route  -1.070    -49.32     -0.12 n/a      n/a   n/a               n/a
e1        renderer    20c0a29       global route  -0.781    -20.00     -0.02 n/a      n/a   n/a               n/a
f1        flat        20c0a29       routed, STA   -1.173    -187.7     -0.37 n/a      n/a   264,900           n/a
f1        flat        20c0a29       prototype     -1.173    -187.7     -0.16 n/a      n/a   264,900           n/a
t20b      renderer    20c0a29       clock tree    -0.039    -0.10      -0.56 n/a      n/a   71,396            40.4%
t20c      renderer    20c0a29       clock tree    -0.461    -1.59      -0.56 n/a      n/a   71,485            40.4%
t20d      renderer    20c0a29       clock tree    -0.257    -1.56      met   n/a      n/a   71,225            40.3%
t20d      renderer    20c0a29       global route  met       0          -0.11 8        n/a   n/a               n/a
p18e4     ray_engine  20c0a29       ECO, by hand  -0.143    -0.88      met   n/a      0     48,500            n/a
p20       ray_engine  20c0a29       placement     -0.782    -2.80      n/a   n/a      n/a   41,917            58.9%
p20       ray_engine  20c0a29       clock tree    -0.929    -3.90      met   n/a      n/a   n/a               76%
p20       ray_engine  20c0a29       global route  -0.167    -0.38      met   0        n/a   n/a               n/a
p20       ray_engine  20c0a29       ECO, flow     met       0          met   n/a      0     47,230            n/a
p20       ray_engine  20c0a29       routed, STA   met       0          met   0        0     47,230            n/a
t21       renderer    20c0a29       placement     -0.309    -6.30      n/a   n/a      n/a   65,091            35.8%
t21       renderer    20c0a29       clock tree    -0.154    -0.44      met   n/a      n/a   n/a               n/a
t21       renderer    20c0a29       global route  met       0          -0.06 38       n/a   n/a               n/a
t22a      renderer    20c0a29       clock tree    -0.025    -0.09      met   n/a      n/a   72,474            41.2%
t22b      renderer    20c0a29       clock tree    -0.100    -0.79      met   n/a      n/a   71,891            41.1%
t22c      renderer    20c0a29       clock tree    -0.498    -3.85      met   n/a      n/a   71,925            41.0%
t22d      renderer    20c0a29       clock tree    -0.384    -11.81     met   n/a      n/a   71,917            41.0%
t22b      renderer    20c0a29       global route  met       0          met   0        n/a   n/a               n/a
t22b      renderer    20c0a29       routed, STA   -0.194    -1.32      -0.19 n/a      0     n/a               n/a
t22b      renderer    20c0a29       ECO, flow     -0.180    -0.31      met   n/a      0     74,119            n/a
t22b2     renderer    20c0a29       ECO, flow     +0.010    0          met   n/a      0     74,138            n/a
p21       ray_engine  20c0a29       placement     -0.782    -2.80      n/a   n/a      n/a   41,917            58.9%
p21       ray_engine  20c0a29       clock tree    -0.929    -3.90      met   n/a      n/a   n/a               76%
p21       ray_engine  20c0a29       global route  -0.167    -0.38      met   0        n/a   n/a               n/a
p21       ray_engine  20c0a29       ECO, flow     met       0          met   n/a      0     47,230            n/a
p21       ray_engine  20c0a29       routed, STA   met       0          met   0        0     47,230            n/a
t23       renderer    20c0a29       placement     -0.309    -6.30      n/a   n/a      n/a   65,091            35.8%
t23       renderer    20c0a29       clock tree    -0.154    -0.44      met   n/a      n/a   n/a               n/a
t23       renderer    20c0a29       global route  met       0          -0.06 38       n/a   n/a               n/a
t23       renderer    20c0a29       routed, flow  -0.582    -6.85      -0.09 n/a      0     n/a               n/a
t23       renderer    20c0a29       ECO, flow     met       0          met   n/a      0     73,634            n/a
t23       renderer    20c0a29       routed, STA   met       0          met   0        0     73,628            n/a
p22       ray_engine  20c0a29       placement     -0.782    -2.80      n/a   n/a      n/a   41,917            58.9%
p22       ray_engine  20c0a29       clock tree    -0.929    -3.90      met   n/a      n/a   n/a               76%
p22       ray_engine  20c0a29       global route  -0.167    -0.38      met   0        n/a   n/a               n/a
p22       ray_engine  20c0a29       ECO, flow     met       0          met   n/a      0     47,230            n/a
p22       ray_engine  20c0a29       routed, STA   met       0          met   0        0     47,230            n/a
t24       renderer    20c0a29       placement     -0.309    -6.30      n/a   n/a      n/a   65,091            35.8%
t24       renderer    20c0a29       clock tree    -0.100    -0.79      met   n/a      n/a   71,891            41.1%
t24       renderer    20c0a29       global route  met       0          met   0        n/a   n/a               n/a
t24       renderer    20c0a29       routed, flow  -0.644    -6.62      -0.08 n/a      0     n/a               n/a
t24       renderer    20c0a29       ECO, flow     +0.010    0          met   n/a      0     74,138            n/a
p23       ray_engine  20c0a29       ECO, flow     -0.056    -0.056     met   n/a      0     n/a               n/a
t25       renderer    20c0a29       ECO, flow     -0.042    -0.042     met   n/a      0     74,122            n/a
p24       ray_engine  20c0a29       ECO, flow     -0.023    -0.023     met   n/a      0     47,231            n/a
p24       ray_engine  20c0a29       routed, STA   -0.023    -0.023     n/a   0        n/a   n/a               n/a
t26       renderer    20c0a29       ECO, flow     +0.015    0          met   n/a      0     74,162            n/a
t24       renderer    20c0a29       routed, STA   +0.010    0          met   0        0     74,132            n/a
p25       ray_engine  20c0a29       placement     -0.782    -2.80      n/a   n/a      n/a   41,917            58.9%
p25       ray_engine  20c0a29       clock tree    -0.929    -3.90      met   n/a      n/a   n/a               76%
p25       ray_engine  20c0a29       global route  -0.167    -0.38      met   0        n/a   n/a               n/a
p25       ray_engine  20c0a29       ECO, flow     met       0          met   n/a      0     47,230            n/a
p25       ray_engine  20c0a29       routed, STA   +0.029    0          met   0        0     47,222            n/a
t27       renderer    20c0a29       placement     -0.309    -6.30      n/a   n/a      n/a   65,091            35.8%
t27       renderer    20c0a29       clock tree    -0.100    -0.79      met   n/a      n/a   71,891            41.1%
t27       renderer    20c0a29       global route  met       0          met   0        n/a   n/a               n/a
t27       renderer    20c0a29       routed, flow  -0.644    -6.62      -0.08 n/a      0     n/a               n/a
t27       renderer    20c0a29       ECO, flow     +0.015    0          met   n/a      0     74,162            n/a
t27       renderer    20c0a29       routed, STA   +0.015    0          met   0        0     74,156            n/a
p26       ray_engine  20c0a29       clock tree    -0.956    -3.94      met   n/a      n/a   45,983            n/a
p26       ray_engine  20c0a29       global route  -0.533    -10.70     -0.03 54       54    n/a               n/a
p26       ray_engine  20c0a29       ECO, flow     +0.068    0          -0.03 n/a      0     47,092            n/a
p27       ray_engine  e777ac7       placement     -0.071    -0.138     n/a   n/a      n/a   42,224            59.1%
p27       ray_engine  e777ac7       clock tree    -0.104    -0.110     met   n/a      n/a   n/a               77%
p27       ray_engine  e777ac7       global route  -0.170    -0.313     met   0        n/a   n/a               n/a
p27       ray_engine  e777ac7       ECO, flow     +0.033    0          met   n/a      0     47,863            n/a
p27       ray_engine  e777ac7       routed, STA   +0.033    0          met   0        0     47,863            n/a
t28       renderer    ff4cb89       placement     -0.683    -4.02      n/a   n/a      n/a   65,283            36.0%
t28       renderer    ff4cb89       clock tree    -0.582    -2.44      met   n/a      n/a   n/a               n/a
t28       renderer    ff4cb89       global route  met       0          met   0        n/a   n/a               n/a
t28       renderer    ff4cb89       routed, STA   -0.253    -2.60      miss  0        0     74,225            n/a
t29       renderer    ff4cb89       ECO, flow     +0.088    0          met   n/a      0     n/a               n/a
t30       renderer    2a46a7c       ECO, flow     +0.093    0          met   n/a      0     n/a               n/a
t30       renderer    2a46a7c       routed, STA   +0.093    0          met   0        0     74,447            n/a
p28       ray_engine  3f220d4       placement     -0.071    -0.138     n/a   n/a      n/a   42,224            59.1%
p28       ray_engine  3f220d4       clock tree    -0.104    -0.110     met   n/a      n/a   n/a               n/a
p28       ray_engine  3f220d4       global route  -0.279    -0.813     met   0        n/a   n/a               n/a
p28       ray_engine  3f220d4       ECO, flow     -0.129    -0.174     met   n/a      0     48,637            n/a
p29       ray_engine  1953ef2       ECO, flow     -0.002    -0.002     met   n/a      0     n/a               n/a
p30       ray_engine  058db46       ECO, flow     -0.002    -0.002     met   n/a      0     48,620            n/a
p31       ray_engine  c1f3815       ECO, flow     -0.002    -0.002     met   n/a      0     48,620            n/a
t31       renderer    103e954       placement     -0.683    -3.93      n/a   n/a      n/a   65,283            36.0%
t31       renderer    103e954       clock tree    -0.582    -2.44      met   n/a      n/a   n/a               n/a
t31       renderer    103e954       global route  met       0          met   3        n/a   n/a               n/a
t31       renderer    103e954       ECO, flow     +0.079    0          met   n/a      0     74,123            n/a
========= =========== ============= ============= ========= ========== ===== ======== ===== ================= =============

Records
-------

- ``p2-bisection-path.rst``: the full engine RTL missed timing by 12.9 ns.
- ``p4-partition-reset.rst``: the partition's reset input and the one-adder lerps.
- ``mutants.rst``: survivors of the mutation check at both levels, on the
  frozen RTL and on cedbc72, and at the partition on ef0bfe0, where the
  bench of e604dce catches 26 of 30.
- ``p8-partition-backend.rst``: the partition through routing to GDS.
- ``p8e-partition-eco.rst``: the first ECO round on the routed partition.
- ``p9-partition-second-pass.rst``: the partition's second pass and whole sign-off run.
- ``t8-top-route-stop.rst``: the top's routing stopped after timing repair.
- ``t9-top-routed.rst``: the top routed, without antenna repair.
- ``p10-partition-clock-tree.rst``: the partition's clock trees kept out of the bank seam.
- ``p12-p13-partition-frozen-rtl.rst``: the partition rebuilt on the frozen RTL,
  rebuffer chains at placement and antennas on the detailed routes.
- ``t6-top-clock-tree.rst``: the top's first clock tree.
- ``t11-t12-top-frozen-rtl.rst``: the top on the frozen RTL, with the
  partition of run p13 inside.
- ``t12a-t12b-top-antenna-and-eco.rst``: antenna rounds with the router's
  overflow allowed, and the ECO stage, on t12's routed top (t12a to t12c).
- ``p16-t16-make-signoff.rst``: the whole run on the RTL after freeze, the
  partition routed and signed off, the top stopped in its detailed route.
- ``p14-t13-make-signoff.rst``: both levels rebuilt and signed off by one
  ``make signoff`` from an empty build folder.
- ``t13e-p14e-eco-on-path.rst``: the ECO stage on the way to the final
  stage, on the routed databases of t13 and p14.
- ``p14c-partition-gated-clocks.rst``: trees of the partition's own for the
  gated clock nets, and the clock tree stage's check of every clock net.
- ``t7-top-strip-routing.rst``: the strip sized for its routing.
- ``t4-top-strip.rst``: the north strip sized from the top's cells.
- ``t2-top-grid.rst``: the top's grid was cut off at the partitions, and the
  top is over its area.
- ``t14p-top-boundary-registers.rst``: the top's boundary registers placed
  above the partition pins, on RTL after the freeze.
- ``e1-estimate-against-extraction.rst``: p18's and t19's global-route
  databases re-timed with wire models fitted to their extraction, and the
  split of the estimate's difference from sign-off.
- ``c2-cycles-release.rst``: ``make cycles`` on release 1.0, bench only; every
  figure as in run c1.
- ``cb1-clock-budget-release.rst``: the clock budget check on release
  1.0's routed trees; both levels over their working budgets at both
  corners.
- ``c1-cycles-rtl.rst``: ``make cycles`` on the RTL of cedbc72, bench only;
  the bisection latency, added cycles and samples per cycle of run p14 are
  unchanged.
- ``p15s-partition-s0-grant.rst``: the partition placed with the S0 grant
  after the freeze, and the failing endpoints of run p14 grouped by cause.
- ``p15a-p15d-partition-bank-advance.rst``: placement timed with the bank
  clock advance, bank pin buffers, a repair on the legal placement, and the
  S2 select register copied for each channel.
- ``p17-t17-gated-tree-balance.rst``: clock gates moved to earlier nets of
  the main tree, or delayed, to balance their registers with the rest.
- ``p18-t19-make-signoff.rst``: the whole run of release 1.0 at 20c0a29.
- ``pictures-release-1.0.rst``: layout pictures of runs p18 and t19 by
  ``make pictures``, with cells by unit, the clock trees by depth and the
  worst setup path of each level.
- ``f1-flat-hold.rst``: flat timing's hold miss at the command decoder,
  traced to the partitions' registers being clocked ahead of the top's.
- ``p18e-t19e-eco-on-path.rst``: the ECO stage on the way to the final
  stage, on release 1.0's routed partition (p18e1 to p18e3).
- ``p20-partition-clock-tree-eco.rst``: the partition with the fitted wire
  models, the equal-depth tree and the ECO stage together, to sign-off.
- ``t21-top-trunk-on-p20.rst``: the top's clock trunk on p20's views,
  to global route.
- ``t22-top-planned-tree.rst``: the partition's planned tree of equal
  depth, with gate copies at the leaves, below each of the top's trunk
  taps, on t21's placement.
- ``p19-partition-clock-plan.rst``: the partition's clock tree built to a
  plan of equal depth, with its clock gates copied to the leaf clusters,
  on p18's placement.
- ``t18-top-clock-tree.rst``: the top's clock tree without the partition's
  gated-tree rebuild and slew rounds, and the top's hold margin as the
  cause of t16's hold cells.
- ``t20-top-clock-plan.rst``: the top's ``clk_core`` on a trunk with eight
  taps of equal delay, and the partition pins' shortfall of t19 traced to
  the port delay cells.
- ``p21-t23-make-signoff.rst``: the whole run of release 1.1 at 5a8bf10,
  the partition to SIGNOFF PASS and the top to one open clock item.
- ``d1-extra-drc-t19.rst``: the kit's extra DRC rules on release 1.0's
  top GDS, ended by the kernel for want of memory, and the Metal1 pin
  markers that the command finds inside the kit's SRAMs at the top.
- ``d2-extra-drc-t23.rst``: the kit's extra DRC rules on release 1.1's
  top GDS with the decks one after another, the kit's deck again ended by
  the kernel, the command's front and wells decks clean.
- ``p22-t24-make-signoff.rst``: the whole run of release 1.2 at c0d8d72,
  the partition to SIGNOFF PASS and the top with its planted tree to every
  check but the record, which was then written.
- ``d3-extra-drc-t24.rst``: the kit's extra DRC rules on release 1.2's
  top GDS, run to their end with no marker and the partitions read as
  black boxes judged by their own sign-off.
- ``cb2-clock-spread-t24-p22.rst``: the register spread of release 1.2
  traced to its subtrees: the top's trunk taps apart once routed, and the
  partition's open region after its bank channels.
- ``p23-p24-t25-t26-clock-balance.rst``: the ECO stage's clock balance on
  copies of release 1.2's routed databases, at both levels.
- ``p25-t27-make-signoff.rst``: the whole run of release 1.3 at f7535fe,
  both levels to SIGNOFF PASS and the top's clock budget closed.
- ``p26-partition-bank-branches.rst``: separate repeated branches to the
  partition's bank channels, which brought the banks within their advance
  but widened the register spread.
- ``p27-t28-make-signoff.rst``: both levels on the mended RTL, with the
  flow changes that its layout needed.
- ``t29-t30-top-balance-session.rst``: the top's ECO stage run again on
  t28's routed database with its clock balance in a session of its own,
  to SIGNOFF PASS, and the kit's extra DRC rules on t28's and t30's top
  GDS (runs d4 and d5).
- ``p28-partition-boundary-diodes.rst``: the partition with a diode at
  each boundary pin, the antenna check of its GDS with the SRAMs, and the
  setup miss that its ECO stage left.
- ``p29-p31-partition-eco-chains.rst``: the partition's ECO stage
  repeated on p28's routes with the chains of setup repair removed, three
  passes and a retried pass, and the reset port's diode in the record.
- ``t31-top-boundary-diodes.rst``: the top with boundary diodes on p28's
  partition, and the antenna check of its GDS.

Run p5 repeated p4 on RTL that differs from it only in the engine's
assertions and in the top, and placed the partition 0.45 ns worse. The cause
was not found; the thread count and the constraint on ``rst_core_n`` changed
between the two runs as well. Run t3 also gave -0.471 ns on ``clk_mem`` and
recovery misses of up to 1.423 ns from ``scan_mode``.

Runs p6 and t4 are the first with the flow constraints that leave the scan
pins untimed and repair to a 1.0 ns slew, and t4 the first with the north
strip sized at 52% starting utilization (die 6,028 x 1,644.3 um, 52.1% at
global placement). The RTL is that of p5 and t3. The top's worst path moved
to the command decoder's status read counters, ``clk_mem`` and recovery are
met, and the top's TNS fell from -3,099.9 to -33.65 ns.

The ``routed, STA`` rows of p12, p13, p14, p16, p18, t12, t12c, t13 and t19 give the sign-off command's
timing figures; the ``routed, flow`` rows give the flow's final reports.
The routed row of p8 gives the sign-off command's figures (setup at the slow
corner, hold at the fast corner, router violations). The flow's own timing
of the same database read -1.221 ns of setup and -0.159 ns of hold.

The routed rows of p10 and t9 give the sign-off command's figures in the
same way. Run t9's hold at the slow corner is -0.383 ns, and the flow's own
timing of its final database read -2.233 ns of setup. Run p10's clock tree
row gives hold at the fast corner.

The f1 rows give flat timing (the check of scripts/flat_timing.tcl) of t19
with p18's partition, and the prototype row the same with each partition's
registers delayed to the top's mean arrival. Their hold is the worst of the
slow and fast corners, and the instances are the die's.

Run t5 left the top's worst paths on the command decoder's counters, which
5abc5d6 steps from sums taken ahead of the allocation. Run t6 on that RTL
read partition views written from the clock tree database of run p8, with
estimated parasitics, so that the top could start while the partition was
routed. Its die is 6,028 x 1,663.2 um at 51.6% starting utilization.

Runs t12b and t12c start from t12's routed database. The t12b row gives
the ECO stage's own figures after extraction, and its DRC column the
router's markers; t12c's row gives the sign-off command's slack group
(setup at the slow corner, hold at every corner) on t12b's database after
two further antenna rounds. Neither was run through DRC.

Runs t13e and p14e start from the routed databases of t13 and p14 and give
the ECO stage's own figures after extraction, hold as the worst over the
three corners. p14e's row is that of its first pass, since OpenROAD
stopped with signal 11 in its second. Neither was run through the final
stage or sign-off.

Runs p18e1 to p18e3 start from p18's routed database and give the ECO
stage's own figures after extraction, hold as the worst over the three
corners, and their instances are those of the pass's database. The stage
refused p18e1's pass and kept p18's database, and p18e2 was stopped in its
detailed route. The stage refused p18e3's pass as well, whose figures the
p18e3 row gives, and its final database is p18's.

Run p15s's placement stage timed the bank clock pins without their
advance; timed with it, its database read -0.986 ns (TNS -16.5). Runs p15a
to p15d time them with it from global placement on. The clock tree rows of
p15b and p15c come from the stage's reports, since the stage stopped at its
clock check on two gated nets over the slew limit and wrote no database.

Runs p19a to p19e ran the clock tree stage of their commits on p18's
placed database, so their commit is that of the placement. p19a stopped
at its clock check, and its row gives the stage's figures from its log.
p19e's ``routed, RCX`` row is the route stage's database timed with the final
stage's extraction from a scratch script, as the final stage was not run,
and its ``routed, STA`` row gives the sign-off command's slack check alone
on that database.

Runs t18d to t18f ran the clock tree stage of the top's settings on
t16's placed database with the stage of 20c0a29 and the constraint changes
given in their record, so their commit is that of the placement.

Runs t22a to t22d ran the clock tree stage alone on t21's placed database,
so their commit is that of the placement. Run t22b's stage is the one on
main. Its clock tree database was then taken through the route stage
alone, and its ``routed, STA`` row gives the sign-off command's slack
check (``--only``) on the route stage's database, before any ECO stage,
with hold as the worst over the three corners. Its ``ECO, flow`` row is
the ECO stage's first pass, after which the stage stopped in its second.
Run t22b2 is that second pass run again from the first pass's database
with the ECO stage of c0d8d72, which frees a resized FIRM instance for the
legalization, extracted by the stage's own per-corner sessions; the
stage's driver did not judge it.

A ``+`` after a commit means that the run also read top-level RTL changes
that were still being made, so it cannot be repeated from that commit.

Runs e1 re-time p18's and t19's global-route databases with the wire
models of their own settings and the functional constraints, one corner to
a session. Their commit is that of the databases.

Runs p21 and t23 are one ``make signoff`` at 5a8bf10 on the RTL of
20c0a29. Their ``ECO, flow`` rows give the kept pass of the ECO stage
after extraction, and t23's ``routed, flow`` row the stage's extraction of
the routed database before its first pass, with hold as the worst over
the three corners.

Runs p22 and t24 are one ``make signoff`` at c0d8d72 (release 1.2) on the
RTL of 20c0a29, with rows read as those of p21 and t23. p22 repeated p21
at every stage.

Runs p23 to t26 rerun the ECO stage and what follows on copies of release
1.2's build folder (runs/p23-p24-t25-t26-clock-balance.rst), so their RTL
is 20c0a29 and their commits are given in their record: p23 at e45756e
(the ECO stage kept the routed database), t25 at e45756e, p24 and t26 at
47fb5d4. Their ``ECO, flow`` rows give the kept database of the ECO stage,
and p24's ``routed, STA`` row the sign-off command's slack check, with
hold not read there since the run was stopped.

Runs p25 and t27 are the flow of one ``make signoff`` at f7535fe (release
1.3) on the RTL of 20c0a29, signed off by a second ``make signoff`` of the
same commit on the same build folder (runs/p25-t27-make-signoff.rst).
p25 repeated p22 at every stage, and t27 repeated t24 up to its ECO stage
and t26 in it. Their ``routed, STA`` rows are the sign-off command's, with
its placed cell count.

Run p26 rebuilt the partition from its clock tree stage on p22's
placement with flow changes of its own clone
(runs/p26-partition-bank-branches.rst). Its ``global route`` row gives
the slack after the route stage's repairs, the overflow of its second
global route and the detailed router's violations, and its ``ECO, flow``
row the kept pass, with hold as the worst over the three corners (fast).

Runs p27 and t28 are the first layout of the RTL that mends three faults of
release 1.3, built by five invocations of ``make signoff``
at 88ce9a5 to ff4cb89 on the same RTL (runs/p27-t28-make-signoff.rst).
Their stages up to the partition's placement ran at 8 threads and the rest
at 12. Their ``routed, STA`` rows are the sign-off command's.

Runs t29 and t30 repeat t28's ECO stage on a copy of its build folder, at
12 threads: t29 with a first version of the balance in a session of its
own, not kept in the history, and t30 at 2a46a7c, then through the final
stage (runs/t29-t30-top-balance-session.rst). Their ``ECO, flow`` rows give
the kept pass at the slow corner and hold as the worst over the three
corners; t29 kept pass 1's electrical pass, t30 pass 1. The ``routed, STA``
row of t30 is the sign-off command's, with its placed cell count.

Run p28 is the partition with a diode at each boundary pin, at 3f220d4
(runs/p28-partition-boundary-diodes.rst), in a build folder that started
empty: placement at 8 threads, the later stages at 12. Its placement and
clock tree repeat p27's. Run p28a, at 38b6e05, was stopped in its route
stage and has no row.

Runs p29 to p31 repeat the partition's ECO stage on copies of p28's routed
database at 6 threads, at the commits named
(runs/p29-p31-partition-eco-chains.rst); their ``ECO, flow`` rows give the
kept database, with hold as the worst over the three corners. p29 was
stopped in its final stage; p30 and p31 kept the same database, whose
final stage gives the placed instances. Run t31 is the top at 103e954, whose flow is 3f220d4's,
on p28's partition in p28's build folder, at 8 threads
(runs/t31-top-boundary-diodes.rst). Its ``global route`` row gives the
slack after the route stage's repairs and the global router's overflow,
and its ``ECO, flow`` row the kept pass with the final stage's instances.
