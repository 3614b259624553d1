Integration notes
=================

``alc`` is a hard block of 1,229.28 x 1,843.92 um on IHP SG13G2 with two
clocks, two asynchronous resets, eight scan chains and its supply on
TopMetal1. TopMetal2 is left to the chip. The ports, registers and
handshakes are specified in the interface description. The block handed off
is release 1.4 (commit 3940432), the metal-only change of release 1.3 made
on a base block rebuilt with antenna diodes at the SRAMs. The figures below
are that block's from run rec15, ``make signoff-checks NUM_CORES=8
SIGNOFF_FLAGS=--record`` in the working build folder on the flow of commit
3940432, followed by ``make handoff-figures`` (``runs/handoff_rec15.txt``).
Rec15 gave SIGNOFF PASS for the base block (``alc``) and for the changed
block (``alc-eco1``), and clean-13, a clean rebuild of 3940432, gave the
same sign-off figures and views.

Views
-----

``make handoff-eco1`` builds every view of the block from the database that
sign-off passed and from sign-off's own extraction of it, into
``build/handoff_eco1/``. The abstract and the three timing models are also
committed under ``handoff/eco1/``, and sign-off holds them equal to a fresh
build. ``make handoff`` does the same for the base block, the block before
the metal-only change, into ``build/handoff/`` and ``handoff/``.

==============================  ===============================  ==========================================
File                            Read by                          Content
==============================  ===============================  ==========================================
``alc.gds``                     GDS merge, DRC and LVS           the signed layout, cells merged
``alc.lef``                     floorplan and router             outline, pins, obstructions, supply straps
``alc_<corner>.lib``            timing and repair at the top     interface timing in mode ``func``
``alc.v``                       flat timing with the SPEF        final netlist with the antenna diodes
``alc_pwr.v``                   LVS of the chip                  final netlist with supply pins
``alc_<corner>.spef``           flat timing                      sign-off's extraction at that corner
``alc_func_<corner>.sdc``       the block's own timing           constraints of mode ``func``, resolved
``alc_shift_<corner>.sdc``      the block's own timing           constraints of mode ``shift``, resolved
``slice_map.csv``               a rebuild or ECO of the block    slice map, with ``slices.tcl`` and
                                                                 ``slice_map.py``
==============================  ===============================  ==========================================

The corners are ``slow_1p08V_125C`` (maximum RC), ``typ_1p20V_25C`` (nominal
RC) and ``fast_1p32V_m40C`` (minimum RC). ``alc.v`` keeps the 2,741 antenna
diodes that the flow's ``6_final.v`` leaves out, because sign-off's SPEF
holds their pins. Timing ``6_final.v`` with the SPEF breaks those nets' RC
trees. At the fast corner the worst hold read +0.026 ns on ``6_final.v``,
against +0.039 ns on ``alc.v``.

Pins
----

Every signal pin is one rectangle on the block's edge. The south edge has
none.

=====  =======  =====  =============================================================
Edge   Layer    Pins   Ports
=====  =======  =====  =============================================================
west   Metal5   516    ``obs_data[255:0]``, ``obs_valid``, ``obs_marker``,
                       ``ref_data[255:0]``, ``ref_valid``, ``ref_marker``
east   Metal5   39     ``tap_data[35:0]``, ``tap_valid``, ``tap_last``, ``tap_ready``
north  Metal4   105    ``cfg_*`` (83), ``clk_dsp``, ``clk_cfg``, ``rst_dsp_n``,
                       ``rst_cfg_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
                       ``scan_out[7:0]``
=====  =======  =====  =============================================================

Every port is specified with an ``sg13g2_buf_4`` driver and a 20 fF load,
and every port that switches has a buffer of its own inside the block.

