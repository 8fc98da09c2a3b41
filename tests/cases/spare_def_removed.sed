# expect: FAIL spare_g07_xor2_0 of the placed DEF is removed
# One group's gate taken out of the routed slice, with its pins on the tie net
/^    - spare_g07_xor2_0 /d
s/ ( spare_g07_xor2_0 [AB] )//g
