# rel_valid_test_hold: the release register loads 0 while test_mode is 1, written against the final
# database of the release build (R18, commit fe93a65). D of merge.rel_valid is the true next state (the
# flop's QN is inverted again before the port buffer), so the new D is D AND NOT test_mode.
net eco_rel_valid_next_n
net eco_rel_valid_next

# Next state, inverted
gate next_inverse INV Y=eco_rel_valid_next_n A=_025636_

# Cleared by test_mode, from the test enable branch closest to the register (a pin 22.4 um away)
gate test_hold NOR2 Y=eco_rel_valid_next A=eco_rel_valid_next_n B=net24506

connect merge.rel_valid$_SDFF_PN0_/D eco_rel_valid_next