========================  =======  ================  ====================  ======================
Interface                 Edge     Clock             Budget at the pins    Worst slack, setup/hold
========================  =======  ================  ====================  ======================
Observation stream        west     ``clk_dsp``       input 3.2 ns          +2.192 / +0.041 ns
Reference stream          west     ``clk_dsp``       input 2.9 ns          +2.313 / +0.039 ns
Tap stream                east     ``clk_dsp``       input and output      +0.375 / +0.269 ns in,
                                                     2.8 ns                +3.243 / +0.108 ns out
Register port             north    ``clk_cfg``       input and output      +7.775 / +0.116 ns in,
                                                     9.0 ns                +9.547 / +0.153 ns out
========================  =======  ================  ====================  ======================

Budgets count from the mean clock arrival at the block's registers. Setup
slack is at the slow corner and hold slack at the fast one, in mode ``func``
on sign-off's extraction (``flow/port_timing.tcl``, run by ``make
handoff-figures``).

Clocks
------

``clk_dsp`` is the 2.24 GS/s DAC clock divided by 16 (140 MHz). ``clk_cfg``
is a 50 MHz clock with no phase relation to ``clk_dsp``. Both clocks must run
while either reset is asserted, since each domain sees the other's reset
through a synchronizer. ``clk_cfg`` may stop while no transfer is in flight
and neither reset is asserted. Both pins are on the north edge, ``clk_dsp`` at
x = 630.24 um and ``clk_cfg`` at x = 633.60 um.

The block's tree delays each clock from its pin to the registers. The table
gives the mean arrival at the registers as sign-off measures it, on its own
extraction and without the OCV derate. The chip's tree must balance its own
registers against these means.

=========  =================  =================  ====================  ====================
Corner     ``clk_dsp`` (ns)   ``clk_cfg`` (ns)   ``clk_dsp`` pin (pF)  ``clk_cfg`` pin (pF)
=========  =================  =================  ====================  ====================
slow       1.599              0.442              0.0191                0.0263
typical    1.035              0.281              0.0199                0.0263
fast       0.714              0.192              0.0209                0.0265
=========  =================  =================  ====================  ====================

The ``clk_dsp`` port drives one ``sg13g2_buf_16`` beside its pin, so the
block's insertion delay does not depend on the chip's driver. A chip built
on release 1.1 redoes its ``clk_dsp`` balancing (Release notes, section
Release 1.2 against release 1.1).

The ``clk_dsp`` registers spread over 0.234 ns at the slow corner, 0.170 ns
at typical and 0.144 ns at fast, and the ``clk_cfg`` registers over 0.023,
0.019 and 0.017 ns. The Liberty models give the earliest and the latest path
of each tree at each corner. The ``clk_dsp`` registers at the interfaces lie
within 0.121 ns of the mean at slow and 0.082 ns at fast, the tap output's
read pointer being the latest of them, and the ``clk_cfg`` ones within
0.011 ns.

The six clock gates (``sg13g2_slgcp_1``) sit inside the block, on the
``clk_dsp`` tree ahead of the lanes, the bin update, the two capture streams
and the tap output. The 12 clock pins of the eight SRAMs arrive 0.44 to
0.56 ns ahead of the register mean at the slow corner, on late paths with
the 5% derate (Plan, section SRAM branches). Both are internal to the block
and need nothing from the chip.

The block holds 500 pF of decoupling cells in its rows (Plan, section
Decoupling). The outline, the pins and the supply pins are unchanged from
release 1.0, and ``flow/handoff/check_lef_pins.py`` holds them to release
1.0's. The obstructions moved in release 1.4 (release 1.3.1 started them at
y = 1.11 um), so release 1.4's abstract differs from release 1.3.1's.

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are asserted asynchronously and must stay low
for at least 100 ns. The block synchronizes their release in two stages. In
``scan_mode`` the synchronizers are bypassed and the tester drives both
resets directly.

After ``rst_dsp_n`` rises the block spends 256 ``clk_dsp`` cycles writing its
tables. Software may write registers during that time. Iterations start once
``CONTROL.RUN`` is 1 and the init pass is over.

Tap sink
--------

