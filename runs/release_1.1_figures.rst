Written by ``flow/release_figures.py`` from the sign-off folders and cell tables of clean-7 (release 1.0,
``make signoff NUM_CORES=8`` on a clean checkout of d3d353f) and rec11 (release 1.1, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` on a clean checkout of c6ed3d2).

==========================================  ======================  ======================
Figure                                      1.0 (clean-7)           1.1 (rec11)
==========================================  ======================  ======================
Flip-flops                                  5,236 (332,570.4 um2)   5,236 (332,559.6 um2)
Logic                                       32,350 (306,002.2 um2)  32,350 (306,002.2 um2)
Clock gates                                 6 (185.1 um2)           6 (185.1 um2)
Lockup latches                              0 (0.0 um2)             0 (0.0 um2)
Tie cells, register resets                  4,643 (33,697.0 um2)    748 (5,428.7 um2)
Tie cells, SRAM pins                        1,552 (11,263.8 um2)    230 (1,669.2 um2)
Tie cells, other inputs                     4 (29.0 um2)            1 (7.3 um2)
Port buffers                                641 (4,697.5 um2)       641 (4,697.5 um2)
Fanout repair                               3,286 (25,900.6 um2)    3,103 (24,862.7 um2)
Slew and timing repair                      1,211 (11,851.7 um2)    1,198 (11,731.9 um2)
Hold buffers                                611 (9,977.4 um2)       257 (4,196.7 um2)
Clock buffers                               1,207 (54,749.5 um2)    904 (25,911.4 um2)
Clock delay buffers                         56 (2,540.2 um2)        3 (136.1 um2)
Clock-load cells                            356 (6,936.5 um2)       0 (0.0 um2)
Antenna diodes                              502 (2,732.5 um2)       433 (2,356.9 um2)
Unclassified                                0 (0.0 um2)             0 (0.0 um2)
Placed standard cells                       51,661 (803,133.3 um2)  45,110 (719,745.3 um2)
Filler cells, apart                         77,753 (679,921.0 um2)  81,530 (763,309.0 um2)
Tap cells, apart                            0 (0.0 um2)             0 (0.0 um2)
SRAM macros, apart                          8 (625,743.3 um2)       8 (625,743.3 um2)
Clock tree on clk_dsp                       1,604 (63,538.5 um2)    894 (25,370.8 um2)
Clock tree on clk_dsp, clock buffers        1,188 (53,887.7 um2)    885 (25,049.6 um2)
Clock tree on clk_dsp, clock delay buffers  56 (2,540.2 um2)        3 (136.1 um2)
Clock tree on clk_dsp, clock-load cells     354 (6,925.6 um2)       0 (0.0 um2)
Clock tree on clk_dsp, clock gates          6 (185.1 um2)           6 (185.1 um2)
Clock classes, both clocks                  1,625 (64,411.3 um2)    913 (26,232.6 um2)
clk_dsp insertion delay, slow               2.518 ns                1.506 ns
clk_dsp insertion delay, typical            1.607 ns                0.964 ns
clk_dsp insertion delay, fast               1.107 ns                0.649 ns
clk_dsp skew, slow                          0.340 ns                0.292 ns
clk_dsp skew, typical                       0.225 ns                0.207 ns
clk_dsp skew, fast                          0.166 ns                0.160 ns
Clock skew, worst (clock_skew_ns)           0.340 ns                0.292 ns
Power, total                                83.12 mW                70.23 mW
Power, clock                                25.09 mW                12.85 mW
Power, sequential                           26.41 mW                26.36 mW
Power, combinational                        13.44 mW                12.83 mW
Power, macro                                18.18 mW                18.18 mW
Setup slack, worst                          +0.278206 ns            +0.263231 ns
Hold slack, worst                           +0.030631 ns            +0.001177 ns
Tie cells, three classes                    6,199 (44,989.8 um2)    979 (7,105.2 um2)
Decap cells, decap_4 and decap_8            0 and 0                 3,898 and 12,127
Decap capacitance                           0.000 pF                499.997 pF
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
