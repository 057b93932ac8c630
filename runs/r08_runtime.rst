r08: where the placement time goes
==================================

The placement of r05 (16,682 um2 of cells, 14,906 scan flops) took 30
minutes on four threads, with every check passing. The step logs show that
most of that time is spent outside the tools' own work:

.. code-block:: text

   Took 80 seconds: global_placement -density 0.5 ...      (step 4:25)
   Took 88 seconds: repair_design -verbose                 (step 6:12)
   Took 199 seconds: source .../flow/detail_place.tcl   (step 10:20)

The rest of each step is ``report_metrics``, between two and five minutes a
step at this size. The metrics change nothing in the database, so ``make ci``
now passes ``SKIP_REPORT_METRICS=1`` to the placement. The supply check after
detailed placement takes about three minutes for the two nets and stays.

A cheap supply check also runs after the grid is built, with
``-floorplanning``, which judges the grid, the macros and the taps in two
seconds a net. Put at the end of the grid script it first failed, because
ORFS sources that script before ``pdngen`` builds the grid:

.. code-block:: text

   [ERROR PSM-0025] VDD does not contain any terminals

It now runs from ``POST_PDN_TCL``, and one script (``flow/supply.tcl``)
serves both checks.

With both changes ``make ci`` passed end to end on four threads in 38
minutes, on the netlist of that moment. The table gives the placement steps
before and after.

=====================  ==============  ==============
Placement step         r05 (min:sec)   CI run (min:sec)
=====================  ==============  ==============
Global placement       4:25            4:00
Resize                 6:12            2:26
Detailed placement     10:20           7:22
=====================  ==============  ==============

The next table splits the whole CI run.

================================================  ========
Part of ``make ci``                               Minutes
================================================  ========
signoff lock, design, bench (211 s), mutants      16.2
Synthesis                                         3.4
Floorplan, taps and grid                          2.0
Placement                                         13.8
signoff early run                                 4.5
Floorplan check and its faulty case               2.5
================================================  ========

The 20 minute aim is not met. The mutants and the detailed placement with
its supply check are the largest parts, and CI gives both eight threads.
Timing of the CI run's placement was not read.