The equalizer's shadow bank receives 64 taps and then the gain word, with
``tap_last`` on the gain word. A reset of ``rst_dsp_n`` drops ``tap_valid`` in
mid-frame without ``tap_last``. The sink's beat counter must therefore be
cleared by the same ``rst_dsp_n``, or the sink must discard a frame that ends
without ``tap_last``. A sink that counts to ``tap_last`` without either
measure merges the cut frame with the next one.

The sink may hold ``tap_ready`` low for any time. The block then waits with
the frame, and no new iteration starts until the gain word has transferred.

Stream sources
--------------

Both streams must carry a signal that is periodic over 512 samples for at
least four periods after the marker that starts a capture. The block accepts
a beat on every cycle and never applies backpressure. The observation
stream's source sits across the die, and its budget at the block's pins is
3.2 ns of the 7.142 ns cycle. The reference stream has 2.9 ns.

The loop converges at a bin only while the observation path, from the
equalizer's output to the observation stream, turns the bin's phase by little
(Plan, section Loop gain). After the block's alignment to a whole sample,
that turn must stay below ``arccos(|g| / 2)`` at every levelled bin
(``|Ar| + |Ai|`` at or above ``THRESHOLD``, Plan, section Bin pass), for a
loop gain g: 63 degrees at the reset values' largest gain, 0.9, where every
capture after a tap frame observes that frame's taps, and 61 degrees where
the first capture after each frame still observes the old taps. Within 15
degrees the loop settles in one or two updates. The turn counts the path's
own phase and its fractional delay tau, which adds ``360 tau k / 512``
degrees at bin k (k from -256 to 255), up to ``180 |tau|`` at the band
edges. A path of flat phase thus converges with tau within 0.35 sample, and
settles in one or two updates with tau within 0.08 sample, at every bin
except those nearest the band edges. At tau = 0.5 the band-edge bins never
converge.

Any fractional delay, and any gain that differs between the two band edges,
leaves the bins nearest the edges with an error that does not fall, and
their correction entries saturate (Plan, section Loop gain). The table
bounds the extent and the error left over the last 20 of 100 updates for a
full-scale chirp at the reset values, with ``|g|`` 0.5 or 0.9 for a delay
and 0.7 for a gain slope, any whole-sample delay, either sign of tau or of
the slope, and new or old taps in the first capture after a frame. Its
bounds lie 10% beyond the worst that the reference model gave in closed loop
over 16 whole-sample delays, and held on 8 others (``make loop-sweep``, run
loop-2); earlier updates can exceed them (Plan, section Loop gain). A bin
column counts from the edge to the innermost bin above the limit, since a
bin further in can cross it while bins nearer the edge stay below. The error
is ``|A - TONE_POWER|`` relative to ``TONE_POWER``, and a gain slope is
linear in dB from bin -256 to bin 255.

======================  ============  ============  =============  ====================
Observation path        Bins above    Bins above    Worst, bins    First saturated
                        5% per edge   1% per edge   -224 to 223    correction, not
                                                                   before update
======================  ============  ============  =============  ====================
whole-sample delay      0             0             0.27%          none
tau 0.02 sample         2             13            0.56%          61
tau 0.08 sample         6             29            1.0%           15
tau 0.35 sample         11            121           2.4%           2
gain slope +-1 dB       6             19            0.75%          22
gain slope +-2 dB       7             28            0.88%          11
======================  ============  ============  =============  ====================

Where the edge bins must be levelled, the path's delay must be a whole number
of samples and its gain equal at the two band edges. ``REF_BIN`` must lie
away from the edges, since the gain word saturates with their corrections.

Power
-----

``VDD`` and ``VSS`` are pins of class POWER and GROUND on the block's 34
vertical TopMetal1 straps, 6 um wide and 1,822 um long, 17 for each rail.
They alternate every 35 um, ``VDD`` from x = 51.72 um and ``VSS`` from
x = 86.72 um. The chip's TopMetal2 grid joins them with TopVia2 cuts. Inside
the block the grid runs on Metal1 rails, Metal5 stripes and the TopMetal1
straps, and Metal5 stripes cross every SRAM's supply bars.

