# ------------------------------------------------------------------------------
# timing_one_by_one.tcl
# Router sessions that time a gate's inputs one by one, as sign-off does
# ------------------------------------------------------------------------------
# laypnr times the inputs of a gate that carry one signal (such as A2 and A3 of
# an AO32 on one net) as switching together: on the grade's upd_valid path that
# reads 59 ps for the AO32 where its Liberty arcs give 82 to 92 ps at SS. The
# open timer and sign-off's timer take the arcs one at a time. Sourced by the
# sessions named by ROUTER_ONE_BY_ONE in tools.mk, after the design is loaded.

set_joint_inputs 0
