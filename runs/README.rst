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
synth-stock       synthesis       -          -         -        -         -     414,080 cells   synthesis.rst
synth-flow        synthesis       -          -         -        -         -     529,125 cells   synthesis.rst
================  ==============  =========  ========  =======  ========  ====  ==============  ==========================
