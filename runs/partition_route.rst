..
   ============================================================================
   partition_route.rst  -  routing, ECO and sign-off of the partitions
   ============================================================================

=================================
Partition Routing and Sign-off
=================================

Both partitions were taken from their placed databases to GDS with
``make dtu_setup-gds dtu_setup-views`` and the same for the slice, through the
stages of ``mk/route.mk``: clock tree and global route with SS and FF loaded
together, detailed route, ECO on extracted parasitics, fill and decap,
extraction, GDS and the views at SS, TT and FF. Timing in the stage reports is
the flow mode of the SDC at SS, TT and FF with OpenRCX parasitics after
detailed routing. Setup ran on 4 and 5 threads, the slice on 8 and then 11.

1  Hold at FF
-------------

The first clock-tree run loaded SS alone and left the SRAM write-data pins
18 to 20 ps short of hold at FF. With SS and FF loaded in one session the
repair reached both corners at a margin of 10 ps.

.. code-block:: text

   dtu_setup cts  [INFO RSZ-0046] Found 668 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 1520 hold buffers.
   dtu_slice cts  [INFO RSZ-0046] Found 697 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 1190 hold buffers.

2  Rail stacks at the edge pins
-------------------------------

The first detailed route of the setup partition stalled at 44 faults, all on
M4 at the west edge, between input pins and the supply.

.. code-block:: text

   violation type: Short          srcs: net:prim_data[58] net:VDD
   bbox = (0.4250, 20.2560) - (0.4400, 20.2620) on Layer M4
   [INFO DRT-0199]   Number of violations = 44.   (unchanged over four passes)

The first M5 strap lies 0.43 um inside the edge, and the stacks from the M2
rails up to it put M3 and M4 pads against the 0.4 um M4 pins. The stacks
within 0.6 um along a signal pin and 0.1 um across it are now removed before
routing (``scripts/grid_vias.tcl``), and their rails stay joined at the next
strap. The second route ended with no violation after 28 minutes.

3  Setup partition, first sign-off run
--------------------------------------

The first whole sign-off run of ``dtu_setup`` failed on three counts, each
traced to the flow.

* ``grid``: 1,488 VDD and 1,567 VSS pins cut off. The pin windows had also
  taken the M6 supply pins, so every stack under an M6 strap was removed and
  two rails in ten of each supply floated. Supply pins are now skipped, and
  the ECO stage puts back every missing stack outside the pin windows (599 in
  setup).
* ``routing``: 7,363 Min_Area faults on M2 and more on M3 to M5. Extraction
  drops the router's patches, and the ECO stage had extracted before writing
  its database. Extraction now runs in a session of its own
  (``scripts/extract.tcl``) and the ECO reads its SPEF.
* ``grid`` again after that fix: 139 VDD and 181 VSS M3 pads left where a
  stack had been removed. The finish stage removes pads with no via (320).

The setup partition's routed database is from the first detailed route, with
the stacks that the ECO put back. The committed ``scripts/detail_route.tcl``
skips the supply pins from the start, so a rebuild removes only the 387 or so
stacks beside signal pins and the ECO adds none.

4  Depth slice
--------------

After the first detailed route (46 minutes on 8 threads, no violation) the
slice missed by 5.1 ps of setup and 2.6 ps of hold on extracted parasitics.
Its ECO put back 1,510 stacks, repaired the 18 setup and one hold endpoint,
and then stopped in the router:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank_scheduler.g_bank\[1\].u_buffer.entry_data\[4\]\[9\]$_DFFE_PP_/SE
                    does not have access point

Pins that were routed with the stacks absent had lost every access point
under the new pads. The slice was therefore routed again from global route
with the corrected pin windows, so the stacks stay in place from the start
(38 minutes on 11 threads, no violation).

5  Results
----------

The table compares the stage reports of each partition (flow mode, SS unless
marked) and the sign-off runs (func mode).

