..
   ============================================================================
   design_review.rst  -  review findings, fixes and covering tests
   ============================================================================

=========================
Lakebed-DTU Design Review
=========================

-----------
1  Findings
-----------

The architecture plan was reviewed before design work against the requirements
alone, by working concrete cases through it. A second reading of the changed
plan gave findings R2-1 to R2-6, writing the specification gave R2-7 and R2-8,
and the first testbench runs of the integrated design gave R2-9. Each of these
came with a case that fails, and the plan was changed for each one. Checking
the frozen RTL against the specification gave V-1, for which the RTL was
changed, and V-2, for which the specification was settled. The findings are listed
below with the test or run that covers each. Section numbers refer to the
Lakebed-DTU Specification.

+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| ID     | Failing case                             | Severity | Fix                                | Covered by                 |
+========+==========================================+==========+====================================+============================+
| DR-1   | An end of primitive was a single flag on | serious  | The plane word marks the last      | Protocol model 1.          |
|        | a queue entry. Two ends that rode on one |          | plane of its primitive. End events | Testbench case protocol (a |
|        | entry became one, a primitive with no    |          | carry the end tag, each slice      | primitive with quads in    |
|        | quad in the bin never ended, and a slice |          | keeps a retired-through tag and a  | one slice only and a       |
|        | could not tell how many entries a        |          | later tag replaces an earlier one. | primitive with none in the |
|        | primitive held. Cache credits leaked     |          | A primitive-end lane kind covers a | bin).                      |
|        | until setup stopped and every slice      |          | primitive with no quad in the bin  |                            |
|        | waited at plane lookup.                  |          | (section 4.2).                     |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-2   | The coverage merge kept only a queue of  | serious  | Each quad carries its lane number  | Protocol model 1 (variant  |
|        | slice numbers per lane. Quad a went on   |          | through the slice, and lane k      | no_lane_check shows it).   |
|        | lane 0 to slice 1, then quads b and c    |          | takes a slice's head result only   | Testbench case protocol    |
|        | went on lanes 0 and 1 to slice 0. With   |          | when it carries k (section 5).     | (one slice stalled while   |
|        |                                          |          |                                    | the lanes interleave).     |
|        | slice 1 stalled, slice 0 returned b      |          |                                    |                            |
|        | first and lane 1 took it, so both lanes  |          |                                    |                            |
|        | carried the wrong quad.                  |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-3   | The plane queue's SRAM pair is           | serious  | Planes that can go at once bypass  | Testbench case workload    |
|        | single-port with one address for both,   |          | the SRAMs, the head is prefetched  | (two-region primitives     |
|        | so the queue did one read or write per   |          | and the SRAMs keep only the        | back to back at the start  |
|        | cycle and delivered 0.5 planes per       |          | backlog. Both rates are specified  | of every bin), FIGURE      |
|        | cycle. Two-region primitives at the full |          | (section 7.4).                     | planes_per_cycle.          |
|        | input rate need 1.                       |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-4   | With fewer than 8 cache entries an       | serious  | At least 8 entries. Values below 8 | Elaboration check with     |
|        | eight-region primitive filled the cache, |          | and above 16 stop elaboration      | PLANE_CACHE_ENTRIES of 4,  |
|        | and its last plane waited for an entry   |          | (section 4.3). The cache stays at  | 7 and 17. Testbench case   |
|        | that only its own end event could free,  |          | 8 entries (section 1).             | protocol (eight-region     |
|        | behind quads that needed that plane.     |          |                                    | primitives back to back).  |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-5   | The first beat after idle was lost. The  | serious  | Port ingress registers on the      | Testbench case idle (a     |
|        | gate opened one edge after the beat had  |          | ungated clock. A partition's gate  | single primitive after     |
|        | been taken against a stale ready, or     |          | is on while any item for it is in  | idle, then a single quad   |
|        | ready waited for a gate that only a      |          | a top stage and until its          | into each idle slice).     |
|        | transfer could open. A single quad into  |          | registered busy is seen low with   |                            |
|        | an idle slice was lost or stuck.         |          | nothing pending (section 6.2).     |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-6   | Free-entry pulses from the slices        | serious  | Credits return as a level, the     | Protocol model 1.          |
|        | reached a gated setup partition and were |          | retired-through tag of each slice, | Testbench case resolve (a  |
|        | lost, so the next bin received no plane  |          | which a gated receiver cannot miss | bin with primitive-end     |
|        | and stopped.                             |          | (section 4.1).                     | beats only).               |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-7   | The configuration handshake used toggle  | serious  | Each domain's reset state reaches  | Testbench cases core_reset |
|        | parity. After an even number of writes a |          | the other, a whole-configuration   | (two apply writes, then a  |
|        | core reset alone sent nothing and the    |          | transfer follows a core reset, and | core reset in mid-traffic, |
|        | bins ran on defaults, an AHB reset alone |          | rast_ready and prim_ready stay low | and the reloaded           |
|        | left the core on old values for good,    |          | until it has been applied.         | configuration checked) and |
|        | and a primitive in the first cycle after |          | Configuration moves on an APPLY    | ahb_reset (an AHB reset    |
|        | a core reset used the default region     |          | write. R2-3 refines the AHB side   | alone in mid-traffic with  |
|        | table.                                   |          | (section 6.3).                     | a write in the first cycle |
|        |                                          |          |                                    | after it).                 |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-8   | A core reset in mid-handshake dropped    | serious  | During a core reset ack follows    | Testbench case sensor (a   |
|        | the sensor ack while req was high, and   |          | the synchronized req without       | core reset at each phase   |
|        | after the reset a req still high was     |          | capture, and capture is armed only | of the handshake).         |
|        | taken as a new reading of a code that    |          | after req has been seen low        |                            |
|        | was no longer held.                      |          | (section 6.3).                     |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-9   | A two-flop synchronizer on hresetn kept  | serious  | hresetn is used directly, since    | Testbench cases ahb_reset  |
|        | the AHB slave in reset for the first     |          | AHB-Lite releases it on hclk, and  | (a write in the first      |
|        | address phase, so a write was lost with  |          | ahb_hreadyout is high during       | cycle after hresetn) and   |
|        | OKAY. Ready outputs stayed high for up   |          | reset. The rst_n synchronizer      | core_reset (a beat offered |
|        | to three edges after rst_n fell.         |          | asserts at once and gates every    | in the cycle rst_n falls). |
|        |                                          |          | core port's ready and valid        |                            |
|        |                                          |          | (section 6.3).                     |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-10  | A 20 um crossbar strip between setup and | serious  | Setup is inset 10 um from the west | Floorplan check script in  |
|        | the middle slices exceeded the 12 um     |          | edge, the channel to the slices is | CI (channel widths,        |
|        | channel limit, and with setup flush      |          | at most 12 um and the crossbar is  | keep-outs, pin sides).     |
|        | against the west edge the primitive port |          | north of setup (section 9).        |                            |
|        | registers and the clk entry had no room. |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-11  | With slice {qy[0], qx[0]} and bank       | serious  | Slice {qy[0]^qx[1], qx[0]^qy[1]},  | Testbench case workload    |
|        | qx[1], the boundary quads of a vertical  |          | the merged boundary word written   | (vertical and horizontal   |
|        | seam fell on two slices and one bank     |          | once and the budget counted in     | seams), per-slice and      |
|        | each. Those slices saw 20% boundary      |          | bank operations. The bank function | per-bank figures.          |
|        | quads and one bank about 1.12 operations |          | was later replaced by R2-6         |                            |
|        | per cycle, and the bin ran near 2.86     |          | (sections 2 and 7.3).              |                            |
|        | quads per cycle.                         |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| DR-12  | The latency table left out the register  | minor    | The latency shares count one top   | Testbench case latency     |
|        | on the result path of the far slices. A  |          | register stage on each side of a   | (single quads into each    |
|        | boundary quad to a far slice takes 15 of |          | far slice (section 7.5).           | slice, plain and boundary) |
|        | the 16 cycles.                           |          |                                    | and its latency assertion. |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-1   | Sixteen primitive-end beats of           | serious  | An end event waits at plane lookup | Protocol model 1 (variant  |
|        | eight-region primitives with no quad in  |          | until its end-tag plane is         | original_end_rule shows    |
|        | the bin, far ahead of their planes,      |          | resident, so the retired tag never | it). Testbench case        |
|        | moved every slice's retired tag by 128,  |          | passes the newest resident plane   | tag_wrap (end beats far    |
|        | back to the same value modulo 128.       |          | and every compared tag stays below | ahead of their planes,     |
|        | Planes still to come then looked older   |          | the half range of the 128 tags     | tags wrapping twice).      |
|        |                                          |          | (sections 4.1 and 4.2).            |                            |
|        | or newer than they were, and setup       |          |                                    |                            |
|        | stopped with eight entries counted as    |          |                                    |                            |
|        | occupied.                                |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-2   | Planes queued ahead for the next bin     | serious  | A bin-end primitive kind. After it | Testbench cases resolve    |
|        | were converted with the old region       |          | the primitive port takes nothing   | (quads and planes of the   |
|        | table, because the primitive port had no |          | until the bin has been resolved    | next bin queued during a   |
|        | bin boundary.                            |          | and any pending configuration      | resolve) and registers     |
|        |                                          |          | applied (section 4.5).             | (apply written twice while |
|        |                                          |          |                                    | a bin is open).            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-3   | An AHB reset alone would have sent the   | serious  | An AHB reset alone only            | Testbench case ahb_reset   |
|        | default configuration to a running core, |          | re-synchronizes the handshake. The | (the core keeps its        |
|        | because a whole transfer was to start    |          | core loads a configuration only    | configuration after an AHB |
|        | when either side left reset while the    |          | after an APPLY write or after its  | reset alone).              |
|        | core was also to keep its configuration. |          | own reset (section 6.3).           |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-4   | Independent lane handshakes let the end  | serious  | All four rast_ready bits carry one | Testbench cases            |
|        | of a primitive overtake its earlier      |          | value, the valid lanes transfer    | backpressure and protocol, |
|        | quads. With rast_ready at 4'b1110, lane  |          | together as one beat and lane 0 is | and an assertion that the  |
|        | 3's last quad was taken before lane 0's  |          | the oldest.                        | rast_ready bits are equal. |
|        | quad.                                    |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-5   | Back-to-back planes were lost when the   | serious  | The slice gates open when a        | Testbench case idle (a     |
|        | slices woke from idle, because setup     |          | primitive enters the top and stay  | two-region primitive after |
|        | cannot be stalled and the broadcast      |          | open while setup is busy or a      | idle with its quads right  |
|        | stage holds one plane.                   |          | plane is in the broadcast stage    | behind its planes).        |
|        |                                          |          | (section 6.2).                     |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-6   | With bank qx[1]^qy[1] each slice used    | serious  | Bank qx[1]^qy[1]^qx[2]^qy[2],      | Testbench case workload    |
|        | one bank along a row, a column or a      |          | still one-to-one, with banks       | (row runs of 16 quads) and |
|        | straight seam (slice 0, row 0: qx = 0,   |          | alternating along rows and columns | its per-bank figures.      |
|        | 4, ..., 60 all in bank 0). At 0.8 quads  |          | (sections 2.2 and 2.3).            |                            |
|        | per cycle that bank was asked for 1.6    |          |                                    |                            |
|        | operations per cycle.                    |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-7   | Merging end events could make one entry  | serious  | An end event rides on a waiting    | Protocol model 1 (variant  |
|        | wait for more planes than the cache      |          | entry only when                    | unlimited_merge shows the  |
|        | holds, because a merged end tag ran past |          | (end_tag - base) mod 128 <=        | deadlock, and the limited  |
|        | the cache window. With eight entries, a  |          | PLANE_CACHE_ENTRIES, where base is | rule passes). Testbench    |
|        | quad of one primitive at the queue tail  |          | the end tag of the newest event    | cases tag_wrap (a held     |
|        | collected the end events of eight        |          | that can no longer be merged.      | quad with end beats        |
|        | following one-plane primitives with no   |          | Otherwise it takes its own slot    | merging behind it) and     |
|        | quad in that slice, then waited for a    |          | (section 4.4).                     | protocol.                  |
|        | ninth plane that setup could not send    |          |                                    |                            |
|        | until the same entry retired. Every      |          |                                    |                            |
|        | slice hung and setup stopped.            |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-8   | A fast clear set the tile bounds to the  | serious  | The bounds of a tile that has not  | Testbench case depth       |
|        | old clear depth, and a configuration     |          | been written since its last fast   | (second bin with clear     |
|        | applied at the bin boundary then changed |          | clear are the clear depth in       | depth 0, where only the    |
|        | the clear depth. With the old value      |          | force, so a new clear depth takes  | greater functions pass on  |
|        | 0xFFFF_FFFF, the new value 0 and         |          | effect in the bounds at once       | cleared quads).            |
|        | function less, a new depth of 5 was      |          | (section 3.5).                     |                            |
|        | trivially accepted although 5 < 0 fails. |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| R2-9   | An end event of the next bin rode on a   | serious  | An end event never rides on a bin  | Testbench case protocol (a |
|        | bin-end entry. The bin end then waited   |          | end, neither on the queue tail nor | bin end on lane 0 with a   |
|        | at plane lookup for a plane of the next  |          | in its own beat, and the top never | last quad of the next bin  |
|        | bin, which setup could not send because  |          | sets retire on a bin end (section  | for another slice on lane  |
|        | the primitive port stays closed until    |          | 4.4).                              | 1).                        |
|        | the bin resolves. The bin deadlocked.    |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| V-1    | hresetn fell 0.3 ns after the falling    | serious  | hresetn forces ahb_hresp to OKAY,  | Bench case bus_reset (make |
|        | edge of hclk in the first cycle of an    |          | as it forces ahb_hreadyout high    | bench-cases), which failed |
|        | ERROR response to an unmapped offset.    |          | (Interface, section 3.5).          | 4 of 4 resets before the   |
|        | ahb_hreadyout rose at once, but          |          |                                    | fix. The bench's reset     |
|        | ahb_hresp stayed 1 until the first edge  |          |                                    | rule in every run, shown   |
|        | with hresetn low, which sampled          |          |                                    | to fail by make test-bench.|
|        | HREADYOUT high with ERROR: a one-cycle   |          |                                    |                            |
|        | ERROR. In the second cycle of the        |          |                                    |                            |
|        | response that edge also sampled ERROR.   |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+
| V-2    | Section 7.5 gave 15 cycles of unloaded   | minor    | The specification lists the        | Testbench case latency:    |
|        | latency for plain and boundary quads     |          | latency for each slice and quad    | exact latency per quad,    |
|        | alike in slices 0 and 3. The latency run |          | kind (section 7.5). The RTL is     | and the worst of each      |
|        | measures 14 for a plain quad and 15 for  |          | unchanged.                         | slice and kind against the |
|        | a boundary quad there, and 13 and 14 in  |          |                                    | table.                     |
|        | slices 1 and 2 as they wake.             |          |                                    |                            |
+--------+------------------------------------------+----------+------------------------------------+----------------------------+

