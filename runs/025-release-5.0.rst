025 Release 5.0
===============

A clean clone of commit 7ffbdcb, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_ARGS=--release`` on the default 4 threads (run ``rel50``, 1 h 15 min, 74 min 56 s of wall time). It built the layout from synthesis, wrote the views, and signed off both configurations as release runs::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on .../6_final.def

The routed DEF is identical to that of the record run ``rec6`` (runs/024), byte for byte, and each configuration's record check matched ``runs/signoff.csv``. Every own check of ``make signoff`` passed: the clock report, the layout check, scan shift, the four-state reset simulation, the timing models and the hand-off SDCs of both grades.

Beside it, in the working checkout: ``make unit`` passed, ``make cal-access`` and ``make cal-access-fails`` passed, ``make bench-random`` passed 42 of 42 runs (four Verilator and two four-state seeds, seven tests each), and ``make hold-report`` counted 219 hold buffers. The test command (``.ci/run`` with an empty home) passed on a clean clone of 6bc11b9 in 23 min 16 s, run beside the release run; later commits change only documents and records.

Sign-off's ``lock`` check is not applicable in a clone outside the project's own folder, as in the release runs before. The figures are those of ``rec6`` in the README's table: setup +37.7 and +25.6 ps, hold +5.6 ps, power 117.95 and 119.75 mW, static drop VDD 2.22% and VSS 1.56% at 900 MHz.
