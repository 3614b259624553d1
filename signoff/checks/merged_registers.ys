# Synthesis merges the sequencer's issue_ext_a1 into issue_tag1[0] and
# twiddle_mode[1] into issue_tag1[1], and the netlist feeds u_lane1.ext_a_q[1]
# and u_twiddle_rom.mode_q[1] from the merged registers. This proves by
# induction from reset that each pair is equal in every cycle of the RTL.
# An induction that does not close within 10 steps fails.
read_slang --top alc_sequencer --compat=vcs --ignore-assertions build/eco1/src/rtl/alc_pkg.sv build/eco1/src/rtl/alc_sequencer.sv
hierarchy -top alc_sequencer
proc
flatten
opt_clean
async2sync
dffunmap
sat -tempinduct -maxsteps 10 -set-init-zero -prove issue_ext_a1 issue_tag1[0] -prove twiddle_mode[1] issue_tag1[1] -verify