------------------------------
2  Slice Pipeline Model Cases
------------------------------

Protocol model 2 steps the slice pipeline cycle by cycle (Specification,
section 11.2). Each of its variants switches one rule off, and the
counterexample it gives confirms that rule. The four counterexamples are
listed below.

+------+---------------------------+--------------------------------------------+--------------------------------------+
| ID   | Variant                   | Failing case                               | Design rule confirmed                |
+======+===========================+============================================+======================================+
| M1   | no_compare_forward        | Quads A and B go back to back to one       | The compare stage forwards its word  |
|      |                           | cleared word. B takes its data in the      | to the access just behind it, and    |
|      |                           | cycle before A's write enters the buffer,  | that access reads no other source    |
|      |                           | finds the clear value and passes a sample  | (section 5.1).                       |
|      |                           | that A has already written.                |                                      |
+------+---------------------------+--------------------------------------------+--------------------------------------+
| M2   | no_tile_check             | Two full-mask quads at equal depth go back | A shortcut is taken only when no     |
|      |                           | to back to one quad after a clear. B sees  | access to the same tile is in the    |
|      |                           | the bounds before A updates them and is    | issue, compare or bound-update stage |
|      |                           | trivially accepted, although with less     | (section 3.5).                       |
|      |                           | only A passes.                             |                                      |
+------+---------------------------+--------------------------------------------+--------------------------------------+
| M3   | no_read_on_buffer_hit     | A write waits in the buffer, and a later   | A word found in a write buffer is    |
|      |                           | access to the word skips its SRAM read.    | still read from the SRAM (section    |
|      |                           | The buffer drains in that cycle, and the   | 5.1).                                |
|      |                           | access finds no data source.               |                                      |
+------+---------------------------+--------------------------------------------+--------------------------------------+
| M4   | no_full_buffer_stall      | Writes to two words of one bank in         | A write buffer never overflows. The  |
|      |                           | consecutive cycles, then a read on that    | slice reserves buffer space at issue |
|      |                           | bank that keeps the bank from draining,    | for every write in flight (section   |
|      |                           | overflow a buffer of one entry.            | 5.1).                                |
+------+---------------------------+--------------------------------------------+--------------------------------------+

