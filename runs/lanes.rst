Lane count
==========

The specification sizes the block by the number of butterfly lanes, planned
2 and accepted 1 to 2, and asks for the value nearest 32,000 placed cells.

Cell counts
-----------

=====================================  ==========  ==========================================
Configuration                          Cells       Source
=====================================  ==========  ==========================================
LANES = 2, first synthesis             47,505      flow synthesis, 9,903 mapper buffers and
                                                   8 macros included
LANES = 2, placed                      47,910      flow placement, standard cells, 6,207 tie
                                                   cells and repair buffers included
One lane with its multiplier           9,190       Yosys on ``alc_lane`` alone, default
                                                   mapping, no ties
LANES = 1, placed                      about       estimate: the placed count less one lane
                                       38,700      and its tie cells, not synthesized
=====================================  ==========  ==========================================

LANES = 1 was not built. The RTL implements two lanes, and a single lane
would need a different sequencer that runs the two forward and the two
inverse transforms one after the other.

Decision
--------

LANES = 1 comes nearer 32,000 cells, by the estimate above, but it runs about
8,500 cycles per iteration against the limit of 6,500 (the plan, section
Schedule). The cycle limit is a locked goal, so the block keeps two lanes.
Both configurations lie above 32,000 cells. The main causes are the 5,236
flip-flops, each of which needs a tie cell for its reset pin where the RTL
has no reset, and the 16-entry tap buffer.
