.. ==========================================================================
.. route.rst
.. First routed runs of the partition and the top
.. ==========================================================================

==================================================
Wismar-BSR First Routed Runs of Both Levels
==================================================

1. Runs
=======

The partition was taken from synthesis to GDS four times and the top once,
on the RTL of commit ``a657782`` with the flow scripts of the working tree
that the next commit records. Each run used 6 or 8 threads; the stages of
a run are the make targets ``gds-part``, ``views-part`` and ``gds-top``.
The sign-off runs are ``signoff run signoff/bsr_part.toml`` in full. The
runs in order:

========= ================================ ===================================
Run       Change                           Outcome
========= ================================ ===================================
P1        first route, RTL before the      detailed route stopped at 6 M4
          carry-save rewrite               spacing markers
P2        carry-save RTL, two rows between route clean; sign-off run 1
          stacked macros
P3        port buffers, taps before the    route clean; sign-off run 2
          grid, M5 at 2.7 um, hold margin
          20 ps at global route
ECO       hold repair on the routed P3     stopped: 549,791 router markers
P4        scan lead buffers, partition     see section 6
          straps about twice as wide
T1        top from the P3 views            see section 6
========= ================================ ===================================

2. Detailed route of P1
=======================

The router ended its 64 passes with 6 markers, all ``Metal Spacing`` on M4
between the ``read_data[0]`` pin of one transpose macro and the obstruction
of the macro below it in the same stack, for example::

   violation type: Metal Spacing
     srcs: inst:u_transpose.g_macro\[2\].u_buffer.u_macro
           net:u_transpose.g_macro\[3\].u_buffer.read_data\[0\]
     bbox = (45.0460, 127.1040) - (45.0700, 127.1520) on Layer M4

The macros of a stack abutted, and the pin lies 0.104 um above the
macro's south edge, so its access met the neighbour's obstruction. The
floorplan now leaves two rows (0.54 um) between stacked macros and between
the column reversal macro and the previous-column macro. P2 routed with no
marker.

3. Sign-off run 1 (P2)
======================

Setup, hold, equivalence, crossings, structure, the bench, coverage and the
layout checks passed. The checks that failed, as the tool gave them:

* ``routing/shorts``: 22 shorts, such as ``VDD to the obstruction of
  u_resample.u_previous.u_macro on M2 at 82.210 1.350 um``. The grid was
  built before the taps, so the follow-pin rails were drawn along the
  uncut rows and ended on the macros' edges. The taps, which cut the rows
  around the macros with a 2 um halo, now come first.
* ``lvs/gds/cells`` and 23 DRC rules (``LIG.LISD.S.9A`` 43,881 markers,
  ``M1.A.1`` 11,900 and others): 243,470 cells "not at their place in the
  GDS". The GDS merge log showed ``Macro not found in LEF file:
  INVx1_ASAP7_75t_R - creating dummy macro``: the layer map listed only the
  LVT cell abstracts, so every RVT and SLVT cell in a flipped row was placed
  a row off. The GDS rule now passes all three flavours' LEFs and fails on
  that message.
* ``electrical/port_buffers``: 7 ports met logic with no buffer. The repair
  stage now buffers every port.
* ``ir``: 1.50% on VDD and 1.36% on VSS, against the partition's 0.4%
  share, worst at the row reversal macro.

4. Sign-off run 2 (P3)
======================

Every check passed but two. The run's figures: setup slack +20.9 ps, hold
slack -0.6 ps, power 79.3 mW, 22,980 synthesized cells.

* ``slack``: hold at FF -0.6 ps in every mode, from ``scan_in[2]`` to
  ``u_ctrl.column[2]/SI``, 2 of 8,392 endpoints. The flow's own extraction
  gave -5.3 ps on the same paths; global route had shown +5.3 ps after its
  repair with a 20 ps margin. The scan inputs reach the first flop of each
  chain through the port buffer and one hold buffer.
* ``ir``: 0.71% on VDD and 0.66% on VSS. The largest currents in
  ``ir/VDD.current.csv`` were about 1 mA through single M5 to M6 vias at
  the left edges of the row reversal and previous-column macros, whose
  Liberty power under the virus run is 7.4 mW. Standard cells saw at most
  3.3 mV (0.48%), 1.3 mV at the 99.9th percentile.

5. ECO on the routed P3
=======================

A stage that read the routed database, extracted it, and repaired hold with
an 8 ps margin inserted 7 hold buffers. It then removed the wires of every
instance that was not in its PLACED state before the repair, which took in
the clock-tree buffers (1,226 nets). The router's first pass ended with
549,791 markers, and the run was stopped. The stage was taken out of the
flow; the scan inputs get two lead buffers at stitching instead (P4).

6. P4 and T1
============

Not yet recorded.
