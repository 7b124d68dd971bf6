.. ----------------------------------------------------------------------------
.. r07_feed_lattice.rst
.. Run record: M7 straps on the 40 um feed lattice
.. ----------------------------------------------------------------------------

==============================================
R07: Feed Points on the 40 um Lattice
==============================================

The specification and the integration notes give M7 feed points on a 40 um
pitch. With M7 straps on a 5.4 um pitch, which does not divide 40 um, the feed
point generator moved each lattice point onto the nearest strap of its net, so
the points of a row stood 37.8 and 43.2 um apart. The M7 pitch is now 5.0 um at
the same 0.544 um width, the widest the technology allows. Eight pitches make
40 um, so every lattice point lies on the middle of a strap, and the generator
now fails instead of moving a point that misses one. M6 keeps 0.544 um in
5.4 um, since its straps carry no feed point. The M6 to M7 vias keep the cut
pitch of 78 nm that the deck needs.

The layout was rebuilt from the grid stage with an unchanged floorplan and
timed, extracted and judged for drop by the sign-off command (groups grid,
slack, power, routing and ir, all passing).

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD  2.6059 % (at most 3), 18.2 mV at g_rec[8].u_rec_mem.u_macro (223.442, 157.008)
   drop/VSS  2.3281 % (at most 3), 16.3 mV at g_rec[4].u_rec_mem.u_macro (166.094, 156.624)

.. table:: Before (run R06) and after

   =======================================  ===================  ===================
   Figure                                   R06, M7 at 5.4 um    R07, M7 at 5.0 um
   =======================================  ===================  ===================
   feed point spacing along a row (um)      37.8 and 43.2        40.0
   feed points for each rail                35                   35
   M7 straps, share of the layer a net      10.1%                10.9%
   M6 straps, share of the layer a net      10.1%                10.1%
   M6 tracks and demand at global route     860,380 / 185,042    860,383 / 184,914
   M7 tracks and demand at global route     851,799 / 88,187     829,242 / 83,872
   overflowing edges at global route        0                    0
   drop estimate at placement, worst        10.8 mV              10.9 mV
   sign-off drop, VDD                       2.56%                2.61%
   sign-off drop, VSS                       2.40%                2.33%
   sign-off setup slack, func SS            +51.5 ps             +54.2 ps
   sign-off hold slack, FF                  +15.1 ps             +14.6 ps
   =======================================  ===================  ===================

The worst drop stays at the same two record SRAMs, whose power comes from the
specification's estimate. VDD lost 0.05 points: the nearest VDD points east of
its worst SRAM moved from 20.0 to 22.2 um away. VSS gained 0.07 points. The
denser M7 straps took 2.6% of the M7 tracks, which global routing absorbed
without overflow.
