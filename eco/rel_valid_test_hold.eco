# rel_valid_test_hold: the release register loads 0 while test_mode is 1, written against the global
# route of the current netlist. D of merge.rel_valid is the true next state (the flop's QN is inverted
# again before the port buffer), so the new D is D AND NOT test_mode.
net eco_rel_valid_next_n
net eco_rel_valid_next

# Next state, inverted
gate next_inverse INV Y=eco_rel_valid_next_n A=_029861_

# Cleared by test_mode, from the test enable branch of the configuration copies' clock gates
gate test_hold NOR2 Y=eco_rel_valid_next A=eco_rel_valid_next_n B=net42748

connect merge.rel_valid$_SDFF_PN0_/D eco_rel_valid_next
