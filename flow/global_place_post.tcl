unset_dont_touch [get_nets $::held_nets]
