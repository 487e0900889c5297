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

4  Surviving mutants and the clock gates
----------------------------------------

The ``latency`` run now requires the exact unloaded latency of each
single-quad probe (13 cycles for a near slice waking up, 14 for a far slice,
one more for a boundary quad) and sends, for every slice, an eight-region
primitive with the quad of its eighth plane once a cycle early and once just
in time. Setup survivor 0, which delays every plane by one cycle, now fails
it.

.. code-block:: text

   lane 0 result 46 (quad 0, 20): latency 16 cycles, expected exactly 15

Slice survivor 18 and top survivor 2 were proved equivalent with Yosys
(``sat -tempinduct`` and ``sat -seq 1``) outside the sign-off command, whose
own count still lists them. In the resolve state machine the index is 0 in
every state but READ, so the missing clear on a bin-end push changes nothing;
the top's last flag is used only at the all-ones position, which slice 0
owns, so slice 3's flag reaches no port.

Top survivors 12, 22 and 29 change only the gated clocks. A bench check of
the gated clocks caught all three, but the sign-off's ``design`` check fails a
bench that reaches inside the design, so the check became a project
simulation of its own. ``make gate-idle`` binds a monitor into the bench that
counts the edges of the seven gated clocks once the bench has drained and
stayed quiet for 16 cycles, in the idle window and at the end of every run.
All 12 runs were quiet. ``make test-gate-idle`` applies the three mutations
to copies of the RTL: 12 and 29 keep the merge clock running and 22 the slice
0 clock, in all 12 runs. The one-cycle stop of 22 right after activity is not
seen. The table gives the scores of the sign-off command's mutant runs after
these changes.

==========  ===============  ===================  ==============================
Level       All (bar 26/30)  Control (bar 14/20)  Survivors
==========  ===============  ===================  ==============================
dtu_top     26 caught        20 caught            2 (proved), 12, 22, 29 (gate-idle)
dtu_slice   29 caught        20 caught            18 (proved)
dtu_setup   30 caught        20 caught            none
==========  ===============  ===================  ==============================

Coverage stayed at 100% of lines and branches at every level.

5  Proofs of the timing exceptions
----------------------------------

``make formal`` proves three exceptions that lie inside one clock, each with
SymbiYosys (abc pdr for the proof, and covers that show the assumptions leave
the protocol room to work). All six runs passed in about 22 s.

- Sensor handshake: a code is captured only at the edge that raises ack, from
  a code held since before req rose; ack changes only while the sensor waits
  for that change; each request is captured once. This stands behind the
  hold false paths through the sensor's pins. The proof assumes req low for
  the first three clk edges after power-up, and the hold of the loop from the
  ack register through the sensor back to the capture register is not checked.
- Bus reset: after any hclk edge with hresetn low the slave is ready, OKAY and
  reads 0, so a release never moves ``ahb_hreadyout``, and the value at the
  asserting edge cannot change the slave after the reset. This stands behind
  the unbounded path from hresetn to ``ahb_hreadyout``. A bounded check found
  that ``ahb_hresp`` can still read ERROR at the first reset edge, where the
  Interface, section 3.5, says OKAY.
- Scan enable: the flow mode's six-cycle multicycle on scan_en is exact only
  for a tester that stops clk for five edges after each change. The
  specification states no such rule, so this exception stays open.

``make test-formal`` changes one line of a copy of the RTL (or of the tester
rule) for each of five bad inputs, and each gave its counterexample.

6  Resolve egress queue
-----------------------

The top's sign-off timing failed on ``rsv_ready``, whose 500 ps of external
delay fed the load enables of both data registers of the resolve egress
stage. The stage became a two-entry queue (``dtu_top_egress``) whose read
pointer selects ``rsv_data`` and ``rsv_last``, so ``rsv_ready`` now reaches
the read pointer and the ``occupied`` and ``full`` flags only. A SymbiYosys
miter of the queue against ``dtu_top_stage`` proved ``in_ready``,
``out_valid`` and, while valid, ``out_data`` equal in every cycle after reset,
and the same miter failed with the select inverted.

The ``resolve`` run gained four bins whose 2,048 words all differ, streamed
with ``rsv_ready`` low in the first cycle of a bin's first and last words,
toggling every cycle, low for 200 cycles in every 224, and low for the first
six cycles of the first and last words. The bench now fails a stalled word
that drops ``rsv_valid`` or changes, and a bin streamed under a steady
``rsv_ready`` that takes more than 2,063 cycles (2,048 words and one idle
cycle from the slices at every second row). The old stage passed the new
bench, and both designs gave the same cycle count in each of the twelve runs.

==========================  ===================  ===================
Figure                      Stage (before)       Queue (after)
==========================  ===================  ===================
Bench runs passed           12 of 12             12 of 12
Cycles, run ``resolve``     15,036               44,636 (new bins)
Lines covered               1,265 of 1,265       1,280 of 1,280
Branches covered            462 of 462           466 of 466
Mutants, all (bar 26/30)    27 caught            27 caught
Mutants, control (bar 14)   20 caught            20 caught
Survivors                   12, 22, 29           12, 22, 29
==========================  ===================  ===================

The figures before are from the top's sign-off run of the third pass. The
three survivors are the clock-gate mutations of section 4, which ``make
test-gate-idle`` still catches, and ``make gate-idle`` passed all 12 runs.
Hand-made mutations of the queue, applied to copies of the RTL, failed the
bench: a stuck write pointer and a select from the write side failed only the
new stalled-word check, and a queue that takes a word only when empty failed
only the new rate check.

7  Clear Depth, Bin-End Order and Rasterizer Lead
-------------------------------------------------

Release 1.0 broke three rules of the Lakebed-DTU Interface on legal input:
an empty bin resolved across a change of the clear depth (sections 8.1 and
10), a bin-end coverage result was taken while a result of its bin was still
offered on another lane (section 3.3), and a rasterizer 129 bins ahead of
the primitive stream closed the primitive port for good (section 3.2). The
repairs of commit d8df353 are described in the Lakebed-DTU Specification,
sections 4.5 and 5. The bench gained a bin-end order monitor and a check
that every untouched word of a bin carries one clear depth, and six cases
of ``make bench-cases``, which ran on the RTL before and after the repairs:

==========================  ==========================================  ==================
Case                        RTL of release 1.0                          d8df353
==========================  ==========================================  ==================
``clear_empty_bins``        FAIL, bin 1 word 0 0xffffffff               PASS, 6,856 cycles
``clear_late_bin_end``      FAIL, bin 3 changes depth at word 801       PASS, 24,157
``bin_end_order``           FAIL, bin end taken with 1 result owed      PASS, 2,491
``bin_end_random``          FAIL, same, all 6 bins                      PASS, 13,184
``rast_far_ahead``          FAIL, stall watchdog, prim_ready low        PASS, 295,929
``rast_far_ahead_128``      PASS                                        PASS, 291,766
sign-off ``backpressure``   FAIL on the new monitor                     PASS
==========================  ==========================================  ==================

On d8df353 the sign-off bench passes 16 of 16 with the same figures (3.5392
quads per cycle, unloaded latency 15 cycles). Coverage stays at 100% of
lines (1,320) and branches (482), and the top's mutants are caught 27 of 30
with the same survivors 12, 22 and 29, which ``make test-gate-idle``
catches. The far-ahead cases and ``clear_late_bin_end`` wait fixed numbers
of cycles that assume about 2,064 cycles to resolve an empty bin; they do
not check that premise.
