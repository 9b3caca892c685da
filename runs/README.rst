.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

=========
WMP Runs
=========

Every run that decided something is listed below with its record. Slack is
setup at ss_100C_1v60 with 5% OCV and 0.3 ns uncertainty, hold at
ff_n40C_1v95, in ns; a sign-off row gives the worst hold over all corners.
Overflow is global-route overflow, DRC the router's markers (and for a
sign-off row the deck's as well), and a dash marks a figure that the stage
does not give. signoff.csv is written by ``make signoff
SIGNOFF_ARGS=--record`` and read by the sign-off's record check.

=================  ==============  =========  ========  =======  ========  ======  ==============  ==============================================================
Run                Stage reached   WNS        TNS       Hold     Overflow  DRC     Area (um2)      Record
=================  ==============  =========  ========  =======  ========  ======  ==============  ==============================================================
synth-stock        synthesis       -          -         -        -         -       414,080         First Synthesis at LANES 8
synth-flow         synthesis       -          -         -        -         -       529,125         First Synthesis at LANES 8
place-d4e610b      placement       -1.03      -140.8    +0.08    -         -       n/r             Placed Timing
place-8913d51      placement       -0.55      -2.71     +0.08    0         -       623,586         Placed Timing, and Trial Floorplan and Global Route
place-ce2f1e3      placement       -0.04      -0.11     +0.11    -         -       634,698         Placed Timing
lag2-synth         synthesis       -          -         -        -         -       588,009         Lag-2 Revision Area
outline-f427f3e    floorplan       -          -         -        -         -       631,889 (lag2)  Lag-2 Revision Area
cts-3bcbc34        clock tree      -0.131     -0.158    +0.099   -         -       n/r             First Full Pass
grt-be4950d        global route    +0.003     0.0       +0.100   0         -       n/r             First Full Pass
drt-be4950d        route, iter 8   -          -         -        0         1909    n/r             First Full Pass
grt-2929b67        global route    -          -         -        1717      -       n/r             First Full Pass
cts-90f64cb        clock tree      +0.010     0.0       +0.100   -         -       n/r             First Full Pass
grt-90f64cb        global route    +0.001     0.0       +0.101   0         -       n/r             First Full Pass
grt-trial-b        global route    +0.003     0.0       +0.106   0         -       n/r             First Full Pass
drt-90f64cb        route           -          -         -        0         0       n/r             First Full Pass
signoff-90f64cb    sign-off        -0.251     -0.830    +0.085   0         0       652,107         First Full Pass
signoff-9a29679    sign-off        -0.251     -0.846    +0.082   0         0       652,107         First Full Pass, signoff.csv
signoff-8fe3fc3    sign-off        -0.251     -0.846    +0.082   0         0       652,107         First Full Pass, section 10
eco-trial          change, est.    +0.052     0.0       +0.100   0         -       n/r             Engineering Change on the Routed Block, no OCV, estimated
eco-trial-drt      route, iter 10  -          -         -        -         1257    n/r             Engineering Change on the Routed Block (stopped)
grt-run1-2565f05   global route    -          -         -        0         -       n/r             Closure of the Base Revision, section 4.1 (pin check)
grt-lag2-2f23fa3   global route    -          -         -        0, then   -       n/r             Closure of the Base Revision, section 4.3 (GRT-0232)
cts-run1-196fd83   clock tree      +0.039     0.0       +0.100   -         -       n/r             Closure of the Base Revision, section 3
grt-run1-5ee85a6   global route    +0.154     0.0       +0.101   0         -       n/r             Closure of the Base Revision, section 4.2
grt-lag2-met4      global route    +0.166     0.0       +0.100   0, then   -       n/r             Closure of the Base Revision, section 4.3 (GRT-0232)
drt-run1-5ee85a6   route           -          -         -        0         0       n/r             Closure of the Base Revision, section 5
ant-run1-a84ecec   antenna stage   -          -         -        -         -       n/r             Closure of the Base Revision, section 6 (DRT-1231)
signoff-run1       sign-off        +0.138     0.0       +0.078   0         0       666,479         Closure of the Base Revision, section 7 (FAIL)
eco-run1           change, route   +0.221     0.0       +0.078   -         0       n/r             Engineering Change on the Routed Block, section 5, no OCV
cts-r2-base        clock tree      +0.020     0.0       +0.100   -         -       n/r             Closure of Both Revisions, Round 2, section 1
cts-r2-lag2        clock tree      +0.184     0.0       +0.099   -         -       n/r             Closure of Both Revisions, Round 2, section 1
grt-r2-base        global route    +0.151     0.0       +0.102   0         -       n/r             Closure of Both Revisions, Round 2, section 1
grt-r2-lag2-A      global route    -          -         -        31        -       n/r             Closure of Both Revisions, Round 2, section 3.2 (GRT-0116)
grt-r2-lag2-B      global route    -          -         -        n/r       -       n/r             Closure of Both Revisions, Round 2, section 3.2 (pin check)
grt-r2-base-A      global route    +0.146     0.0       +0.099   0         -       n/r             Closure of Both Revisions, Round 2, section 3.2
grt-r2-lag2-pins   global route    +0.134     0.0       +0.100   0         -       n/r             Closure of Both Revisions, Round 2, section 3.3
drt-r2-base        route, rounds   -          -         -        0         0       n/r             Closure of Both Revisions, Round 2, section 4
eco-r2-base        change, route   +0.263     0.0       +0.081   -         0       n/r             Closure of Both Revisions, Round 2, section 5, no OCV
signoff-r2-base    sign-off        +0.306     0.0       +0.081   0         0       666,779         Closure of Both Revisions, Round 2, section 6
                                                                                                   (FAIL: antenna 1 net, pending rows, record)
