Written by ``flow/release_figures.py`` from the sign-off folders and cell tables of rec11 (release 1.1,
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of c6ed3d2) and rec12 (release 1.2, the same
on a clean checkout of 43c43d8).

==========================================  ======================  ======================
Figure                                      1.1 (rec11)             1.2 (rec12)
==========================================  ======================  ======================
Flip-flops                                  5,236 (332,559.6 um2)   5,236 (332,568.6 um2)
Logic                                       32,350 (306,002.2 um2)  32,350 (305,993.1 um2)
Clock gates                                 6 (185.1 um2)           6 (185.1 um2)
Lockup latches                              0 (0.0 um2)             0 (0.0 um2)
Tie cells, register resets                  748 (5,428.7 um2)       748 (5,428.7 um2)
Tie cells, SRAM pins                        230 (1,669.2 um2)       230 (1,669.2 um2)
Tie cells, other inputs                     1 (7.3 um2)             1 (7.3 um2)
Port buffers                                641 (4,697.5 um2)       641 (4,697.5 um2)
Fanout repair                               3,103 (24,862.7 um2)    3,110 (24,955.3 um2)
Slew and timing repair                      1,198 (11,731.9 um2)    1,201 (11,742.8 um2)
Hold buffers                                257 (4,196.7 um2)       309 (5,045.8 um2)
Clock buffers                               904 (25,911.4 um2)      942 (26,882.2 um2)
Clock delay buffers                         3 (136.1 um2)           2 (90.7 um2)
Clock-load cells                            0 (0.0 um2)             0 (0.0 um2)
Antenna diodes                              433 (2,356.9 um2)       458 (2,493.0 um2)
Unclassified                                0 (0.0 um2)             0 (0.0 um2)
Placed standard cells                       45,110 (719,745.3 um2)  46,203 (734,986.2 um2)
Filler cells, apart                         81,530 (763,309.0 um2)  80,859 (748,068.0 um2)
Tap cells, apart                            0 (0.0 um2)             0 (0.0 um2)
SRAM macros, apart                          8 (625,743.3 um2)       8 (625,743.3 um2)
Spare cells                                 no such class           704 (11,303.7 um2)
Tie cells, spare inputs                     no such class           265 (1,923.3 um2)
Clock tree on clk_dsp                       894 (25,370.8 um2)      931 (26,296.1 um2)
Clock tree on clk_dsp, clock buffers        885 (25,049.6 um2)      923 (26,020.3 um2)
Clock tree on clk_dsp, clock delay buffers  3 (136.1 um2)           2 (90.7 um2)
Clock tree on clk_dsp, clock-load cells     0 (0.0 um2)             0 (0.0 um2)
Clock tree on clk_dsp, clock gates          6 (185.1 um2)           6 (185.1 um2)
Clock classes, both clocks                  913 (26,232.6 um2)      950 (27,158.0 um2)
clk_dsp insertion delay, slow               1.506 ns                1.607 ns
clk_dsp insertion delay, typical            0.964 ns                1.036 ns
clk_dsp insertion delay, fast               0.649 ns                0.712 ns
clk_dsp skew, slow                          0.292 ns                0.238 ns
clk_dsp skew, typical                       0.207 ns                0.164 ns
clk_dsp skew, fast                          0.160 ns                0.138 ns
Clock skew, worst (clock_skew_ns)           0.292 ns                0.238 ns
Power, total                                70.23 mW                71.63 mW
Power, clock                                12.85 mW                13.72 mW
Power, sequential                           26.36 mW                26.80 mW
Power, combinational                        12.83 mW                12.92 mW
Power, macro                                18.18 mW                18.18 mW
Setup slack, worst                          +0.263231 ns            +0.287965 ns
Hold slack, worst                           +0.001177 ns            +0.031687 ns
Tie cells, three classes                    979 (7,105.2 um2)       979 (7,105.2 um2)
Decap cells, decap_4 and decap_8            3,898 and 12,127        3,997 and 12,077
Decap capacitance                           499.997 pF              499.997 pF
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
