Timing ECO on the hand-off layout
=================================

``make eco`` repairs the final database in place of a new layout run. It extracts the routed
layout as the sign-off does, times the three modes at the slow and fast corners, repairs
setup, hold, slew, capacitance and fanout by sizing and buffering alone, legalizes and routes
the changed cells again, and writes a new database, DEF, netlist, SPEF and GDS into
``build/flow/eco``. We tried the stage on tightened constraints first (``make eco-tight``), and
then ran it with the committed ones. Both runs started from the hand-off layout built at
commit ``ad38cb0`` and used 4 threads.

Trial constraints
-----------------

``tests/cases/eco_tight/func.sdc`` reads the functional constraints and changes two values: the
ready of the release stream gets 5.7 ns of input delay in place of 4.2 ns, and the hold
uncertainty of ``clk`` rises from 0.05 to 0.14 ns. Shift and capture keep their own files. We
ran the sign-off's slack check from a copy of the configuration, kept outside the project, whose
functional mode reads the trial file. On the hand-off layout it failed as expected::

    fail setup/func/slow_1p08V_125C: -0.19157 ns (at least 0), rel_tready to u_release.skid_data[28]$_DFFE_PN0P_/D; 12 of 18092 endpoints miss, by 1.002 ns in all
    fail hold/func/fast_1p32V_m40C: -0.018043 ns (at least 0), g_channel[1].u_syndrome.result_head[39]$_DFFE_PN0P_/Q to u_solver.g_context[0].rows[3][47]$_DFF_PN0_/SCD; 23 of 18087 endpoints miss, by 0.123 ns in all

We first tried a shorter core period. Its worst ends are the enables of the syndrome units'
clock gates, which start at the channel ports and meet the early clock of the gates (about
1.0 ns against 2.4 ns at the registers). Sizing and buffering gained only 0.09 ns there, so at
6.92 ns three ends stayed 0.11 ns short. The late release ready fails by the same amount on
paths that the stage can mend.

Result
------

The setup misses sit behind the fan-out of ``rel_tready`` into the release skid and output
registers, which runs through ``nand2_1`` and ``inv_1`` cells. Setup repair sized up eight of
them (two ``nand2``, an ``or2``, four inverters and a buffer), and hold repair put 156
``buf_1`` and one ``buf_2`` on scan data inputs. The stage's own slack, from one session for
each mode and corner:

.. list-table:: Worst slack in ns (failing ends), trial constraints
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - -0.191 (12)
     - +0.058
     - +0.181
     - +0.181
   * - func
     - fast
     - +1.351
     - +1.449
     - -0.018 (23)
     - +0.010
   * - shift
     - slow
     - +7.100
     - +7.100
     - +0.271
     - +0.271
   * - shift
     - fast
     - +7.869
     - +7.869
     - +0.072
     - +0.086
   * - capture
     - slow
     - +7.100
     - +7.100
     - +0.271
     - +0.271
   * - capture
     - fast
     - +7.869
     - +7.869
     - +0.072
     - +0.086

No pin broke a slew, capacitance or fanout limit before or after. The sign-off's slack check
on the new layout then passed (``PASS slack 51 of 51 items passed, 212 s``) with setup
+0.0574 ns and hold +0.0105 ns, within a picosecond of the table.

The repair timed the six scenes together, with the changed nets on estimates. Its worst slack
after the repair (setup +0.057 ns, hold +0.010 ns in func and +0.086 ns in shift and capture)
came within 1 ps of the extraction after routing, which is why the script keeps only 0.05 ns
of setup and 0.01 ns of hold margin.

Legalization moved no cell, since the repair had put the new buffers into the gaps of the
removed fill. 333 nets were routed again. The first pass of the router left 30 violations
(26 shorts and 4 spacing faults on Metal2), the second none, and the antenna check found no
violation. Wire grew by 780 um and vias by 571, and standard-cell area from 903,843 to
905,003 um2 (fill left out).

The stage's logic check passed: every new cell is a buffer, every resized cell keeps its
function, and every input of an old cell is driven from its old source. The equivalence check
proved the new netlist equal to the RTL in 27 s, with ``scan_en`` at 0, and the scan shift simulation
passed on all eight chains of the new netlist.

Two more runs gave the same database, DEF, netlist, SPEF, change list and timing, byte for
byte. The GDS differs only in the date stamps of its records, and KLayout finds the layouts
identical. The three runs took 1 min 46 s, 2 min 3 s and 1 min 52 s. Each extraction took
16 s, each timing session 2 to 3 s, the repair, legalization and route 23 s, and the final
report and GDS merge 14 s.

Hand-off constraints
--------------------

With the committed constraints the stage changed nothing. Every mode met setup and hold at
both corners (worst setup +1.213 ns in func at the slow corner, worst hold +0.072 ns at the
fast corner). The new DEF, netlist and SPEF are byte for byte those of ``build/flow/final``,
and KLayout finds the two GDS files identical. Two runs took 2 min 2 s and 1 min 59 s.

Checks seen to fail
-------------------

The logic check stopped the stage (``FLW-0951``, two places) when a copy of the script
swapped a ``nand2_1`` for a ``nor2_1`` and put a lone inverter ahead of an ``and2_1``. The
report stopped the stage when it was given the trial's timing before the repair as the timing
after it. The router's report of a layout with three cells shifted by two sites held 55
``violation type`` markers, which is the form that the stage counts.

Not checked
-----------

The KLayout DRC and LVS of the new GDS were not run, nor the sign-off's electrical, routing
and antenna groups on it. The stage times the slow and fast corners only, and the sign-off
also the typical one. Both runs used 4 threads, and the committed default of 8 was not run.
