Release 4.1
===========

A clean clone of commit 7dfab86, in a folder outside the project with its
own build folder, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8
SIGNOFF_JOBS=8``. The make ended with exit 0 after 2,052 s, 1,635 s of it the
sign-off run, while CI ran on the same machine::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       6 of 6 items passed, 202 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vdec: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check reads not applicable there, because the clone has no lock
folder beside it. The run in the project folder (run 038) passed it.

Every project check passed with the figures of run 038, and every must-fail
case was refused. The empty-list metal-only baseline equals the release's
DEF, and the final DEF equals run 038's byte for byte (SHA-256
5d13e0fd...). ``make release-images`` drew the pictures ``039-layout.png``
and ``039-pll.png`` from the clone's layout.

CI (``bash .ci/run`` with an empty environment and ``CI_THREADS=4``) passed
on another clean clone of 7dfab86::

    12 passed, 0 failed

It took 878 s, with the release run sharing the machine. The new step
``support-unit`` is among the twelve.