grt-r2-base-pins   global route    -0.081     -0.1      +0.102   0         -       n/r             Closure of Both Revisions, Round 2, section 4.1
grt-r2-base-south  global route    +0.159     0.0       +0.100   0         -       n/r             Closure of Both Revisions, Round 2, section 4.2
grt-r2-lag2-south  global route    +0.010     0.0       +0.101   0         -       n/r             Closure of Both Revisions, Round 2, section 4.2
signoff-r2-eco     sign-off, part  +0.306     0.0       +0.081   -         -       n/r             Closure of Both Revisions, Round 2, section 6 (4 classes pass)
cts-r3a-base       clock tree      -          -         -        -         -       n/r             Closure of Both Revisions, Round 3, section 2 (0.505 ns port skew)
cts-r3a-lag2       clock tree      -          -         -        -         -       n/r             Closure of Both Revisions, Round 3, section 2 (0.434 ns port skew)
cts-run3-base      clock tree      +0.221     0.0       +0.099   -         -       n/r             Closure of Both Revisions, Round 3, section 3
cts-run3-lag2      clock tree      +0.420     0.0       +0.097   -         -       n/r             Closure of Both Revisions, Round 3, section 3
grt-run3-base      global route    +0.152     0.0       +0.100   0         -       n/r             Closure of Both Revisions, Round 3, section 3
grt-run3-lag2      global route    +0.020     0.0       +0.101   0         -       n/r             Closure of Both Revisions, Round 3, section 3
drt-run3-base      route, iter 11  -          -         -        0         694     n/r             Closure of Both Revisions, Round 3, section 4 (stopped)
drt-run3-lag2      route, iter 6   -          -         -        0         5320    n/r             Closure of Both Revisions, Round 3, section 4 (stopped)
cts-xe-lag2        clock tree      +0.243     0.0       +0.098   -         -       n/r             Closure of Both Revisions, Round 3, section 5
grt-xe-lag2        global route    +0.143     0.0       +0.101   0         -       n/r             Closure of Both Revisions, Round 3, section 5 (pin check FAIL)
grt-xf-base        global route    +0.111     0.0       +0.100   0         -       n/r             Closure of Both Revisions, Round 3, section 5
grt-xg-lag2        global route    +0.143     0.0       +0.101   0         -       n/r             Closure of Both Revisions, Round 4, section 1
grt-run4-base      global route    +0.111     0.0       +0.100   0         -       n/r             Closure of Both Revisions, Round 4, section 2
grt-run4-lag2      global route    +0.143     0.0       +0.101   0         -       n/r             Closure of Both Revisions, Round 4, section 2
drt-run4-base      route, rounds   -          -         -        0         0       n/r             Closure of Both Revisions, Round 4, section 2 (13 iter.)
drt-run4-lag2      route, rounds   -          -         -        0         0       n/r             Closure of Both Revisions, Round 4, section 2 (18 iter.)
eco-run4-base      change          +0.470     0.0       +0.055   -         -       n/r             Closure of Both Revisions, Round 4, section 3, no OCV
eco-run4-lag2      change          +0.249     0.0       +0.084   -         -       n/r             Closure of Both Revisions, Round 4, section 3, no OCV
signoff-run4a-b    sign-off, part  pass       pass      pass     -         -       n/r             Closure of Both Revisions, Round 4, section 5 (FAIL: slew 2 pins)
signoff-run4a-l    sign-off, part  pass       pass      pass     -         -       n/r             Closure of Both Revisions, Round 4, section 5 (FAIL: slew 3 pins)
eco2-e2-base       change, 2nd     +0.471     0.0       +0.055   -         -       n/r             Closure of Both Revisions, Round 4, section 5, no OCV
signoff-run4-base  sign-off        +0.402     0.0       +0.079   0         0       667,282         Closure of Both Revisions, Round 4, section 6 (SIGNOFF PASS)
signoff-run4-lag2  sign-off        +0.298     0.0       +0.079   0         0       723,130         Closure of Both Revisions, Round 4, section 6 (FAIL: rtl, clocks)
rtl-bisect-run4    sign-off, rtl   -          -         -        -         -       n/r             Closure of Both Revisions, Round 5, section 1.1 (FAIL from 5_5_eco)
cts-trial-diam     clock tree      -          -         -        -         -       n/r             Closure of Both Revisions, Round 5, section 1.2 (worse)
grt-trial-margin   global route    -          -         -        -         -       n/r             Closure of Both Revisions, Round 5, section 1.3 (DPL-0036)
grt-run5-lag2a     global route    -          -         -        0         -       n/r             Closure of Both Revisions, Round 5, section 2.1 (pin check)
cts-run5-base      clock tree      +0.252     0.0       +0.099   -         -       n/r             Closure of Both Revisions, Round 5, section 2, no OCV
cts-run5-lag2      clock tree      +0.083     0.0       +0.095   -         -       n/r             Closure of Both Revisions, Round 5, section 2, no OCV
grt-run5-base      global route    -          -         -        0         -       n/r             Closure of Both Revisions, Round 5, section 2 (017217f)
grt-run5-lag2      global route    -          -         -        0         -       n/r             Closure of Both Revisions, Round 5, section 2.1 (d400711)
drt-run5-base      route, main     -          -         -        0         0       n/r             Closure of Both Revisions, Round 5, section 2.2 (13 iter., 42 antenna nets)
grt-trial-adj      global route    -          -         -        0         -       n/r             Closure of Both Revisions, Round 5, section 2.3 (DPL-0036)
cts-head-lag2      clock tree      +0.116     0.0       +0.096   -         -       n/r             Closure of Both Revisions, Round 5, section 2.5, no OCV
grt-head-lag2      global route    -          -         -        0         -       n/r             Closure of Both Revisions, Round 5, section 2.5 (bd594e8)
grt-run6-base      global route    +0.144     -         -        0         -       n/r             Closure of Both Revisions, Round 6, section 2, no OCV
grt-run6-lag2      global route    +0.067     -         -        0         -       n/r             Closure of Both Revisions, Round 6, section 2, no OCV
drt-run6-base      route, iter 2   -          -         -        0         39050   n/r             Closure of Both Revisions, Round 6, section 2 (stopped)
drt-run6-lag2      route, iter 2   -          -         -        0         47876   n/r             Closure of Both Revisions, Round 6, section 2 (stopped)
drt-trial-nopa     route, round    -          -         -        0         0       n/r             Closure of Both Revisions, Round 6, section 1 (4 antenna nets)
grt-try6a-base     global route    -          -         -        334       -       n/r             Closure of Both Revisions, Round 6, section 3.1 (GRT-0116)
grt-try6a-lag2     global route    -          -         -        518       -       n/r             Closure of Both Revisions, Round 6, section 3.1 (GRT-0116)
grt-try6b-base     global route    +0.101     -         -        0         -       n/r             Closure of Both Revisions, Round 6, section 3.2 (GRT-0232)
grt-try6b-lag2     global route    +0.059     -         -        0         -       n/r             Closure of Both Revisions, Round 6, section 3.2, no OCV
drt-try6b-lag2     route, iter 0   -          -         -        0         52801   n/r             Closure of Both Revisions, Round 6, section 3.2
drt-run7-base      route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 7, section 2 (31 iter., 70 antenna nets, 0 after 3 rounds)
drt-run7-lag2      route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 7, section 2 (22 iter., 77 antenna nets, 0 after 3 rounds)
eco-run7-base      change 1        -0.365     -         +0.069   -         10395   n/r             Closure of Both Revisions, Round 7, section 3, before repair, no OCV (stopped)
eco-run7-lag2      change 2        -0.031     -         +0.070   -         -       n/r             Closure of Both Revisions, Round 7, section 3, before repair, no OCV (DRT-0218)
eco-try8b-lag2     change 2        +0.162     -         +0.070   -         0       n/r             Closure of Both Revisions, Round 7, section 4, after repair, no OCV
signoff-try8b-l2   sign-off        +0.271     0.0       +0.061   0         0       727,344         Closure of Both Revisions, Round 7, section 4 (trial; FAIL: record only)
grt-try11a-base    global route    -0.309     -         +0.101   0         -       n/r             Closure of Both Revisions, Round 8, section 2.1, no OCV (30 slew pins)
grt-try11a-lag2    global route    +0.158     -         +0.095   0         -       n/r             Closure of Both Revisions, Round 8, section 2.1, no OCV (1 slew pin)
grt-try11b-base    global route    +0.153     -         +0.097   0         -       n/r             Closure of Both Revisions, Round 8, section 2.2, no OCV (16 slew pins)
grt-try11b-lag2    global route    +0.153     -         +0.098   0         -       n/r             Closure of Both Revisions, Round 8, section 2.2, no OCV
drt-run9-base      route, main     -          -         -        0         0       n/r             Closure of Both Revisions, Round 8, section 3 (43 iter., 50 antenna nets)
drt-run9-lag2      route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 8, section 3 (31 iter., 62 antenna nets, 0 after 3 rounds)
eco-run9-lag2      change 1        +0.212     -         +0.073   -         472     n/r             Closure of Both Revisions, Round 8, section 3, after repair, no OCV (DRT-1231, stopped)
eco-try12-lag2     change 1        +0.212     -         +0.073   -         0       n/r             Closure of Both Revisions, Round 8, section 4, after repair, no OCV
grt-try13-base     global route    +0.138     -         +0.102   0         -       n/r             Closure of Both Revisions, Round 8, section 7, no OCV (6 slew pins)
drt-try13-base     route, iter 1   -          -         -        0         42053   n/r             Closure of Both Revisions, Round 8, section 7 (stopped)
grt-run10-base     global route    +0.136     -         +0.101   0         -       n/r             Closure of Both Revisions, Round 9, section 3, no OCV (0 slew pins)
grt-run10-lag2     global route    +0.123     -         +0.098   0         -       n/r             Closure of Both Revisions, Round 9, section 3, no OCV (0 slew pins)
drt-run10-base     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 9, section 4 (14 iter., 72 min, 54 antenna nets, 0 after the antenna stage)
drt-run10-lag2     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 9, section 4 (23 iter., 109 min, 58 antenna nets, 0 after 2 rounds)
eco-run10-base     change 1        -0.006     -         +0.083   -         -       n/r             Closure of Both Revisions, Round 9, section 5, before repair, no OCV (RSZ-0074)
eco-try14b-base    change 1        +0.149     -         +0.083   -         -       n/r             Closure of Both Revisions, Round 9, section 5, after repair, no OCV (stopped in reroute)
signoff-run10      sign-off        +0.196     0.0       +0.082   0         0       670,772         Closure of Both Revisions, Round 9, section 6 (PASS; resumed run, not clean)
signoff-run10-l2   sign-off        +0.066     0.0       +0.066   0         0       728,608         Closure of Both Revisions, Round 9, section 6 (PASS; resumed run, not clean)
grt-run14-base     global route    +0.150     -         +0.100   0         -       n/r             Closure of Both Revisions, Round 10, section 4.1, no OCV (1 slew pin)
drt-run14-base     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 10, section 4.1 (19 iter., main route 64 min, 49 antenna nets, 0 after 2 rounds)
eco-run14-base     change 1        +0.540     -         -0.021   -         -       n/r             Closure of Both Revisions, Round 10, section 4.1, before repair, no OCV (hold +0.012 after)
drt-run14-lag2     route, iter 15  -          -         -        0         1136    n/r             Closure of Both Revisions, Round 10, section 4.1 (about 30 min an iteration; stopped by the session end)
grt-run15-lag2     global route    +0.127     -         +0.100   0         -       n/r             Closure of Both Revisions, Round 10, section 4.3, no OCV (1 capacitance pin), lag-2 blockage 95203f9
drt-run15-lag2     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 10, section 4.3 (15 iter., main route 74 min, 46 antenna nets, 0 after 2 rounds)
eco-run15-lag2     change 1        +0.199     -         +0.068   -         -       n/r             Closure of Both Revisions, Round 10, section 4.3, before repair, no OCV (12 resized)
signoff-run15      sign-off        +0.222     0.0       +0.086   0         0       664,790         Closure of Both Revisions, Round 10, section 5 (PASS, --record and --release; run14's base databases)
signoff-run15-l2   sign-off        +0.131     0.0       +0.080   0         0       726,920         Closure of Both Revisions, Round 10, section 5 (PASS, --record and --release)
grt-run16-base     global route    +0.124     -         +0.103   0         -       n/r             Closure of Both Revisions, Round 11, section 4.1, no OCV (1 slew pin), 3cb6506
grt-run16-lag2     global route    +0.158     -         +0.100   0         -       n/r             Closure of Both Revisions, Round 11, section 4.1, no OCV, 3cb6506 (stopped in the main route)
grt-run17-base     global route    +0.112     -         +0.101   0         -       n/r             Closure of Both Revisions, Round 11, section 4.2, no OCV
grt-run17-lag2     global route    +0.047     -         +0.100   0         -       n/r             Closure of Both Revisions, Round 11, section 4.2, no OCV
drt-run17-base     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 11, section 4.2 (19 iter., main route 72 min, 40 antenna nets, 0 after 1 round)
drt-run17-lag2     route stage     -          -         -        0         0       n/r             Closure of Both Revisions, Round 11, section 4.2 (28 iter., main route 109 min, 62 antenna nets, 0 after 2 rounds)
eco-run17-base     change 1        +0.059     -         +0.079   -         -       n/r             Closure of Both Revisions, Round 11, section 4.2, before repair, no OCV (RSZ-0074, stopped)
eco-run17b-base    change 1        +0.130     -         +0.079   -         -       n/r             Closure of Both Revisions, Round 11, section 4.2, after repair, no OCV (7 resized, 857a4a1)
eco-run17-lag2     change 2        +0.122     -         +0.067   -         -       n/r             Closure of Both Revisions, Round 11, section 4.2, after repair, no OCV
signoff-run17      sign-off        +0.129     0.0       +0.079   0         0       668,710         Closure of Both Revisions, Round 11, section 5 (FAIL: crossings; PASS with 4cc336b, --record and --release)
signoff-run17-l2   sign-off        +0.335     0.0       +0.066   0         0       733,190         Closure of Both Revisions, Round 11, section 5 (PASS, --record and --release)
=================  ==============  =========  ========  =======  ========  ======  ==============  ==============================================================
