.. ----------------------------------------------------------------------------
.. r02_first_placement.rst
.. Run record: first placement of the full RTL
.. ----------------------------------------------------------------------------

==============================================
R02: First Placement of the Full RTL
==============================================

1 Result
========

The first synthesis of the full RTL gave 17,635 cells (4,654 flip-flops) at
NUM_INSTRUMENTS = 64, about 37% of the plan's 47,000. Global placement with
timing repair at SS, scan flops, 77 clock gates, 5% derates, 10% on the SRAMs
and 37 ps of uncertainty met the clock group with +65.3 ps.

.. code-block:: text

   place: setup WNS 65.3 ps (clk group), TNS 0.0 ps
   u_ingress.in_data[91] -> u_ingress.a_keyed     30 stages, arrival 1,097 ps
   u_ingress.d_payload[80] -> u_formatter.hold_record[111]   +110.4 ps

2 Failure and fix
=================

The worst reported slack was +19.4 ps, on a clock-gating check. Synthesis had
folded the behavioural clock mux (``scan_mode ? scan_clk : clk``) into an OA222,
so the timer read the idle clock as an enable that gates the live one. Hold on
that check was -625 ps in func and -4,999 ps in shift. The clock mux wrapper now
instantiates an inverter and an AO22 of the kit. With that change the gating
checks were gone in both modes and placed WNS became +68.0 ps
(``u_walker.leaf_node[1]`` to ``u_allocator.g_pool[1].lowest_q[4]``).

.. table:: Before and after

   ====================  ==============  ==============
   Figure                Before          After
   ====================  ==============  ==============
   setup WNS, clk group  +65.3 ps        +68.0 ps
   clock mux gating      -625 ps hold    no check
   ====================  ==============  ==============

A trial global route showed 57 overflowing gcell edges, all with free tracks,
tightest in channel B. Hold was not judged in this run.