-------------------------
3  Checks Without a Fault
-------------------------

The same readings recomputed the items below and found no fault.

==================================================================================  ====================================
Check                                                                               Where derived
==================================================================================  ====================================
Plane tags cannot alias at 128 with at most 16 planes resident                      Specification, section 4.1
The 24 scan chains add up                                                           Specification, section 6.4
The coverage merge cannot deadlock once results carry lane numbers                  Specification, section 5
Re-origin gives the correct depth at every sample                                   Specification, section 3.2
Every quad has exactly one slice, bank and word                                     Specification, section 2.3
The lane and coverage words fit 48 and 24 bits                                      Interface, section 4
The compare, select and forward loop leaves about 600 ps of logic at SS (estimate)  Specification, section 8.3
Top routes fit the 40% budget with the register stages (open at the present die)    Specification, section 8.1
Slice and setup outlines hold their cells at 52% and 54%                            Specification, section 9.2
Aspect ratio within 2.0 to 2.3 and pin counts per edge                              Specification, sections 9 and 9.3
The IR split adds up to 2.5%                                                        Specification, section 10
Idle leakage with 32% SLVT is small against full-load power                         to be measured by the idle power run
==================================================================================  ====================================

Section references of the form "Specification" and "Interface" refer to the
Lakebed-DTU Specification and the Lakebed-DTU Interface.

