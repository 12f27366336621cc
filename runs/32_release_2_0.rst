=============================================
Run 32: release 2.0 from a fresh clone
=============================================

A fresh clone of commit c494a6d, with its build folder an empty folder of
its own, ran::

    make signoff SLICE_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release

at the default of 8 threads. The call built the layout from the RTL to GDS,
ran the whole sign-off run of ``tl1_slice`` and then of ``tl1_slice_1100mhz``,
each with the release bars, then the power of three workloads, the project's
own checks and the hand-off views.

The clone's ``3_place.def`` and ``6_final.def`` equal those of run 31's
layout byte for byte; synthesis and layout to GDS took 446 s.

Verdicts
========

::

    SIGNOFF PASS tl1_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_hit_gbps=128 bench_hit_latency_cycles=4 bench_bank_duty=0.995
    bench_fill_beats_per_l2_cycle=0.982 bench_l2_requests_per_ns=0.309 synth_cells=51447
    wire_length_um=8.4732e+05 power_mw=117.29 period_ns=1 setup_slack_ns=0.12815
    hold_slack_ns=0.006259 timed_endpoints=61652
    SIGNOFF PASS tl1_slice_1100mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: bench_hit_gbps=140.81 bench_hit_latency_cycles=4 bench_bank_duty=0.997
    bench_fill_beats_per_l2_cycle=0.983 bench_l2_requests_per_ns=0.304 synth_cells=51447
    wire_length_um=8.4732e+05 power_mw=127.05 period_ns=0.909 setup_slack_ns=0.084395
    hold_slack_ns=0.006259 timed_endpoints=61652

Step times: layout to GDS 446 s, ``tl1_slice`` 3,783 s, ``tl1_slice_1100mhz``
4,005 s. Each record check passed 20 of 20 items against ``signoff.csv``, and
every figure equals run 31's. The lock check was not applicable in the clone,
which lay where no locked limits stand beside it; the whole runs of run 31,
in the project's own checkout, passed it (3 of 3 items each).

The power of three workloads (519 s) gave the figures of run 31 (power virus
117.95 mW with sign-off's macro addition, +0.56% against sign-off), and the
project's own checks (218 s) passed: clock tree with the two insertion rows
of ``signoff/pending`` (251.8 and 252.6 ps latest, skew 34.5 and 38.8 ps),
SLVT 8.3% and 59,603 placed instances (the plan's count), 20 of 20 scan
chains, no unknown output in the four-state simulation, release 1.1's
recovery targets, and the port-register report, equal to run 31's.

The views step (1,380 s) wrote the 21 views of the manifest, built from
commit c494a6d, layout fingerprint ``9e4f73f5`` (the same as run 31's), with
the grade's IR report at both bump phases. Each corner's timing model agreed
with the flat design's 5,964 port figures within 0.67 ps at SS, 0.41 ps at TT
and 0.31 ps at FF, and the slow model against the fast corner's paths failed,
as it must (5,769 figures off). The call ended with exit status 0 after 10,351
s in all.
