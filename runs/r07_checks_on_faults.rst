r07: flow checks on faulty inputs
=================================

Each check that the flow scripts add was run once on an input with a known
fault, on the placed database of r06, so that each is seen to fail.

The constraint checks of ``flow/place.tcl`` were run twice, each time on a
copy of ``constraints/msp_func.sdc`` with one fault. The first copy adds an
output delay on ``det_valuee*``, which names no port:

.. code-block:: text

   [WARNING STA-0366] port 'det_valuee*' not found.
   [ERROR FLW-0201] 1 constraints in bad_unmatched.sdc match nothing.

The second copy leaves out the output delays of the east port:

.. code-block:: text

   det_label[0]
   ...
   [ERROR FLW-0202] 153 endpoints are unconstrained.

The supply check of ``flow/supply.tcl`` was run after one flop had
been moved onto ``u_cs1``, away from the rails:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_regs/apb_pslverr$_SDFF_PP0_/VSS at location (151.265um, 145.904um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The macro checks of ``flow/floorplan.tcl`` failed on a real fault in r01.
``scripts/check_floorplan.py`` fails on ``tests/cases/floorplan_faults.def``
with the three faults that the case names, which ``make
check-floorplan-case`` asserts in CI.

The table lists each check and the input that it failed on.

============================  ==========================================
Check                         Faulty input
============================  ==========================================
Macro legality (FLW-0101-4)   north row rounded past the core edge (r01)
Constraints match (FLW-0201)  SDC with an unknown port name
Endpoints timed (FLW-0202)    SDC without the east output delays
Supplies connected (PSM)      one flop moved off its rails
Floorplan and scan targets    floorplan_faults.def
============================  ==========================================
