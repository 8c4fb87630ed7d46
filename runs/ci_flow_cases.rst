CI flow: the four faults and the target check
=============================================

``make ci-flow`` runs the partition through global placement and stops at
the first stage whose own check fails. ``make test-cases`` plants each bad
input of tests/cases in a copy of the project that shares the partition's
build, so that only the stages whose inputs the case changes run again,
and passes only when the check fails with the expected message.

============================ ============== =====================================================
case                         stage          message
============================ ============== =====================================================
unmatched_constraint.patch   floorplan      ``[WARNING STA-0363] pin 'u_mbist.select_q_reg/Q' not found.``
illegal_macro.patch          floorplan      ``illegal macros: u_ring1.u_macro is off the manufacturing grid at (7.682, 1232.28)``
unconnected_supply.patch     pdn            ``supply pins on no net: u_burst.u_macro/VDDARRAY!, ...``
unconstrained_endpoint.patch gplace         ``check_setup: 90 faults``
rotated_macro.sh             target check   ``FAIL orientation/u_ring1.u_macro: R180``
============================ ============== =====================================================

The clean ``make ci-flow`` passed on the same RTL, with eight chains of at
most 430 flops and no fault from check_setup.

Two cases failed for the wrong reason at first. A ring buffer moved onto
ring buffer 0 was refused by place_macro itself (``MPL-0041``) before our
check saw it, so the case now moves it 2 nm off the manufacturing grid,
which place_macro accepts and our check refuses. The rotated ring buffer
could not be turned while its status was FIRM (``ODB-0360``), so the case
sets it to PLACED first.

OpenSTA only warns about a name that matches nothing, so the flow reads
every SDC through a wrapper that turns those warnings into errors.
check_power_grid only sees pins that are on its net, so an SRAM's
VDDARRAY! left off the net is found by a count of loose supply pins.