Fed over all its straps at 71.7 mW (the testbench workload at the typical
corner), the block's static drop is 0.111% on ``VDD`` and 0.147% on
``VSS``, of the 3% that the specification allows on each rail. The chip's
grid above may use the rest.

Keep-outs
---------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the outline from
y = 1.535 um up, since the block uses each of them. TopMetal2 has no
obstruction. The pins lie on the edge, so the chip needs no halo beyond its
router's spacing to the outline. Inside the block every SRAM has a keep-out
of 10 um, which concerns only a rebuild of the block.

Every SRAM input and every gate that an SRAM output drives has an antenna
diode (``sg13g2_antennanp``) beside it, 2,264 pins in all
(``flow/macro_diodes.tcl``). A chip that reroutes nothing inside the block
therefore needs no antenna work there. The input port nets have no driver
inside the block, since the chip's driver joins them, and the antenna check
of the GDS judges their gates as unprotected (Project checks, section
Antenna check of the GDS). In rec15's GDS two gates of the port buffer on
``obs_data[82]`` stand at a ratio of 200.7 from Metal5.

Scan
----

=======  ============  ==========  =====================  ======================
Chain    Clock         Flip-flops  Scan in                Scan out
=======  ============  ==========  =====================  ======================
0        ``clk_dsp``     747         ``scan_in[0]``          ``scan_out[0]``
1        ``clk_dsp``     748         ``scan_in[1]``          ``scan_out[1]``
2        ``clk_dsp``     748         ``scan_in[2]``          ``scan_out[2]``
3        ``clk_dsp``     747         ``scan_in[3]``          ``scan_out[3]``
4        ``clk_dsp``     744         ``scan_in[4]``          ``scan_out[4]``
5        ``clk_dsp``     748         ``scan_in[5]``          ``scan_out[5]``
6        ``clk_dsp``     746         ``scan_in[6]``          ``scan_out[6]``
7        ``clk_cfg``     82          ``scan_in[7]``          ``scan_out[7]``
=======  ============  ==========  =====================  ======================

The chains hold 5,310 flip-flops, the 74 spare flip-flops among them, as the
scan check of rec15 traced them in the block's final netlist
(``signoff/checks/scan_shift.py``).

Shift runs at 25 MHz on both clocks with ``scan_mode`` and ``scan_en`` at 1.
``scan_mode`` also bypasses the reset synchronizers, and ``scan_en`` opens the clock gates.
In mode ``func`` both pins must be held at 0. Each chain starts and ends near
the north edge, and chain 7 holds every ``clk_cfg`` flip-flop, so no chain
crosses between the clocks.

Bit-sliced placement
--------------------

The pipeline registers of both lanes and of the bin update are placed bit by
bit in slices that face their SRAM pins (Plan, section Bit-sliced placement).
``slice_map.csv`` names each register, its bus and bit and the SRAM pin of
its slice. ``slice_map.py`` writes the map from a synthesized netlist, and
``slices.tcl`` places the registers before global placement and holds them in
their slices through every later legalization. After a netlist change the
map is written again from the new netlist (``python3 flow/slice_map.py``),
and ``make signoff`` checks every register against its slice after detailed
placement and after routing.

Timing models
-------------

Each corner's model is written in a session of its own, from the routed block
with sign-off's SPEF of that corner, in mode ``func`` with ``scan_en`` and
``scan_mode`` free, so that the scan ports keep their arcs. The constraints
lose their ``set_driving_cell`` for this, since the model would otherwise
count the driver into every arc.

====================  =======================================================
Item                  Modelled as
====================  =======================================================
data inputs           setup and hold against their clock, scalar, at the pin
resets, scan control  setup only, since their hold is a false path
outputs               clock-to-output and slew, tables over load 1 to 300 fF
clock pins            capacitance, earliest and latest clock tree path
supplies              ``pg_pin`` ``VDD`` and ``VSS`` with their voltage map
area                  the outline, 2,266,694 um2
====================  =======================================================

