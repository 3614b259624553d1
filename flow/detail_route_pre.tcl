# decoupling capacitance ahead of detailed routing, placed by the drop map of
# the slow corner, in pF. The capacitances are the kit models' small-signal
# values at 1.2 V (flow/decap_cap.py). Placed after routing, these cells break Metal1
# spacing on this kit, so the ECO keeps them where they are.
set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 500 -cells {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
global_connect

# the placer's site map is stale after insert_decap, and fill went on top of
# the decaps until the placement was checked in between
check_placement

# filler cells ahead of detailed routing, so that their rails are routed round
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