==================================  ==============  ==============
Figure                              dtu_setup       dtu_slice
==================================  ==============  ==============
Clock tree: setup WNS               +5.7 ps         -9.0 ps
Clock tree: hold WNS at FF          +8.3 ps         +9.1 ps
Global route: setup WNS             +7.7 ps         -11.4 ps
Global route: overflow              0               0
Detailed route: violations          0               0
Detailed route: run time            28 min          38 min
Extracted, before ECO: setup WNS    +2.1 ps         -9.9 ps
Extracted, before ECO: hold at FF   +5.7 ps         -3.7 ps
ECO                                 599 stacks      3 stacks, 18
                                                    setup and 1 hold
                                                    endpoints
Final stage report: setup WNS       +2.1 ps         -0.7 ps
Sign-off: setup WNS SS, TT, FF      +2.0, +84.1,    -1.1, +63.6,
                                    +128.6 ps       +93.5 ps
Sign-off: hold WNS SS, TT, FF       +26.7, +14.5,   +14.4, +12.5,
                                    +5.4 ps         +4.9 ps
Sign-off: DRC, LVS                  0, pass         0, pass
Sign-off: IR drop                   0.33% (2.3 mV)  0.50% (3.5 mV)
Sign-off: power                     6.56 mW         30.34 mW
Sign-off: clock skew, latency       23.8, 193.8 ps  23.0, 242.6 ps
Sign-off: utilization               63.3%           62.7%
Sign-off verdict                    PASS            FAIL on slack
==================================  ==============  ==============

The slice's one miss is the input ``quad_valid`` to the ``busy`` register
(-1.1 ps at SS in func mode): the input arrives at 70% of the period, three
AND5 gates follow, and the register is clocked about 40 ps before the mean
arrival. Section 6 gives the ECO that moved that register's clock.

6  Slice ECO for the busy register
---------------------------------

The slice's ECO was run twice more from its routed database. With a setup
margin of 10 ps and sizing and pin swaps only (buffering had stopped on a net
whose global route reached one of its two pins, RSZ-0074), the repair again
ended at +4.3 ps on estimates for ``busy`` and the rerouted slice read -0.8
ps. The AND5 chain cannot be sped further by sizing, while ``busy``'s path to
its port kept +11.6 ps, so the ECO now moves the register to a clock leaf
within 25 um that is 6.5 ps later (``scripts/dtu_slice_eco.tcl``). Setup then
read +3.3 ps in the flow mode, but sign-off found the register's scan input
2.8 ps short of hold at FF, where the ECO's estimate had read +4.1 ps. The
last ECO repairs hold to a margin of 10 ps (85 hold buffers), and the
slice's sign-off run then passed every check (SIGNOFF PASS, recorded). The
table gives its figures against the earlier run.

==================================  ==============  ==============
Figure (sign-off, func mode)        First ECO       Last ECO
==================================  ==============  ==============
Setup WNS SS, TT, FF                -1.1, +63.6,    +2.0, +55.8,
                                    +93.5 ps        +86.4 ps
Hold WNS SS, TT, FF                 +14.4, +12.5,   +13.0, +10.0,
                                    +4.9 ps         +4.6 ps
DRC, router violations, LVS         0, 0, pass      0, 0, pass
IR drop, power                      0.50%, 30.3 mW  0.50%, 30.3 mW
Clock skew, latency                 23.0, 242.6 ps  23.0, 242.6 ps
Verdict                             FAIL on slack   PASS
==================================  ==============  ==============

The scan shift simulation passed all four chains of the last netlist (1,842
shift cycles).

.. code-block:: text

   slice eco: busy moved from 257.8 ps to leaf clknet_leaf_207_clk, 6.5 ps later
       final |  0 | 14 | 0 | 0 | 9 | +0.0% |  9.201 | -2052.7 | 0.0 | 1 | busy$_SDFF_PN0_/D
       final |  0 | 85 | 0 | +0.1% | 10.015 | 0.000 | u_resolve.store[0][99]$_DFFE_PP_/SI

7  Not checked
--------------

Shift-mode figures are in ``runs/signoff.csv``. The slice's last ECO stopped
after it had written its database, on a check that followed (an invalid
command name in the routed check), so that database was finished as written.
