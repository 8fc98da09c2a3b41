# expect: FAIL output Y of spare_g07_and2_0 is on no net, SPARE_USED gives eco_net_1
# A listed spare whose output the layout leaves open
s/ ( spare_g07_and2_0 Y )//
