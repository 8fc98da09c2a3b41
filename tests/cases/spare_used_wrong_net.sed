# expect: FAIL input B2 of spare_g07_ao22_0 is on net eco_spare_g07_high, SPARE_USED gives spare_g07_low
# The table gives a used input on its group's tie-low net, which the layout holds high
/^spare_g07_ao22_0\t/s/B2=eco_spare_g07_high/B2=spare_g07_low/
