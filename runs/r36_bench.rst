Bench at a release
==================

At a release only the design's own bench counts for mutants, and with the
bench of release 1.2 the derivative's top caught 25 of 30 against the bar of
26. The extra bench's two cases, the APB unit on the test clock in test mode
and an APB reset while a result crosses, were moved into
``tb/almach_dpd_tb.sv``. The runs were made on commit 2a34443 with that bench
change in the working tree, on 4 cores, one sign-off run at a time.

Bench change
------------

The bench already has the twelve runs that the sign-off allows (``design``
fails ``bench/runs`` above 12), so the two cases could not become runs of
their own. As for the metal revision, they continue existing runs, and no run
or check is removed. The run lists of ``design.json`` and both descriptions
under ``designs/`` are unchanged, so all five configurations run them.

==============================  ==============================================
Run                             Added at its end
==============================  ==============================================
``+test=both_resets``, and its  both resets again in test mode with
rerun from a random start       ``apb_pclk`` held high, then running, register
                                reset values and writes on ``clk``, then
                                functional mode inside both resets and a
                                refit of chain 8
``+test=apb_reset``             four attempts of a result crossing an APB
                                reset that holds the next refit, with
                                ``RESULT`` read back to back after it
==============================  ==============================================

The bench holds ``apb_pclk`` high with ``force`` and ``release``, and holds a
refit's last weight beat for a given number of cycles through a new counter in
the core-side driver, which is 0 in every other case. Against release 1.2 the
bench has only added lines::

    git diff 18237f9 --numstat -- tb/almach_dpd_tb.sv
    200     0       tb/almach_dpd_tb.sv

They fall in five hunks: the counter, its use in the driver, the new tasks
after the test-mode part of run 8, and one call at the end of each of runs 7
and 8. ``make dpd8-bench-source`` still changed exactly two lines for the
derivative, and both metal patches applied without fuzz.

Bench runs
----------

Each configuration was run as::

    signoff run signoff/CONFIG.toml --only bench -j 4 -v --out /var/cache/almach_bench/CONFIG

==================  ============  ==========  =================  ==================
Configuration       Verdict       Items       Simulation         Result crossings
==================  ============  ==========  =================  ==================
almach_dpd          PASS          16 of 16    10.1 s             4 of 4 attempts
almach_dpd_eco      PASS          16 of 16    13.2 s             4 of 4 attempts
almach_dpd_metal    PASS          16 of 16    9.8 s              4 of 4 attempts
almach_dpd8_lane    PASS          15 of 15    7.2 s              4 of 4 attempts
almach_dpd8         PASS          16 of 16    8.2 s              4 of 4 attempts
==================  ============  ==========  =================  ==================

The simulation column is the sign-off's ``rtl_simulation_s``, which moved by
a few seconds between two runs of the same bench, with other work on the
machine. The figures of the workload run did not change (iteration 8,348
cycles at four lanes and 4,243 at eight, capture interval 8 and 4, residual
latency 19). At four lanes ``+test=apb_reset`` now ends at 303 us of simulated time, against
the bench's watchdog of 400 us, and takes 1.8 s.

The project's own bench checks passed in the simulator as well:
``make dpd8-bench`` (with ``DPD8_BENCH_JOBS=2``), ``selftest-dpd8-bench``,
``bench-lanes8``, ``selftest-bench-lanes8``, ``metal-bench`` and
``metal-bench-selftest``.

Mutants
-------

``signoff run --release`` refuses ``--only`` (``SIGNOFF ERROR: a release runs
every check: drop --only``), so mutants were run without it. The report then
states the figure of the design's own bench alone, which is what binds at a
release. The design's runs come before an extra bench's, so a mutant that the
extra bench catches is one that the design's bench missed::

    signoff run signoff/almach_dpd8.toml --only mutants -j 4 -v --out /var/cache/almach_bench/dpd8_mut

    PASS  mutants      2 of 2 items passed, 561 s
        pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
        pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 100.0% by the design's own bench alone, which is what binds at a release

    signoff run signoff/almach_dpd.toml --only mutants -j 4 -v --out /var/cache/almach_bench/dpd_mut

    PASS  mutants      2 of 2 items passed, 553 s
        pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
        pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

