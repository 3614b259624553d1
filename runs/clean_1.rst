Clean-1 and route-4: make signoff from a clean checkout, and the tree edits
==========================================================================

Clean-1
-------

``make signoff NUM_CORES=8`` on a clean checkout of commit ca4ed31 (build
folder empty): synthesis, floorplan, placement, clock tree, global and
detailed routing, the final database and GDS, the ECO stage on sign-off's
own extraction, the whole sign-off run on the ECO's GDS and the project's own
checks. It ran end to end in 93 minutes (the detailed router 18 minutes, the
sign-off run 27 minutes, its DRC 1,593 s). The checkout had no lock folder
beside it, so sign-off's lock check had nothing to compare (N/A).

=================================  ==========================================
Stage                              Figure
=================================  ==========================================
After the tree (flow, slow)        setup -0.000 ns, hold +0.030 ns,
                                   1,040 hold buffers
Global route                       0 overflow
Detailed route                     0 violations, 23 antenna nets
ECO (sign-off's SPEF)              setup -0.502 ns and hold -0.258 ns before,
                                   193 cells added, 2 antenna rounds
Standard cells after the ECO       51,378 cells, 804,792 um2
=================================  ==========================================

Sign-off (whole run on the ECO's GDS), its own lines:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 98 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_ref_bank1.u_macro/B_ADDR[7] 0.7908 ns (at most 0.5952), u_acc_bank0.u_macro/A_DIN[47] 0.7807 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.issue_row1[7]$_DFF_PN0_/Q 369.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_acc_bank0.u_macro/A_DIN[47] 0.4928 ns (at most 0.476)
           fail port_buffers: 107 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[10], cfg_addr[11], cfg_addr[12], cfg_addr[13] and 102 more
   OPEN  slack        38 of 39 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -0.39135 ns (at least 0), u_lane1.u_cmul.p_re[1]$_DFF_P_/Q to u_lane1.add_v_q[34]$_DFF_P_/D; 5 of 10888 endpoints miss, by 1.019 ns in all
   FAIL  clocks       16 of 17 items passed, 281 s
           fail pending/*: nothing fails under the pending row alc:clocks: remove the row
   PASS  lvs          12 of 12 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1593 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL alc (not signed off): 25 passed; failed: clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The shift-mode lines repeat the func ones. The project's checks: four-state
and scan shift passed, the floorplan check passed, and the slice check
failed with 12 read registers of lane 0 up to 15.12 um out of their slices.
Clock arrivals after routing (slow): registers 2.600 ns mean, spread 0.510
ns; SRAM clock pins 0.14 to 0.49 ns after their read registers.

Diagnosis
---------

- Port buffers. The flow buffers the ports in its hook ahead of global
  placement, and the placement stage then runs ``remove_buffers`` ahead of
  timing-driven placement, which took all 625 port buffers out again (its
  log: "Inserted 554 input buffers", "Inserted 71 output buffers", then
  "Removed 624 buffers"). The ports that kept a buffer got one from later
  repair by chance.
- SRAM data input slew. OpenSTA reads the kit's 0.5952 ns limit (a check of
  eco-3's database listed the same pins), but repair worked on placement
  estimates, and routed wires of 200 to 400 um from a single gate to two
  banks came out over it.
- SRAM clocks late. The tree builder puts the 12 SRAM clock pins and the six
  clock gates on one macro tree and balances it against the registers with
  chains of delay buffers (83 in route-3, up to 16 on one SRAM branch),
  which brings the SRAM pins in at or after their read registers. The plan
  clocks them early.
- Slices. The legalization inside antenna repair at global routing moves
  read registers out of their one-row slices once the slice regions are
  gone.
- Clock slew (route-3's clocks item): two registers hung straight on an
  upper-level net of the gated bin-update tree that spans several hundred
  microns.

Changes (commit f005127)
------------------------

- ``flow/global_place_pre.tcl`` holds the new port buffers with dont_touch
  through global placement (``remove_buffers`` then removed 0);
  ``flow/port_buffers.tcl`` buffers any port left bare, after timing repair
  at the tree and again in the ECO.
- ``flow/clock_tree_edits.tcl``: delay buffers whose fan-out reaches only SRAM
  clock pins are taken out until each SRAM clock pin arrives about 0.5 ns
  before the mean of the registers; a register on an upper-level clock net
  that spans over 200 um gets a buffer of its own.
- ``repair_design`` with 20% slew and capacitance margins after the tree and
  in the ECO.
- Slice registers are locked through antenna repair at global routing.

Route-4
-------

The changed stages from the clock tree on, run on clean-1's placement (6
threads; the placement hook's change was not in it, so 624 ports were
buffered at the tree instead). Figures from the flow's reports:

=================================  ==========================================
Stage                              Figure
=================================  ==========================================
After the tree (flow, slow)        setup +0.065 ns, hold +0.042 ns,
                                   758 hold buffers; 34 delay buffers taken
                                   off the SRAM branches, 35 registers given
                                   a buffer of their own
Global route                       0 overflow
Detailed route                     0 violations, 36 antenna nets
Final (flow's extraction)          setup +0.08 ns
Clock after routing (slow)         registers 2.611 ns mean, spread 0.385 ns;
                                   SRAM clock pins 0.27 to 0.56 ns before
                                   their read registers
Slice check after routing          1,112 of 1,112 inside
=================================  ==========================================

The changes then went into a second clean run, clean-2, whose figures are
in the run table.
