.. ----------------------------------------------------------------------------
.. r01_floorplan.rst
.. Run record: first floorplan on the macro set
.. ----------------------------------------------------------------------------

==============================================
R01: First Floorplan on the Macro Set
==============================================

The first run placed the 24 macros and the pins by the column plan of the
specification, section 6, on a stand-in netlist that held the fixed ports and
the memory instances before the units existed. It reached global placement.

The macro columns, their orientations (pins facing the channels), the pin edges
and the 52% outline were confirmed in the picture of the run. The stand-in has
no logic, so its timing figure (+19.4 ps, a clock-gating check at the clock mux)
decided nothing and is not in the table. Nothing else failed. The run's netlist
was never committed.
