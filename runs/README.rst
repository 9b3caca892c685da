.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

=========
WMP Runs
=========

Every run that decided something is listed below with its record. Slack is
setup at ss_100C_1v60 with 5% OCV and 0.3 ns uncertainty, hold at
ff_n40C_1v95, in ns. Overflow is global-route overflow, and a dash marks a
figure that the stage does not give.

================  ==============  =========  ========  =======  ========  ====  ==============  ==========================
Run               Stage reached   WNS        TNS       Hold     Overflow  DRC   Area (um2)      Record
================  ==============  =========  ========  =======  ========  ====  ==============  ==========================
synth-stock       synthesis       -          -         -        -         -     414,080         synthesis.rst
synth-flow        synthesis       -          -         -        -         -     529,125         synthesis.rst
place-d4e610b     placement       -1.03      -140.8     +0.08    -         -     n/r             placement.rst
place-8913d51     placement       -0.55      -2.71      +0.08    0         -     623,586         placement.rst, floorplan.rst
place-ce2f1e3     placement       -0.04      -0.11      +0.11    -         -     634,698         placement.rst
lag2-synth        synthesis       -          -         -        -         -     588,009         lag2_area.rst
outline-f427f3e   floorplan       -          -         -        -         -     631,889 (lag2)  lag2_area.rst
cts-3bcbc34       clock tree      -0.131     -0.158    +0.099   -         -     n/r             first_pass.rst
grt-be4950d       global route    +0.003     0.0       +0.100   0         -     n/r             first_pass.rst
drt-be4950d       route, iter 8   -          -         -        0         1909  n/r             first_pass.rst
grt-2929b67       global route    -          -         -        1717      -     n/r             first_pass.rst
================  ==============  =========  ========  =======  ========  ====  ==============  ==========================
