==========================
Clean checkout of the CI
==========================

``.ci/run`` ran on a fresh clone of commit ebf871f, with an empty HOME and 8 threads, while
other runs shared the machine. It took 27 min 35 s and ended with exit code 0.

::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 276 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  constrained  19 of 19 items passed, 163 s
    OPEN  sdc          19 of 23 items passed, 164 s
    floorplan check: all passed
    5 passed, 0 failed

The early run's sdc check is open on the four items that ``signoff/pending`` lists, where the
locked limits give the scan ports and the shift-mode ports no budget. The lock check is not
applicable in a clone, which has no locked copy beside it. The damaged database of the floorplan
check was rejected on each of its faults (a turned macro, a pin on the wrong edge, a broken
chain, a supply pin off its net). The run is over the 20 minutes aimed at: synthesis, floorplan
and global placement take about 17 minutes of it and the early sign-off run about 3.