The models leave out the assertion of either reset (no arc leads from a reset
pin to an output), mode ``shift`` (whose constraints exist only as
``alc_shift.sdc``), the 17 register port inputs that no register reads
(``cfg_addr[1:0]`` and ``cfg_wdata[31:17]``), and the paths inside the block.

Constraints
-----------

``alc_func_<corner>.sdc`` and ``alc_shift_<corner>.sdc`` are the project's
constraints as sign-off reads them in each mode, written out by OpenSTA with
every figure resolved, so that they read without the sign-off tool's port
budget script. Each port budget counts from the clock pin of the register
nearest the mean clock arrival, which differs between the corners, so each
corner has a file of its own. ``make handoff`` times each file in OpenSTA on
``alc.v`` and that corner's SPEF, and fails when a worst slack differs by more
than 1 ps from the project's constraints on the same inputs. In rec15
every worst slack was equal, in both modes at the slow and the fast corner,
for all paths, the paths from inputs and the paths to outputs.

Release 1.3
-----------

The change of release 1.3 is made in metal alone. For firmware, ``ID`` reads
0x414C4302, whose bits 7:0 give revision 2, and ``STATUS`` bit 2 is
``ACC_SAT``, set when the bin update saturates an accumulator sum and
cleared by writing 1 to bit 2 of ``STATUS`` (Interface, section Registers,
as ``eco/interface.patch`` changes it). Firmware that reads revision 1 must
treat bit 2 as absent. A write to ``STATUS`` clears the flag wherever bit 2
of the write data is 1, so firmware should write ``STATUS`` only to clear
it. A set flag means that ``UPDATE_LOG2`` lets a persistent error reach the
24-bit limit of the accumulators, and the corrections of that update were
taken from saturated sums.

In release 1.4 the change is made on the rebuilt base block with 17 spare
cells. It touches 47 nets and reroutes 56, and it adds, removes, moves or
resizes no cell and adds no diode, with no antenna violation left. The GDS
differs from the base block's in metal and vias alone, as sign-off's
``frozen`` check found on base layers, pins, pin order, outline, placement
and clock tree, and ``handoff/eco1/alc.lef`` equals ``handoff/alc.lef`` byte
for byte. The netlists, the SPEF files, the constraints and the Liberty
models differ from the base block's, since the spare cells are wired. The
two spare flip-flops that the change uses stay in their scan chains, so the
chains keep their lengths and order, but test patterns made for the base
block do not hold for the new logic.

Releases 1.3 and 1.3.1 made the same change on release 1.2's block and share
one layout. Release 1.4 keeps their RTL, constraints and change but rebuilds
the base block, so its GDS, abstract, netlists, SPEF files and Liberty
models all differ from release 1.3.1's, and a chip built on release 1.3.1
must take them again.

Known limits
------------

* Each port budget in the written constraints counts from one register's
  clock pin, the one nearest the mean arrival at that corner, so there is one
  file per mode and corner, and each gives sign-off's worst slacks exactly.
  After any change to the layout they must be written again.
* Setup and hold arcs are scalars at an ideal input slew.
* The reset arcs come from a bound of 7.142 ns that ignores clock latency,
  so the chip should bound its reset paths with its own ``set_max_delay``.
* The abstract and the chip's LVS netlist have not been used in a chip-level
  run.
* The block holds 70 spare groups for metal-only changes (Plan, section
  Spare cells), and the change of release 1.3 uses 17 of their cells. The
  others appear in the netlists with inputs tied and outputs open. Every
  spare flip-flop is in the scan chains. A change made on the spares
  changes the netlists, the SPEF and the models, and the views must be
  written again.
* A port budget may count from a spare flip-flop's clock pin where that
  one lies nearest the mean arrival, since it is clocked like any register.
  In rec15 none does.
* The SPEF files carry the date of their extraction. The abstract and the
  models do not, so they rebuild byte for byte.
