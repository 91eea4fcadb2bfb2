MENDON-HHC runs
===============

One line per run that decided something. Setup and hold slack are at SS with
the func SDC unless the record says otherwise (from run 26 on, the line names
the period); before the clock tree they use
ideal clocks, and hold is the worst of SS and FF after it. Area is the
standard-cell area without macros, taps and fill; (p) marks the placed area
where the final one was not reported.

===  =======  =========  =========  ========  =====  ========  ===  ==========  ===================================
Run  Commit   Stage      WNS (ps)   TNS (ps)  Hold   Overflow  DRC  Area (um2)  Record
===  =======  =========  =========  ========  =====  ========  ===  ==========  ===================================
1    bb29432  synthesis  +1 (est.)  0 (est.)  n/a    n/a       n/a  9,647       run01_synthesis.rst
2    03eb294  placement  +1.5       0         n/a    n/a       n/a  9,830       run02_placement.rst
3    bb29432  bench      n/a        n/a       n/a    n/a       n/a  n/a         run03_bench.rst
4    dfb9c5b  mutants    n/a        n/a       n/a    n/a       n/a  n/a         run04_mutants_coverage.rst
5    7ca70f2  final      +6.9       0         +8.2   0         0    11,435 (p)  run05_layout.rst
6    b20a016  sign-off   +10.7      0         +6.8   0         0    11,725      run06_signoff.rst
7    62e4c27  CI         +6.9       0         +8.2   0         0    n/a         run07_ci.rst
8    62e4c27  sign-off   +10.7      0         +6.8   0         0    11,725      run08_make_signoff.rst
9    752bbb6  CI         +6.9       0         +8.2   0         0    n/a         run09_ci_time.rst
10   627902e  DRC draws  n/a        n/a       n/a    n/a       0    n/a         run10_drc_coverage.rst
11   afe8fc2  sign-off   +10.7      0         +6.8   0         0    11,725      run11_signoff.rst
12   eed71c6  release    +10.7      0         +6.8   0         0    11,725      run12_release.rst
13   eed71c6  sign-off   +10.7      0         +6.8   0         0    11,725      run13_clean_checkout.rst
14   98c7880  ECO 1.1    +6.5       0         +8.2   0         0    11,740      run14_eco.rst
15   98c7880  sign-off   +10.7      0         +6.8   0         0    11,740      run15_signoff_1_1.rst
16   44b9edf  release    +10.7      0         +6.8   0         0    11,740      run16_release_1_1.rst
17   40febb8  CI         +6.5       0         +8.2   0         0    n/a         run17_ci_1_1.rst
18   306079e  release    +10.7      0         +6.8   0         0    11,740      run18_release_1_1.rst
19   7d1ef84  sign-off   +10.7      0         +6.8   0         0    11,725      run19_clean_checkout_both.rst (1.0)
19   7d1ef84  sign-off   +10.7      0         +6.8   0         0    11,740      run19_clean_checkout_both.rst (1.1)
20   b82aad5  CI         +6.5       0         +8.2   0         0    n/a         run20_ci_plan.rst
21   ef6efd6  sign-off   +10.0      0         +12.3  0         0    12,017      run21_power_recovery.rst (1.2)
22   b78e540  release    +10.0      0         +12.3  0         0    12,017      run22_release_1_2.rst (1.2)
23   14f13f3  sign-off   +10.7      0         +6.8   0         0    11,725      run23_release_1_0_rebuild.rst (1.0)
24   b78e540  sign-off   +10.0      0         +12.3  0         0    12,017      run24_clean_checkout_all.rst (1.2)
24   b78e540  sign-off   +10.7      0         +6.8   0         0    11,725      run24_clean_checkout_all.rst (1.0)
24   b78e540  sign-off   +10.7      0         +6.8   0         0    11,740      run24_clean_checkout_all.rst (1.1)
25   9cd1f29  CI         +5.9       0         +12.7  0         0    n/a         run25_ci_1_2.rst
26a  b678a0e  placement  +5.7       0         n/a    n/a       n/a  12,029 (p)  run26_trial_625.rst (1.2 RTL, 625 ps)
26b  b678a0e  placement  -1.1       -3.4      n/a    n/a       n/a  11,677 (p)  run26_trial_625.rst (1.2 RTL, 625 ps)
27   33ef096  sign-off   +11.2      0         +7.9   0         0    12,286      run27_closure_1_3.rst (1.3, 625 ps)
27   33ef096  sign-off   +80.2      0         +7.9   0         0    12,286      run27_closure_1_3.rst (1.3, 694 ps)
28   e3341e0  CI         +6.9       0         +8.1   0         0    n/a         run28_ci_1_3.rst (1.3, 625 ps)
29   e3341e0  release    +11.2      0         +7.9   0         0    12,286      run29_release_1_3.rst (1.3, 625 ps)
29   e3341e0  release    +80.2      0         +7.9   0         0    12,286      run29_release_1_3.rst (1.3, 694 ps)
29   e3341e0  sign-off   +10.0      0         +12.3  0         0    12,017      run29_release_1_3.rst (1.2)
29   e3341e0  sign-off   +10.7      0         +6.8   0         0    11,740      run29_release_1_3.rst (1.1)
29   e3341e0  sign-off   +10.7      0         +6.8   0         0    11,725      run29_release_1_3.rst (1.0)
30   68daec3  HB table   n/a        n/a       n/a    n/a       n/a  12,286      run30_hold_buffers_1_3.rst (1.3)
31   698f65f  sign-off   +10.8      0         +7.5   0         0    12,243      run31_first_layout_1_4.rst (1.4 trial, 625 ps)
31   698f65f  sign-off   +79.8      0         +7.5   0         0    12,243      run31_first_layout_1_4.rst (1.4 trial, 694 ps)
32   492bbd2  sign-off   +9.4       0         +7.6   0         0    12,231      run32_closure_1_4.rst (1.4, 625 ps)
32   492bbd2  sign-off   +78.4      0         +7.6   0         0    12,231      run32_closure_1_4.rst (1.4, 694 ps)
33   e0d9fa2  CI         +5.6       0         +7.5   0         0    n/a         run33_ci_1_4.rst (1.4, 625 ps)
33   3b42d39  CI         +5.6       0         +7.5   0         0    n/a         run33_ci_1_4.rst (1.4, 625 ps)
34   3b42d39  release    +9.4       0         +7.6   0         0    12,231      run34_release_1_4.rst (1.4, 625 ps)
34   3b42d39  release    +78.4      0         +7.6   0         0    12,231      run34_release_1_4.rst (1.4, 694 ps)
34   90eabbb  sign-off   +11.2      0         +7.9   0         0    12,286      run34_release_1_4.rst (1.3, 625 ps)
34   90eabbb  sign-off   +80.2      0         +7.9   0         0    12,286      run34_release_1_4.rst (1.3, 694 ps)
34   90eabbb  sign-off   +10.0      0         +12.3  0         0    12,017      run34_release_1_4.rst (1.2)
34   90eabbb  sign-off   +10.7      0         +6.8   0         0    11,740      run34_release_1_4.rst (1.1)
34   90eabbb  sign-off   +10.7      0         +6.8   0         0    11,725      run34_release_1_4.rst (1.0)
35   c80e346  sign-off   +9.3       0         +7.6   0         0    12,231      run35_eco_1_5.rst (1.5, 625 ps)
35   c80e346  sign-off   +78.3      0         +7.6   0         0    12,231      run35_eco_1_5.rst (1.5, 694 ps)
36   3128a35  CI         +5.6       0         +7.5   0         0    n/a         run36_ci_1_5.rst (1.4 and 1.5, 625 ps)
37   9ee4ee6  release    +9.4       0         +7.6   0         0    12,231      run37_release_1_5.rst (1.4, 625 ps)
37   9ee4ee6  release    +78.4      0         +7.6   0         0    12,231      run37_release_1_5.rst (1.4, 694 ps)
37   9ee4ee6  release    +9.3       0         +7.6   0         0    12,231      run37_release_1_5.rst (1.5, 625 ps)
37   9ee4ee6  release    +78.3      0         +7.6   0         0    12,231      run37_release_1_5.rst (1.5, 694 ps)
38   2bd50e9  sign-off   +11.2      0         +7.9   0         0    12,286      run38_releases_1_5.rst (1.3, 625 ps)
38   2bd50e9  sign-off   +80.2      0         +7.9   0         0    12,286      run38_releases_1_5.rst (1.3, 694 ps)
38   2bd50e9  sign-off   +10.0      0         +12.3  0         0    12,017      run38_releases_1_5.rst (1.2)
38   2bd50e9  sign-off   +10.7      0         +6.8   0         0    11,740      run38_releases_1_5.rst (1.1)
38   2bd50e9  sign-off   +10.7      0         +6.8   0         0    11,725      run38_releases_1_5.rst (1.0)
39   b4ecd02  faults     n/a        n/a       n/a    n/a       n/a  n/a         run39_clear_step_1_5.rst (1.5, R23 faults)
40   e99f4a6  CI         +5.6       0         +7.5   0         0    n/a         run40_ci_1_5.rst (1.4 and 1.5, 625 ps)
41   0023744  release    +9.4       0         +7.6   0         0    12,231      run41_release_1_5.rst (1.4, 625 ps)
41   0023744  release    +78.4      0         +7.6   0         0    12,231      run41_release_1_5.rst (1.4, 694 ps)
41   0023744  release    +9.3       0         +7.6   0         0    12,231      run41_release_1_5.rst (1.5, 625 ps)
41   0023744  release    +78.3      0         +7.6   0         0    12,231      run41_release_1_5.rst (1.5, 694 ps)
42   d5a4c8f  probe      n/a        n/a       n/a    n/a       n/a  n/a         run42_busy_write_probe.rst (1.5 RTL)
===  =======  =========  =========  ========  =====  ========  ===  ==========  ===================================
