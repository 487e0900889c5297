..
   ============================================================================
   function_runs.rst  -  testbench, mutation and protocol-model runs
   ============================================================================

========================
Function Runs
========================

The top-level testbench has twelve runs, all from ``design.json``. The
partitions are tested where they stand in it. Every figure below comes from
``signoff run`` with ``--only lock,design,bench,coverage,mutants`` unless
another command is named.

1  Testbench on the first integrated RTL
----------------------------------------

Ten of the twelve runs passed. The runs ``protocol`` and ``tag_wrap`` hung.

.. code-block:: text

   fail run/test=protocol: BENCH FAIL watchdog: no progress for 20000 cycles
        (segment beats 39 prims 13 results 111 bins 0)
   fail run/test=tag_wrap: BENCH FAIL watchdog: no progress for 20000 cycles
        (segment beats 16 prims 44 results 3 bins 0)

Both causes were in the top crossbar. In ``tag_wrap`` up to eight end events
rode on one waiting entry of a slice queue, so its end tag ran more than
``PLANE_CACHE_ENTRIES`` planes past the slice's last retire point, and the
entry waited at plane lookup for a plane that setup could never send. The
protocol model had shown the same deadlock (variant ``unlimited_merge``). In
``protocol`` an end event of the next bin rode on a bin-end entry, so the bin
end waited for a plane that setup could not send while the primitive port was
closed for that bin. The crossbar now lets an event ride only when its end tag
is at most ``PLANE_CACHE_ENTRIES`` planes past the newest event that can no
longer merge, and never onto a bin end. All twelve runs then passed, with the
figures below, which did not change with the fix.

==========================  ==========
Figure                      Value
==========================  ==========
quads per cycle (workload)  3.539
per slice                   0.885
boundary fraction           0.100
worst unloaded latency      15 cycles
coverage                    pass
==========================  ==========

2  Mutation check
-----------------

The first mutation run of the top configuration caught 23 of the 30 mutants
drawn over all modules (bar 26) and passed the control draw.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

New cases went into existing runs: wide-range plane conversion observed
through the resolve stream, exact READS counts on isolated accesses with the
hierarchical-Z rules added to the reference model, stale tile bounds after a
same-beat write, write-buffer coalescing under read pressure, single-lane end
beats riding on queue tails, and the setup credit rule seen through the
latency of an eight-region primitive. The check then passed at every level.

==========  ===============  ===================  ==============================
Level       All (bar 26/30)  Control (bar 14/20)  Survivors
==========  ===============  ===================  ==============================
dtu_top     26 caught        20 caught, 1 proved  2, 12, 22, 29
dtu_slice   28 caught        18 caught, 1 proved  18, 19, 93, 106
dtu_setup   28 caught        20 caught            0, 29
==========  ===============  ===================  ==============================

Survivors 12 and 29 of the top hold a clock-gate enable term at 1, and 2
inverts slice 3's own last-word flag, which the top does not use. Survivor 22
inverts one term of slice 0's gate enable; no port behaviour has been found
that shows it, but this is not proved. Two more cases then answered the slice survivors 3 (a clear-depth bit of a
fresh tile bound) and 28 (the equality term of the bound compare) with equal
depths at the tile bounds and a clear depth with bit 26 set. The slice
survivors 18 (the resolve index on a bin-end push), 19 (one end-tag bit at
lookup), 93 (the issue space term) and 106 (the write-buffer allocate) and the
setup survivors 0 (a prefetch count bit) and 29 (one carry of the re-origin
adder) have no better test yet and stay open.

Later testbench cases (runs ``latency``, ``core_reset``, ``protocol``,
``tag_wrap`` and ``depth``) then caught four of these survivors: slice 19
(held results behind an end event, then an eight-plane primitive that needs
the exact retired level), slice 93 (results of a marked burst must arrive in
consecutive cycles), slice 106 (a full write buffer with the full position
moved through every entry) and setup 29 (twelve planes whose C' saturates
high). The table gives the scores of the last mutant runs.

==========  ===============  ===================  ==============================
Level       All (bar 26/30)  Control (bar 14/20)  Survivors
==========  ===============  ===================  ==============================
dtu_top     26 caught        20 caught            2, 12, 22, 29
dtu_slice   29 caught        20 caught            18
dtu_setup   29 caught        20 caught            0
==========  ===============  ===================  ==============================

Setup survivor 0 (the queue bypass never taken) delays every plane by one
cycle and no more, and no run's figure is bound tightly enough to see it.
Top 2, 12, 22 and 29 and slice 18 showed no change at any top port in any
cycle of the twelve runs, with hand-made copies of each mutation compared
against the design, but the tool's proof did not decide them within its time
limit, so they are not proved. Coverage reached 100% of lines and branches at
every level, with no exclusion.

3  Protocol models
------------------

``make model`` ran both Murphi models and seven variants that switch one rule
back to a failing form. Model 1 took 2,510,160 states in 171 s, its wide size
508,240 states in 34 s, and model 2 1,379,326 states in 84 s, each without an
error. Every variant showed its counterexample: the original end-event rule,
the unlimited merge, the coverage merge without the lane check, and in the
slice pipeline no compare-stage forward, no tile check, a read skipped on a
write-buffer hit and no stall on a full write buffer. The specification lists
what each model leaves out.
