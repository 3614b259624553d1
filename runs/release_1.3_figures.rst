Written by ``flow/release_figures.py`` from the sign-off folders and cell tables of rec13: release 1.2's block
(``make signoff-checks-base`` at commit 00920a9) and release 1.3 (``make signoff-checks-eco1`` at commit 02f00f8),
both in the build folder that ``make eco2`` made from commit 9d0c2d6.

==========================================  ======================  ======================
Figure                                      1.2 (rec13)             1.3 (rec13)
==========================================  ======================  ======================
Flip-flops                                  5,236 (332,568.6 um2)   5,236 (332,568.6 um2)
Logic                                       32,350 (305,993.1 um2)  32,350 (305,993.1 um2)
Clock gates                                 6 (185.1 um2)           6 (185.1 um2)
Lockup latches                              0 (0.0 um2)             0 (0.0 um2)
Tie cells, register resets                  748 (5,428.7 um2)       748 (5,428.7 um2)
Tie cells, SRAM pins                        230 (1,669.2 um2)       230 (1,669.2 um2)
Tie cells, other inputs                     1 (7.3 um2)             1 (7.3 um2)
Spare cells                                 704 (11,303.7 um2)      704 (11,303.7 um2)
Tie cells, spare inputs                     265 (1,923.3 um2)       265 (1,923.3 um2)
Port buffers                                641 (4,697.5 um2)       641 (4,697.5 um2)
Fanout repair                               3,110 (24,955.3 um2)    3,110 (24,955.3 um2)
Slew and timing repair                      1,201 (11,742.8 um2)    1,201 (11,742.8 um2)
Hold buffers                                309 (5,045.8 um2)       309 (5,045.8 um2)
Clock buffers                               942 (26,882.2 um2)      942 (26,882.2 um2)
Clock delay buffers                         2 (90.7 um2)            2 (90.7 um2)
Clock-load cells                            0 (0.0 um2)             0 (0.0 um2)
Antenna diodes                              458 (2,493.0 um2)       458 (2,493.0 um2)
Unclassified                                0 (0.0 um2)             0 (0.0 um2)
Placed standard cells                       46,203 (734,986.2 um2)  46,203 (734,986.2 um2)
Filler cells, apart                         80,859 (748,068.0 um2)  80,859 (748,068.0 um2)
Tap cells, apart                            0 (0.0 um2)             0 (0.0 um2)
SRAM macros, apart                          8 (625,743.3 um2)       8 (625,743.3 um2)
Clock tree on clk_dsp                       931 (26,296.1 um2)      931 (26,296.1 um2)
Clock tree on clk_dsp, clock buffers        923 (26,020.3 um2)      923 (26,020.3 um2)
Clock tree on clk_dsp, clock delay buffers  2 (90.7 um2)            2 (90.7 um2)
Clock tree on clk_dsp, clock-load cells     0 (0.0 um2)             0 (0.0 um2)
Clock tree on clk_dsp, clock gates          6 (185.1 um2)           6 (185.1 um2)
Clock classes, both clocks                  950 (27,158.0 um2)      950 (27,158.0 um2)
clk_dsp insertion delay, slow               1.607 ns                1.607 ns
clk_dsp insertion delay, typical            1.036 ns                1.036 ns
clk_dsp insertion delay, fast               0.712 ns                0.712 ns
clk_dsp skew, slow                          0.238 ns                0.239 ns
clk_dsp skew, typical                       0.164 ns                0.165 ns
clk_dsp skew, fast                          0.138 ns                0.138 ns
Clock skew, worst (clock_skew_ns)           0.238 ns                0.239 ns
Power, total                                71.63 mW                71.63 mW
Power, clock                                13.72 mW                13.72 mW
Power, sequential                           26.80 mW                26.80 mW
Power, combinational                        12.92 mW                12.92 mW
Power, macro                                18.18 mW                18.18 mW
Setup slack, worst                          +0.287965 ns            +0.287656 ns
Hold slack, worst                           +0.031687 ns            +0.031300 ns
Tie cells, three classes                    979 (7,105.2 um2)       979 (7,105.2 um2)
Decap cells, decap_4 and decap_8            3,997 and 12,077        3,997 and 12,077
Decap capacitance                           not given               not given
==========================================  ======================  ======================

Cell counts are those of ``flow/cell_classes.tcl`` with their area. The
clk_dsp tree is traced in sign-off's DEF from the clk_dsp port to the
registers and SRAM clock pins, and its cells are sorted into the four
clock classes of the cell table, which hold the trees of both clocks.
Insertion delay is sign-off's mean clk_dsp arrival at the registers in
func mode, and skew the spread of those arrivals in sign-off's timing
tables. Slack is the worst over modes and corners. Decap capacitance is
the count of each decap cell times the capacitance given with
``--decap-ff``.
