# The sequencer of release 1.3 drives issue_ext_a1 from issue_tag1[0] in
# place of release 1.2's register of its own, which synthesis merged into
# issue_tag1[0] (and twiddle_mode[1] into issue_tag1[1]); the netlist feeds
# u_lane1.ext_a_q[1] and u_twiddle_rom.mode_q[1] from the merged registers.
#
# 1. On release 1.2's RTL: each merged pair is equal in every cycle, proved
#    by induction from reset (an induction that does not close within 10
#    steps fails).
read_slang --top alc_sequencer --compat=vcs --ignore-assertions rtl/alc_pkg.sv rtl/alc_sequencer.sv
hierarchy -top alc_sequencer
proc
flatten
opt_clean
async2sync
dffunmap
sat -tempinduct -maxsteps 10 -set-init-zero -prove issue_ext_a1 issue_tag1[0] -prove twiddle_mode[1] issue_tag1[1] -verify
design -reset
#
# 2. The patched sequencer equals release 1.2's with the register
#    issue_ext_a1 removed and its output taken from issue_tag1[0], every
#    other register paired by name and proved equal (so with 1, the patched
#    sequencer behaves as release 1.2's in every cycle).
read_slang --top alc_sequencer --compat=vcs --ignore-assertions rtl/alc_pkg.sv rtl/alc_sequencer.sv
rename alc_sequencer gold
read_slang --top alc_sequencer --compat=vcs --ignore-assertions build/eco1/src/rtl/alc_pkg.sv build/eco1/src/rtl/alc_sequencer.sv
rename alc_sequencer gate
proc
opt_clean
select -assert-count 1 gold/w:issue_ext_a1 %ci1 gold/c:* %i
delete gold/w:issue_ext_a1 %ci1 gold/c:* %i
cd gold
connect -set issue_ext_a1 issue_tag1[0]
cd
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
select -assert-min 1 equiv/w:issue_ext_a1 %ci1 equiv/t:$equiv %i
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
