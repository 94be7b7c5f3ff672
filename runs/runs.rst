Runs
====

Each row is one run that decided something, with its record beside this file. Slacks
are at SS for setup and at the worse of SS and FF for hold. They come from the flow's
own extraction at the route stage, from placement estimates before it, and from
sign-off where the stage says so. Area is the layout's design area (cells and SRAMs).
Commits are of the tree the run started from. The partition's layout runs below started
from 4168877 with its clock tree, routing and sign-off changes not yet committed (marked
with a +). The top's runs up to top-05 started from the commit given, with its clock tree,
routing, stream and sign-off changes not yet committed. From power-01 on, every run started
from a committed tree. The RTL was frozen with part-07 and top-06. From eco-01-trig-en on,
the rows are of the ECO'd top of release 1.1, whose partition is that of release 1.0. From
rtl-01-idle-gates on, they are of release 1.2, whose top is built again from its changed RTL
with the same partition. From trial-03-period on, they are of release 1.3, whose levels are
both built again at 0.800 ns. From rtl-02-fail-seen on, they are of release 1.4, whose top is
release 1.3's with the fail-seen change in metal alone.

=======================  ==========  =========  ===================================  =========  =====  ========  ========  ==========================  ==========
run                      date        commit     stage reached                        WNS        TNS    hold      overflow  DRC count                   area
=======================  ==========  =========  ===================================  =========  =====  ========  ========  ==========================  ==========
trial-01-synth           2026-12-25  29b8b17    synthesis, both levels               n/a        n/a    n/a       n/a       n/a                         n/a
trial-02-place           2026-12-25  29b8b17    placement, partition                 +51.0 ps   0      n/a       n/a       n/a                         4,675 um2
trial-02-place           2026-12-25  ae51e77    placement, top                       +109.7 ps  0      +25.4 ps  0         n/a                         45,574 um2
part-01-cts              2026-12-25  4168877+   clock tree                           +18.8 ps   0      +10.1 ps  n/a       n/a                         5,242 um2
part-02-route            2026-12-25  4168877+   detailed route, GDS                  +27.3 ps   0      +6.5 ps   0         9 router                    5,322 um2
part-03-signoff          2026-12-25  4168877+   sign-off, then new route             +33.7 ps   0      +8.4 ps   0         9 router, 41 V1.S.3         5,322 um2
part-04-signoff          2026-12-25  4168877+   sign-off                             +30.9 ps   0      +8.9 ps   0         0                           5,328 um2
part-05-drop             2026-12-25  4168877+   sign-off, OPEN (gatesim)             +25.3 ps   0      +4.3 ps   0         0                           5,289 um2
part-06-pass             2026-12-25  2d97271    sign-off, PASS                       +25.3 ps   0      +4.3 ps   0         0                           5,289 um2
top-01-signoff           2026-12-25  16e167e+   sign-off, FAIL (drop, DRC)           +43.3 ps   0      +7.0 ps   0         19,741 V6.S.1-2-3           46,226 um2
top-02-signoff           2026-12-25  6d84d39+   sign-off, FAIL (LVS)                 +71.1 ps   0      +4.8 ps   0         0                           46,276 um2
top-03-signoff           2026-12-25  5f0929e+   sign-off, FAIL (levels)              +54.1 ps   0      +10.4 ps  0         0                           46,332 um2
top-04-signoff           2026-12-25  dbae021+   sign-off, FAIL (levels)              +54.1 ps   0      +10.4 ps  0         0                           46,332 um2
top-05-pass              2026-12-25  a04bec9    sign-off, PASS                       +54.1 ps   0      +10.4 ps  0         0                           46,332 um2
flat-01                  2026-12-25  a04bec9    flat timing, both levels             +25.3 ps   0      +10.4 ps  0         0                           n/a
power-01-ratio           2026-12-26  5933644    power ratios, both levels            n/a        n/a    n/a       n/a       n/a                         n/a
signoff-01-clean         2026-12-26  5933644    make signoff, clean clone            +25.3 ps   0      +4.3 ps   0         0                           n/a
flat-02-budgets          2026-12-26  5933644    port budgets, both levels            +25.2 ps   0      +10.4 ps  0         0                           n/a
part-07-frozen           2026-12-26  74be8f8    sign-off, PASS, recorded             +27.4 ps   0      +10.0 ps  0         0                           5,300 um2
top-06-frozen            2026-12-26  74be8f8    sign-off, PASS, recorded             +31.4 ps   0      +9.6 ps   0         0                           46,284 um2
signoff-02-checks        2026-12-26  297205c    own checks, 1 miss                   +28.3 ps   0      +9.9 ps   0         0                           n/a
signoff-03-clean         2026-12-26  297205c    make signoff, clean clone            +27.4 ps   0      +9.6 ps   0         0                           n/a
mutants-01-survivors     2026-12-26  381712a    mutants, both levels                 n/a        n/a    n/a       n/a       n/a                         n/a
power-02-workloads       2026-12-26  381712a    power by workload                    n/a        n/a    n/a       n/a       n/a                         n/a
top-07-margin            2026-12-26  d93d8e1+   sign-off trials, top                 +59.4 ps   0      +11.8 ps  0         n/a                         46,311 um2
flat-03-scan-ports       2026-12-26  9dbb318    flat timing, both levels             +29.7 ps   0      +10.0 ps  0         n/a                         n/a
signoff-04-closure       2026-12-26  f437e47+   sign-off, recorded                   +27.4 ps   0      +10.0 ps  0         0                           46,311 um2
power-03-closure         2026-12-26  25ffce7    power by workload                    n/a        n/a    n/a       n/a       n/a                         n/a
signoff-05-clean         2026-12-26  25ffce7    make signoff, clean clone            +27.4 ps   0      +10.0 ps  0         0                           46,311 um2
scan-func-01             2026-12-26  25ffce7+   bench and gate-level runs            n/a        n/a    n/a       n/a       n/a                         n/a
release-01               2026-12-26  588c7d7    make signoff and release             +27.4 ps   0      +10.0 ps  0         0                           46,311 um2
eco-01-trig-en           2026-12-26  7a65a53    ECO, sign-off of the top             +48.2 ps   0      +11.9 ps  0         0                           46,324 um2
release-02               2026-12-26  62882bb    make signoff and release             +48.2 ps   0      +11.9 ps  0         0                           46,324 um2
release-03               2026-12-26  50e3930    make signoff and release             +48.2 ps   0      +11.9 ps  0         0                           46,324 um2
eco-02-port-margins      2026-12-26  6a1442b    port paths, both tops                +48.2 ps   0      n/a       n/a       n/a                         n/a
power-04-idle-breakdown  2026-12-26  63523d1    power analysis, release 1.1 layouts  n/a        n/a    n/a       n/a       n/a                         n/a
tests-01-gates           2026-12-26  f324d98+   gate checks and function checks      n/a        n/a    n/a       n/a       n/a                         n/a
rtl-01-idle-gates        2026-12-26  f324d98    RTL and bench, release 1.2           n/a        n/a    n/a       n/a       n/a                         n/a
top-08-idle-gates        2026-12-26  54744c3    sign-off timing, top                 +62.6 ps   0      +11.7 ps  0         n/a                         46,310 um2
release-04               2026-12-26  cc1bdf5    make signoff and release             +62.6 ps   0      +11.7 ps  0         0                           46,310 um2
power-05-idle-breakdown  2026-12-26  cc1bdf5    power analysis, release 1.2          n/a        n/a    n/a       n/a       n/a                         n/a
top-09-full-load         2026-12-27  a4f8a5f    sign-off trials and record, top      +56.0 ps   0      +12.4 ps  0         0                           45,857 um2
power-06-idle-breakdown  2026-12-27  a4f8a5f    power analysis, release 1.2          n/a        n/a    n/a       n/a       n/a                         n/a
release-05               2026-12-27  a4f8a5f    make signoff and release             +56.0 ps   0      +12.4 ps  0         0                           45,857 um2
release-06-drc-cover     2026-12-27  90f4374    make signoff and DRC draws           +56.0 ps   0      +12.4 ps  0         0                           45,857 um2
trial-03-period          2026-12-27  65eaf8c    detailed route, flat timing at SS    +26.6 ps   0      +11.2 ps  0         n/a                         n/a
spares-01                2026-12-27  a67116f    sign-off checks, partition           +25.5 ps   0      +8.9 ps   0         n/a                         5,349 um2
clock-01-port-skew       2026-12-27  0cd997d+   detailed route, sign-off clocks      +45.0 ps   0      +11.3 ps  0         n/a                         n/a
tests-02-timing-cases    2026-12-27  873a558    timing cases, faults and mutants     n/a        n/a    n/a       n/a       n/a                         n/a
xtalk-01-coupled         2026-12-27  fe4acbc    coupled timing, before and after     -56.9 ps   n/a    -3.8 ps   0         n/a                         45,816 um2
power-07-clock-rise      2026-12-27  af6243b    power analysis, release 1.3          n/a        n/a    n/a       n/a       n/a                         n/a
release-07               2026-12-27  3ce0900    make signoff, release and DRC draws  +42.8 ps   0      +11.4 ps  0         0                           45,937 um2
rtl-02-fail-seen         2026-12-27  18c81e3    RTL and bench, release 1.4           n/a        n/a    n/a       n/a       n/a                         n/a
eco-03-fail-seen         2026-12-27  55f7d25    metal-only change, route, sign-off   +45.0 ps   0      +11.3 ps  0         0 router                    45,937 um2
release-08               2026-12-27  ed9292d    make signoff, release and DRC draws  +41.7 ps   0      +11.4 ps  0         0                           45,937 um2
=======================  ==========  =========  ===================================  =========  =====  ========  ========  ==========================  ==========