=====================================  ======================  ======================
Design's own bench                     Before                  This run
=====================================  ======================  ======================
almach_dpd8, all modules               25 of 30 (83.3%)        26 of 30 (86.7%)
almach_dpd8, control logic             19 of 20                20 of 20
almach_dpd, all modules                27 of 30                27 of 30
almach_dpd, control logic              17 of 20                17 of 20
=====================================  ======================  ======================

At the top, mutant 19 (the APB clock mux's ``func_mode`` stuck at 1) failed
``+test=both_resets``, the first of its two runs to be tried, on the first
read with ``apb_pclk`` held high. Mutant 92 (``status_launch`` inverted as the
load condition of ``sent_result_mant``) failed ``+test=apb_reset`` in three of
the four attempts. From ``mutants/runs/19.log`` and ``92.log``::

    BENCH FAIL at 36351.558 ns (clk cycle 43587): APB transfer to 000: apb_pready did not rise in 200 cycles
    BENCH FAIL at 111584.670 ns (clk cycle 133795): attempt 1: RESULT read 880adfea after the APB reset,
        expected 0, 880acfc7 (chain 2) and 8c09dfea (chain 3) in that order

At four lanes every mutant of the draw has the verdict of the earlier run in
``build/signoff/almach_dpd``, with the same six survivors.

Survivors at the top
--------------------

The four survivors are those of the bench of release 1.2 with the extra bench.
``scripts/dpd8_mutant_ports.py`` compared every output port of each with the
unchanged RTL before each clock edge, in all twelve runs of the changed bench,
on this run's ``mutants/mutated.v``::

    dpd8-mutant-ports: no mutant: ports equal in all 12 runs
    dpd8-mutant-ports: mutant 6: ports equal in all 12 runs
    dpd8-mutant-ports: mutant 13: ports equal in all 12 runs
    dpd8-mutant-ports: mutant 27: ports equal in all 12 runs
    dpd8-mutant-ports: mutant 30: ports equal in all 12 runs
    dpd8-mutant-ports: mutant 19: ports differ in 2 of 12 runs
    dpd8-mutant-ports: mutant 92: ports differ in 1 of 12 runs

======  =============================================  ===============================================
Mutant  Change                                         Reason it survives
======  =============================================  ===============================================
6       ``r_pending`` stuck at 1 in the vector         only keeps the store's clock running
        store's clock gate enable
13      bit 429 of the broadcast's ``level[i]`` stuck  only keeps the broadcast's clock running
        at 1 in ``busy``
27      bit 86 of the clear value of lane 7's          overwritten by the first beat of every capture
        ``delay_word`` inverted                        before use, and lane 7's basis output has no load
30      lane 4's ``last4`` stuck at 0                  only stops lane 4's length valid, which the
                                                       reduction does not read
======  =============================================  ===============================================

No short test reaches them through the ports. Their reasons stand in
*Almach-DPD verification*, *Eight-lane derivative*.

Design rules and coverage
-------------------------

``--only design,coverage`` passed for ``almach_dpd`` and ``almach_dpd8``,
with ``bench/runs: 12 runs (at most 12)``. Coverage kept its figures:

==================  ==================  ==================
Configuration       Lines               Branches
==================  ==================  ==================
almach_dpd          99.8% (1652/1656)   99.2% (770/776)
almach_dpd8         99.5% (1651/1659)   99.1% (763/770)
==================  ==================  ==================

Gate-level runs
---------------

``signoff run signoff/almach_dpd.toml --only gatesim -j 4`` passed 24 of 24
items in 2,554 s, on the synthesized and final netlists in ``build/flow``.
Every run passed from three random starts and from all ones, among them::

    pass final/test=apb_reset: passes from seed1, seed2, seed3, ones
    pass final/test=both_resets: passes from seed1, seed2, seed3, ones

That run, and the design and coverage runs, read the bench before one added
task was renamed, which changes no behaviour. The bench, mutant and port runs
above were made on the final text.

Not run
-------

Gate-level runs of the other four configurations, coverage of three of them,
and a whole ``--release`` run were not made. The extra bench stays in the
repository and in the top's configuration, where it no longer adds a mutant.
