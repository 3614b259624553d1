place-1: placement before scan stitching
=========================================

The first placement of the full RTL, with every flip-flop already swapped for
its scan twin (``sg13g2_sdfrbpq_1``) and each scan input tied to its own
``Q``. It ran ``make place`` in about 9 minutes on 8 cores: synthesis, the
floorplan at 56% utilization (die 1229.28 x 1843.92 um, 1.5:1), global and
detailed placement and the placement checks.

Results
-------

==========================================  ==============
Figure                                      Value
==========================================  ==============
Standard cells                              47,910
Flip-flops, all scan flops                  5,236
Setup, func mode, slow corner               +0.28 ns
Setup, flow view, slow corner               -1.98 ns
==========================================  ==============

The func figure holds ``scan_en`` at 0 as sign-off does. The flow's own view
leaves ``scan_en`` free, so that shift paths get hold repair later, and its
only failing paths start at ``scan_en``. That port drives the enable of all
5,236 flops through a tree that ``repair_design`` builds from small buffers,
and setup on it is left to timing repair after the clock tree.

Cell density by region of the floorplan:

=================  =======
Region             Density
=================  =======
observation        52.1%
reference          54.1%
bin update         45.6%
north-east         50.7%
north band         35.3%
=================  =======

Decision
--------

Placement was accepted as the base for the back end. Nothing in it was
changed other than the scan chains, which follow in place-2.
