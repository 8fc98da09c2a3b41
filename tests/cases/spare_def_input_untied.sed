# expect: FAIL input C of spare_g07_and4_0 is not tied
# One input of a spare gate taken off its group's tie net
s/ ( spare_g07_and4_0 C )//
